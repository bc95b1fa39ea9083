Batken-TPR interface
====================

The block has an AXI4-Stream input from the frame-memory controller and an
AXI4-Stream output to the backprojector, both on ``core_clk``, an AHB-Lite slave
on ``hclk``, scan ports and a test access port on ``tck``. The data formats, the
ray order and the framing rules are given in the Batken-TPR specification,
sections Formats, Ray order and Framing and resynchronization.

The one-lane derivative ``batken_tpr_1l`` has the same ports, registers and
behaviour at them. Where its values differ (``CONFIG``, IDCODE,
``MBIST_STATUS`` and the output rate), this document gives both.

Revision 2 of both levels adds the sticky flag ``STATUS.OUT_WAIT`` and the
field ``CONFIG.REVISION`` and raises the IDCODE version from 1 to 2. The
ports, the stream timing and every other register are those of the first
revision. Revision 3 of ``batken_tpr`` behaves at every port and register as
revision 2 and differs only in its identification. Section Identification
gives the values of each level and revision.

Port delays count from the mean clock arrival at the registers. Every input is
driven by ``sg13g2_buf_4`` and every output is loaded with 10 fF.

Ports
-----

.. table:: Frame-memory stream and core clock (west edge)

   ==============  ===  =====  =====  ==========  ==================================
   Port            Dir  Width  Clock  Delay       Function
   ==============  ===  =====  =====  ==========  ==================================
   ``core_clk``    in   1                         Core clock, 115.2 MHz
   ``core_rst_n``  in   1      async              Core reset, active low
   ``fm_tdata``    in   64     core   in 5.6 ns   Four samples, lowest row in [15:0]
   ``fm_tvalid``   in   1      core   in 5.6 ns   Beat valid
   ``fm_tlast``    in   1      core   in 5.6 ns   Beat 255 of a tile
   ``fm_tuser``    in   1      core   in 5.6 ns   Beat 0 of tile 0 of a view
   ``fm_tready``   out  1      core   out 5.6 ns  Ready, driven from a register
   ==============  ===  =====  =====  ==========  ==================================

.. table:: Backprojector stream (east edge)

   =============  ===  =====  =====  ==========  ===============================================
   Port           Dir  Width  Clock  Delay       Function
   =============  ===  =====  =====  ==========  ===============================================
   ``bp_tdata``   out  64     core   out 3.9 ns  Two ray words
   ``bp_tvalid``  out  1      core   out 3.9 ns  Beat valid
   ``bp_tlast``   out  1      core   out 3.9 ns  Last beat of a tile
   ``bp_tuser``   out  1      core   out 3.9 ns  First beat of a view
   ``bp_tready``  in   1      core   in 3.9 ns   Ready, drives the output register's load enable
   =============  ===  =====  =====  ==========  ===============================================

.. table:: AHB-Lite and fabric clock (south edge)

   =================  ===  =====  =====  ==========  ================================================
   Port               Dir  Width  Clock  Delay       Function
   =================  ===  =====  =====  ==========  ================================================
   ``hclk``           in   1                         Fabric clock, 50 MHz
   ``hresetn``        in   1      hclk               Fabric reset, active low, released synchronously
   ``ahb_hsel``       in   1      hclk   in 8.0 ns   Slave select
   ``ahb_haddr``      in   16     hclk   in 8.0 ns   Byte address
   ``ahb_htrans``     in   2      hclk   in 8.0 ns   Transfer type
   ``ahb_hwrite``     in   1      hclk   in 8.0 ns   Write
   ``ahb_hsize``      in   3      hclk   in 8.0 ns   Transfer size, must be 2 (word)
   ``ahb_hwdata``     in   32     hclk   in 8.0 ns   Write data
   ``ahb_hready``     in   1      hclk   in 8.0 ns   Previous transfer complete
   ``ahb_hreadyout``  out  1      hclk   out 8.0 ns  Transfer done
   ``ahb_hresp``      out  1      hclk   out 8.0 ns  Response, 1 = ERROR
   ``ahb_hrdata``     out  32     hclk   out 8.0 ns  Read data
   =================  ===  =====  =====  ==========  ================================================

.. table:: Scan and test access port (south edge)

   =============  ===  =====  =====  =========  =================================================
   Port           Dir  Width  Clock  Delay      Function
   =============  ===  =====  =====  =========  =================================================
   ``test_mode``  in   1                        1 in scan shift, 0 in ``func`` and ``mbist``
   ``scan_en``    in   1      all    in 25 ns   Scan enable, timed in ``scan_shift``, 0 otherwise
   ``scan_in``    in   8      all    in 25 ns   Chain inputs, chain ``i`` on bit ``i``
   ``scan_out``   out  8      all    out 25 ns  Chain outputs, chain ``i`` on bit ``i``
   ``tck``        in   1                        Test clock, up to 20 MHz
   ``trst_n``     in   1      async             Test reset, active low
   ``tms``        in   1      tck    in 25 ns   Test mode select
   ``tdi``        in   1      tck    in 25 ns   Test data in
   ``tdo``        out  1      tck    out 25 ns  Test data out, changes on the rising edge
   =============  ===  =====  =====  =========  =================================================

Chains 0 to 5 are clocked by ``core_clk``, chain 6 by ``hclk`` and chain 7 by
``tck``. The scan port delays apply in ``scan_shift``, where every clock runs at
20 MHz. ``core_rst_n`` must stay low for at least three ``hclk`` periods (60 ns)
so that the fabric side sees the core reset.

With ``test_mode`` at 1 every reset comes straight from its pin, without the
reset synchronizers. With the reset pins high the block then works as in
functional operation, and a core or test reset acts as soon as its pin falls
and ends as soon as it rises.

Frame-memory stream
-------------------

A beat is transferred on a rising edge of ``core_clk`` at which ``fm_tvalid``
and ``fm_tready`` are both 1. The source follows the AXI4-Stream rules, and
``fm_tvalid`` may rise without waiting for ``fm_tready``.

``fm_tready`` comes from a register and is 0 in these cases:

- During a core reset, and afterwards until ``RUN`` is set.
- While ``RUN`` is 0 and no tile has been begun, also while the writer is
  resynchronizing.
- At a tile boundary while no slot is free.
- While BIST is active.
- While the 2-entry input buffer is full.

With ``RUN`` at 1 and a slot free, ``fm_tready`` is 1, including while the writer
discards beats to resynchronize. When ``RUN`` is cleared in the middle of a tile,
``fm_tready`` stays 1 until that tile is complete. Because it is registered,
``fm_tready`` falls one cycle after its cause, and up to two beats past that
point are taken. The input buffer keeps them, and they are written once the
cause has gone. Every beat taken is therefore written to a bank, discarded by
the framing rules, or lost in a core reset.

The writer takes one beat a cycle, so a tile can arrive in 256 cycles. With more
than 16 planes (8 on the derivative) the lanes are slower than the stream, and
``fm_tready`` is low for part of the time once all four slots are full.

Backprojector stream
--------------------

The output register drives ``bp_tdata``, ``bp_tvalid``, ``bp_tlast`` and
``bp_tuser``. A beat is transferred on a rising edge at which ``bp_tvalid`` and
``bp_tready`` are both 1. Once ``bp_tvalid`` is 1 it stays 1, and the other
outputs stay unchanged, until that edge. The only exception is a core reset,
which drops ``bp_tvalid`` at once. A new beat can follow in the next cycle, so
the stream can run at one beat a cycle. The derivative pairs consecutive rays
of its one lane and offers a beat at most every second cycle. ``bp_tready``
may change in any cycle and may stay low for any time. Nothing is lost while it
is low, and the block stops taking tiles once its slots are full. From
revision 2 on a beat held this way sets ``STATUS.OUT_WAIT`` (section Register
map).

Each tile gives ``16 * PLANES`` beats in the ray order of the specification.
``bp_tlast`` is 1 on beat ``16 * PLANES - 1`` of every tile, and ``bp_tuser`` is
1 on beat 0 of every tile 0 of a view. After a core reset the first beat sent
always carries ``bp_tuser``, because the writer resumes at a ``fm_tuser`` beat.

AHB-Lite slave
--------------

A transfer begins on a rising edge of ``hclk`` with ``ahb_hsel``, ``ahb_hready``
and ``ahb_htrans[1]`` at 1. NONSEQ and SEQ transfers are handled alike, so a
burst is a sequence of single transfers. IDLE and BUSY transfers get OKAY with
no wait state. The write data is taken in the data phase.

Every other transfer is carried to the core domain by the bridge, and
``ahb_hreadyout`` is 0 until the core answers. The number of wait states depends
on the phase of the two clocks and on the target, and is not fixed. At the
rated clocks a transfer ends within 12 ``hclk`` cycles of its address phase
(11 wait states), also when it follows another at once, and within 14 when a
core reset ends it in ERROR. A transfer ends in one of two ways:

- OKAY, with ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0 for one cycle. A read
  returns its data on ``ahb_hrdata`` in that cycle.
- ERROR, the two-cycle response. ``ahb_hresp`` is 1 in both cycles and
  ``ahb_hreadyout`` is 0 in the first and 1 in the second.

``ahb_hrdata`` carries no data in any other cycle. An address phase in the
second ERROR cycle is taken as a new transfer. A transfer that ends in ERROR
changes nothing, except in the core reset cases under Resets at the ports.

.. table:: ERROR cases

   =  ============================================================
   #  Case
   =  ============================================================
   1  ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` other than 0
   2  An address outside the register map
   3  A write to ``CTRL`` that sets ``RUN`` while ``PLANES`` is not in 1 to 64, ``TILES`` is not in 1 to 32, or BIST is active
   4  A write to ``PLANES`` or ``TILES`` while ``RUN`` is 1 or ``IDLE`` is 0
   5  A table access (read or write, either half) while ``RUN`` is 1, ``IDLE`` is 0 or BIST is active
   6  A write to the high half of a table entry without a valid staged low half of the same entry
   7  Any access that the core has not acknowledged while the core is in reset
   =  ============================================================

Register map
------------

Byte addresses are on ``ahb_haddr[15:0]``. Bits not listed read as 0 and ignore
writes.

.. table:: Registers

   ===========  ===========  =======  ===========  ============================================================================
   Address      Name         Access   Reset        Fields
   ===========  ===========  =======  ===========  ============================================================================
   0x0000       ``CTRL``     RW       0x0000_0000  [0] ``RUN``
   0x0004       ``STATUS``   RO, W1C  0x0000_0001  [0] ``IDLE``, [1] ``FRAME_ERR``, [2] ``BIST_ACTIVE``, [3] ``TLAST_ERR``, [4] ``OUT_WAIT`` (table STATUS)
   0x0008       ``PLANES``   RW       0x0000_0030  [6:0] number of planes (reset 48)
   0x000C       ``TILES``    RW       0x0000_0018  [5:0] tiles per view (reset 24)
   0x0010       ``CONFIG``   RO       by part      [3:0] ``LANES``, [7:4] bank organization, [11:8] ``REVISION`` (table CONFIG)
   0x1000 + 8p  ``COEF[p]``  RW       kept         Low half ``{B, A}``, p = 0 to 63
   0x1004 + 8p  ``COEF[p]``  RW       kept         High half ``{D, C}``
   0x4000 + 8n  ``CHAN[n]``  RW       kept         Low half ``{cos, sin}``, n = 0 to 1023 (global channel)
   0x4004 + 8n  ``CHAN[n]``  RW       kept         High half ``{w, g}``
   ===========  ===========  =======  ===========  ============================================================================

The coefficient entries fill 0x1000 to 0x11FF and the channel entries 0x4000 to
0x5FFF. Table contents are undefined after power-up and after a BIST run, and are
kept across every reset. The host must load them before setting ``RUN``.

- Writing ``RUN`` from 0 to 1 starts a run and makes the lanes fetch their
  coefficient sets again. Writing 1 while ``RUN`` is 1 changes nothing. Clearing
  ``RUN`` stops the intake at the next tile boundary and lets the full slots
  drain (the specification, section Run and idle).
- ``PLANES`` and ``TILES`` can hold any value of their width. The range is
  checked only when ``RUN`` is set.
- Writing 1 to ``STATUS`` bit 1, 3 or 4 clears that flag alone. Writes to the
  other ``STATUS`` bits, and writes to ``CONFIG``, are ignored and answered
  with OKAY. A framing error in the same cycle as a write that clears
  ``FRAME_ERR`` or ``TLAST_ERR`` leaves each bit that it sets at 1.
  ``OUT_WAIT`` follows the same rule one cycle later (section Where requests
  meet).

.. table:: STATUS

   ======  ===============  ===========  =====  ==============================================================
   Bits    Field            Access       Reset  Meaning
   ======  ===============  ===========  =====  ==============================================================
   [0]     ``IDLE``         RO           1      Nothing in flight (the specification, section Run and idle)
   [1]     ``FRAME_ERR``    W1C, sticky  0      A framing error of any kind
   [2]     ``BIST_ACTIVE``  RO           0      A BIST run holds the macros
   [3]     ``TLAST_ERR``    W1C, sticky  0      An early or late ``fm_tlast``
   [4]     ``OUT_WAIT``     W1C, sticky  0      A beat waited at the east port, from revision 2 on (reads 0 and ignores writes on the first revision)
   ======  ===============  ===========  =====  ==============================================================

Every core cycle in which ``bp_tvalid`` is 1 and ``bp_tready`` is 0 sets
``OUT_WAIT``. The bit says that a beat waited at the east port at least once
since the bit was last cleared. It does not say that the backprojector
lowered the rate: one held beat in a whole run sets it, and so can a
derivative's beat that is held and still leaves within its every-other-cycle
slot.

The wait condition is first registered beside the output register (the wait
register, ``u_output_packer.out_wait`` in the RTL), and the sticky bit is set
from that register. ``OUT_WAIT`` therefore rises one core cycle later than a
flag set directly from the port would.

.. table:: OUT_WAIT after a beat held in cycle N (core cycles)

   =======  ===================================  =============  ==============
   Cycle    Port                                 Wait register  ``STATUS[4]``
   =======  ===================================  =============  ==============
   N        ``bp_tvalid`` 1, ``bp_tready`` 0     as before      as before
   N + 1    any                                  1              as before
   N + 2    any                                  any            1
   =======  ===================================  =============  ==============

A ``STATUS`` read that the core takes in cycle N + 2 or later returns
``OUT_WAIT`` at 1 until a clear removes it. A read taken in cycle N + 1 does
not yet show cycle N.

.. table:: CONFIG

   ======  =================  ============================================================
   Bits    Field              Value
   ======  =================  ============================================================
   [3:0]   ``LANES``          Number of lanes, the parameter ``LANES`` (2 on ``batken_tpr`` as delivered, 1 on ``batken_tpr_1l``)
   [7:4]   bank organization  0 = eight 512x16 banks, 1 = four 512x32 banks
   [11:8]  ``REVISION``       3 on revision 3, 2 on revision 2, 0 on the first revision
   ======  =================  ============================================================

Table access
------------

A 64-bit entry is written as two words. A write to the low half stages the data
with its entry (table and index) and a valid bit, and a new low write replaces
the staged word. A write to the high half of the same entry writes both halves
into the SRAM as one 64-bit word and clears the valid bit. A high write to any
other entry, or with no staged word, ends in ERROR and leaves the staged word as
it was. A read returns the addressed half of the entry from the SRAM, not the
staged word, and leaves the staging alone. A core reset clears the valid bit.

Tables are reloaded without a core reset by clearing ``RUN``, waiting for
``IDLE``, rewriting the entries and setting ``RUN`` again.

Test access port
----------------

The TAP follows the IEEE 1149.1 state machine. The instruction register is 4
bits wide and captures ``4'b0001``. Test-Logic-Reset selects IDCODE, and every
code not listed below selects a 1-bit register that captures 0, as BYPASS does.
After ``trst_n`` rises the state machine stays in Test-Logic-Reset for two rising
edges of ``tck``, whatever ``tms`` is. ``tdo`` is loaded on the rising edge of
``tck`` with the bit that the next rising edge shifts out, half a cycle ahead of
the usual falling-edge output. The chip's TAP retimes it.

.. table:: Instructions

   ====  ============  =========  ============================================================
   Code  Instruction   DR length  Data register
   ====  ============  =========  ============================================================
   0x1   IDCODE        32         Captures the IDCODE of the part (section Identification)
   0x8   MBIST_CTRL    1          Start bit. Capture-DR loads its value and Update-DR sets it.
   0x9   MBIST_STATUS  14 or 10   Capture only, fields below (10 bits on the derivative)
   0xF   BYPASS        1          Captures 0
   ====  ============  =========  ============================================================

.. table:: MBIST_STATUS of ``batken_tpr``

   ======  ============================================================
   Bits    Field
   ======  ============================================================
   [0]     done, the last run completed
   [1]     refused, the last start was refused
   [2]     running, a run is in progress
   [10:3]  fail of banks 0 to 7 (bank index ``4*v + k``), valid when done is 1, else 0
   [11]    fail of the even channel table
   [12]    fail of the odd channel table
   [13]    fail of the coefficient table
   ======  ============================================================

The derivative has seven macros and one fail bit for each.

.. table:: MBIST_STATUS of ``batken_tpr_1l``

   ======  ============================================================
   Bits    Field
   ======  ============================================================
   [0]     done, the last run completed
   [1]     refused, the last start was refused
   [2]     running, a run is in progress
   [6:3]   fail of banks 0 to 3 (bank index ``2*v + k``), valid when done is 1, else 0
   [7]     fail of the even channel table
   [8]     fail of the odd channel table
   [9]     fail of the coefficient table
   ======  ============================================================

A BIST run is used in this order:

1. The host clears ``RUN`` and waits for ``IDLE``.
2. MBIST_CTRL sets the start bit to 1. A rising start is accepted only while
   ``RUN`` is 0 and ``IDLE`` is 1. Otherwise refused is set and no run starts.
3. While the run is in progress, running and ``STATUS.BIST_ACTIVE`` are 1.
4. When done reads 1, the fail bits are valid, and a 0 means the macro passed.
5. MBIST_CTRL clears the start bit, and the host reloads the tables.

A run that completes keeps running and ``STATUS.BIST_ACTIVE`` at 1 for 16,006
core cycles on both levels, and done rises as they fall. March C- makes ten
accesses a word, one a cycle, on port A of the banks (512 words), then port B
(512 words), then both channel tables together (512 words) and last the
coefficient table (64 words), which gives 16,000 cycles. The idle cycles around the changes of
``BIST_EN`` add six more. The start bit reaches the core through a two-flop synchronizer, and a start
also waits for a register access in progress, so running rises a few core
cycles after Update-DR.

Done, refused and the fail bits hold until the next accepted start. A refused
start is retried by clearing the start bit and setting it again. Clearing the
start bit during a run stops it, and done stays 0. A test reset clears the start
bit and so stops a run in the same way. ``STATUS.BIST_ACTIVE`` falls within 9
core cycles of the rising ``tck`` edge in Update-DR that clears the start bit,
or of ``trst_n`` falling. A core reset stops a run at once and clears done, refused and running.
It keeps the fail bits, which clear only when a run is accepted, and the TAP
takes them only while its synchronized done reads 1, so a capture just after a
core reset gives either the last run's status or the cleared status. A start
bit still at 1 through a core reset starts no new run, because a start must be
seen at 0 before it counts again. A core reset therefore never overwrites
tables that the host has reloaded.

Identification
--------------

A tester reads the IDCODE through the TAP, and a driver reads ``CONFIG`` over
AHB-Lite. Both tell the level and the revision apart. ``CONFIG`` is the only
way on the AHB port to tell a revision-2 part whose ``OUT_WAIT`` has stayed 0
from a part of the first revision. Revision 3 of ``batken_tpr`` behaves as
revision 2 at every port and in every other register, so software tells the
two apart only by the IDCODE or ``CONFIG.REVISION``. The same values hold at
both grades of ``batken_tpr``. The derivative has no revision 3.
``batken_tpr`` built with ``LANES = 1`` keeps the IDCODE and ``MBIST_STATUS``
of ``batken_tpr`` and reads ``CONFIG`` 0x0000_0301.

.. table:: IDCODE and CONFIG

   =================  ==============  ===========  ===========
   Level              Revision        IDCODE       ``CONFIG``
   =================  ==============  ===========  ===========
   ``batken_tpr``     first           0x1B7E_0001  0x0000_0002
   ``batken_tpr``     2               0x2B7E_0001  0x0000_0202
   ``batken_tpr``     3               0x3B7E_0001  0x0000_0302
   ``batken_tpr_1l``  first           0x1B7E_1001  0x0000_0011
   ``batken_tpr_1l``  2               0x2B7E_1001  0x0000_0211
   =================  ==============  ===========  ===========

The IDCODE carries the version in bits [31:28] (1 on the first revision, 2 on
revision 2 and 3 on revision 3), the part number in bits [27:12] (0xB7E0 on the
two-lane block, 0xB7E1 on the derivative) and 0x001 in bits [11:0].

Where requests meet
-------------------

.. table:: Outcomes

   ========================================  ============================================================
   Requests                                  Outcome
   ========================================  ============================================================
   Table access and a lane's table read      They never meet. A table access needs ``RUN`` at 0 and ``IDLE`` at 1 and is otherwise ERROR, and the bridge carries one access at a time, so no write to ``CTRL`` overlaps it.
   Both lanes on one bank                    One lane is granted and the other stalls, with the priority alternating. The ray order at the port is fixed, so only the timing is visible. The derivative has one lane and no such collision.
   Writer and lane on one slot               They do not meet. The writer fills only a free slot, lanes read only a full one, and a freed slot is written only after its last read.
   Port A and port B of one bank             Always on different slots, so not on one address.
   Both lanes at the coefficient reader      Served in turn. The order is free. It can move beats by some cycles, but never changes their data or order.
   Table reload and prefetched sets          The sets are fetched again when ``RUN`` is set, so the reload takes effect at the next run. Channel terms are read for every ray.
   BIST start and traffic                    The start is refused unless ``RUN`` is 0 and ``IDLE`` is 1.
   BIST start and a write that sets ``RUN``  Whichever reaches the core first wins. Either the start is refused or the write ends in ERROR, not both taken.
   BIST run and AHB                          Table accesses and setting ``RUN`` end in ERROR. Register accesses are served.
   BIST run and the input stream             ``fm_tready`` stays 0.
   Start bit cleared as a run ends           The run either completes with done 1 or stops with done 0.
   ``RUN`` cleared during a tile             The tile is completed, and the stream stops at its end.
   ``RUN`` set while slots drain             Allowed. Intake resumes and the lanes fetch their sets again from unchanged tables.
   ``PLANES`` written while slots drain      ERROR, nothing changes. Sizes change only while ``IDLE`` is 1, because the lanes read ``PLANES`` at every tile boundary.
   ``TILES`` written while slots drain       ERROR, nothing changes, as for ``PLANES``.
   Two low-half writes                       The second replaces the first.
   ``OUT_WAIT`` set and cleared together     The set wins, and the bit stays 1. The set comes from the wait register, so a beat held in cycle N meets a clear that the core takes in cycle N + 1. A clear taken in cycle N + 1 or earlier keeps that beat in the bit, and one taken in cycle N + 2 or later removes it.
   ========================================  ============================================================

Resets at the ports
-------------------

Each reset alone affects its own domain, as described in the specification,
section Resets. At the ports a reset looks like this.

Core reset (``core_rst_n``):

- During the reset ``fm_tready`` and ``bp_tvalid`` are 0. A beat on offer at the
  east edge is withdrawn, and the tile in progress ends without ``bp_tlast``.
- ``bp_tlast`` and ``bp_tuser`` are 0 during the reset and stay 0 until the
  first beat after it is offered.
- From revision 2 on the reset clears ``OUT_WAIT`` and the wait register, so a beat
  held just before the reset does not show in ``STATUS`` after it. Fabric and
  test resets leave ``OUT_WAIT`` as it is.
- An AHB access that the core has not acknowledged ends in ERROR. A write that
  ends in ERROR this way may or may not have been performed before the reset. A table entry it wrote holds either its old or its new 64 bits,
  never a mix. The host repeats such a write, both halves for a table entry.
- An access that the core acknowledged before the reset completes with OKAY and,
  for a read, the data read before the reset.
- After the release ``RUN`` is 0, so ``fm_tready`` stays 0 until the host sets
  ``RUN``. The writer then discards beats up to the next ``fm_tuser``.
- An access in the first cycle after the release ends in ERROR without effect
  while the fabric side still sees the core in reset, which lasts up to three
  ``hclk`` periods, and is performed normally after that. The testbench
  accepts either outcome and checks that the result matches it.

Fabric reset (``hresetn``):

- During the reset ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and no transfer is
  taken. An access in progress is abandoned. If the core had already taken it,
  it completes there, so a write may take effect.
- The streams and the core are not affected.
- An access in the first cycle after the release is taken and completed
  normally. It may get extra wait states until the acknowledge of an abandoned
  request has cleared, and it is never completed by that acknowledge.

Test reset (``trst_n``):

- The TAP returns to Test-Logic-Reset with IDCODE selected and the start bit at
  0. A BIST run stops, and ``STATUS.BIST_ACTIVE`` falls once the macros are back
  in functional use.
- The streams and AHB are not affected.
- A ``tms`` value in the first two ``tck`` cycles after the release is ignored.
