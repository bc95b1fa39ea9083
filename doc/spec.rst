Batken-TPR specification
========================

Batken-TPR is the helical tilted-plane rebinner of the baggage-inspection CT
reconstruction chip. It receives fan-beam detector tiles from the frame-memory
controller, finds for every ray of a parallel view where each tilted
reconstruction plane crosses the detector rows, interpolates the samples across
rows and then across the two fan views that bracket the ray, and streams the
results to the backprojector. The scanner has 768 channels and 16 detector rows.
The block is built in IHP SG13G2 and must meet timing at 115.2 MHz at the slow
corner (1.08 V, 125 C). The same layout is also offered as a 133 MHz grade,
with the core clock at 7.5 ns (133.3 MHz) at the slow corner.

The block is one hardened level, ``batken_tpr``, implemented flat. It contains
about 33,000 placed cells and 11 SRAM macros. The parameter ``LANES`` (1 or 2,
default 2) sets the number of interpolation lanes and with it the size of the
block. What is seen at the ports and in the registers is specified in the
Batken-TPR interface. A derivative with one lane and four wider sample banks,
``batken_tpr_1l``, is a hardened level of its own and is described in section
One-lane derivative. Revision 2 of both levels adds a status flag for beats
held at the east port and a revision field (section Revision 2). Revision 3
of ``batken_tpr`` has the same function and a lower peak power, and the
derivative stays at revision 2 (section Revision 3). Each level ships as a new
layout of its whole flow that keeps the outline, pins, supply taps and
TopMetal1 straps of its earlier releases; its TopMetal2 pairs have their
straps 5 um apart (section Grid sizes).

Data flow
---------

Data moves from west to east. Tiles enter at the west edge, are written into
eight sample banks, are read by the lanes through a crossbar and leave at the
east edge as ray words. The host loads the plane and channel tables over
AHB-Lite from the south edge.

====================  ============  ============================================================
Unit                  Clock         Module and function
====================  ============  ============================================================
Stream input          core          ``tpr_stream_in``, registered 2-entry skid buffer on ``fm_*``
Tile writer           core          ``tpr_tile_writer``, frames tiles, writes four banks a beat, owns the four slots
Sample banks          core          ``tpr_bank`` (8), two-port 512x16 SRAMs, port A written, port B read
Coefficient reader    core          ``tpr_coef_reader``, fetches plane coefficient sets for both lanes
Lane (one per lane)   core          ``tpr_lane``, sequencer, geometry unit, ray queue, interpolation, result FIFO
Crossbar and arbiter  core          ``tpr_crossbar``, conflict check, grant, bank address select, sample routing
Output packer         core          ``tpr_output_packer``, pairs rays into beats, output register for ``bp_*``
Registers and bridge  fabric, core  ``tpr_ahb_slave``, ``tpr_bridge_core`` and ``tpr_regs``, AHB-Lite slave, crossing, registers, table access
Memory BIST           core          ``tpr_mbist``, March C- test of all 11 macros through their BIST pins
Test access port      tck           ``tpr_tap``, IEEE 1149.1 state machine, instruction and data registers
====================  ============  ============================================================

In normal operation the host loads the tables with ``CTRL.RUN`` at 0, sets
``PLANES`` and ``TILES`` and then sets ``RUN``. The frame-memory controller sends
each parallel view as ``TILES`` tiles of 256 beats. For every tile the block sends
``16 * PLANES`` beats, each carrying two ray words.

Tiles and banks
---------------

A tile holds 32 channels, two fan views and 16 rows of 16-bit samples, which is
1024 samples in 256 beats of four. A view has ``TILES`` tiles (24 for the
768-channel scanner, up to 32).

Bank ``(k, v)`` holds the rows with ``row mod 4 = k`` of view ``v``. In vectors
its index is ``4*v + k``. Its address is ``{slot[1:0], row div 4 [1:0],
channel[4:0]}``, so four slots of 128 words fill the 512 words. Each beat writes
the same address in the four banks of one view, so the writer does not wait for
a bank.

The writer fills four slots in the order 0, 1, 2, 3, 0 and so on, and every lane
consumes them in the same order. A slot is free, filling or full. It becomes full
when beat 255 is written with ``fm_tlast``, one cycle after that beat reaches the
port A pins, so that no lane read can overtake the write. It is freed when every
lane has finished it. A lane reports this with a done pulse carrying the slot
number, sent when the last ray of that tile has been granted by the crossbar and
has therefore read its samples. Each slot also carries its tile index (0 to 31)
and a first-of-view flag.

The writer only writes a free slot and the lanes only read full ones, so the two
ports of a bank never meet on one address. The macro has no collision logic, and
this rule is what makes the two-port use safe.

Formats
-------

Every format below is bit-exact. The reference model computes the same values.

Samples are unsigned 16-bit. Beat ``b`` of a tile (0 to 255) carries view
``v = b[7]``, channel ``c = b[6:2]`` within the tile and rows ``4*b[1:0] + k``
for ``k = 0..3``, with row ``4*b[1:0] + k`` in ``fm_tdata[16k+15:16k]``. Bank
``(k, v)`` receives ``fm_tdata[16k+15:16k]`` at address ``{slot[1:0], b[1:0],
b[6:2]}``.

The table words are 64 bits wide. Every field is a 16-bit two's complement
number except ``w``.

==========================  =======  ================================================
Word                        Bits     Field
==========================  =======  ================================================
Coefficient of plane ``p``  [15:0]   ``A``, row offset in Q5.10 (rows = value / 1024)
\                           [31:16]  ``B``, rows per unit of ``sin``, Q5.10
\                           [47:32]  ``C``, rows per unit of ``cos``, Q5.10
\                           [63:48]  ``D``, rows per unit of ``g``, Q5.10
Channel ``n``               [15:0]   ``sin``, Q1.14
\                           [31:16]  ``cos``, Q1.14
\                           [47:32]  ``g``, fan angle term, Q1.14
\                           [63:48]  ``w``, unsigned view weight (weight = w / 65536)
==========================  =======  ================================================

The geometry unit computes the row position of a ray in Q.10 rows from a 36-bit
signed accumulator, rounds it and saturates it::

    acc = (A <<< 14) + B*sin + C*cos + D*g
    y   = (acc + 8192) >>> 14
    if y < 0:      y = 0,     clip = 1
    if y > 15359:  y = 15359, clip = 1
    r = y[13:10]   (0 to 14)
    f = y[9:0]

The upper bound 15359 is ``15*1024 - 1``, so ``r`` is at most 14 and row
``r + 1`` always exists. A ray reads rows ``r`` and ``r + 1`` of both views, from
banks ``(r mod 4, v)`` and ``((r+1) mod 4, v)`` at addresses ``{slot, r div 4,
c}`` and ``{slot, (r+1) div 4, c}``. The four samples are ``s00`` (view 0, row
``r``), ``s01`` (view 0, row ``r + 1``), ``s10`` and ``s11`` (view 1).

The lane blends across rows and then across views. Differences are signed
17-bit, products are signed and shifts are arithmetic::

    v0    = s00 + ((f * (s01 - s00) + 512) >>> 10)
    v1    = s10 + ((f * (s11 - s10) + 512) >>> 10)
    value = v0  + ((w * (v1 - v0) + 32768) >>> 16)

Because ``f < 1024`` and ``w < 65536``, each blend lies between its two inputs,
so ``v0``, ``v1`` and ``value`` stay in 0 to 65535.

.. table:: Ray word

   =======  =====================================
   Bits     Field
   =======  =====================================
   [15:0]   ``value``
   [21:16]  plane index
   [22]     clip flag
   [27:23]  channel within the tile
   [31:28]  tile index within the view, modulo 16
   =======  =====================================

An output beat carries two ray words, the first ray in ``bp_tdata[31:0]`` and
the second in ``bp_tdata[63:32]``. ``bp_tlast`` marks the last beat of a tile and
``bp_tuser`` the first beat of a view, which is the first beat of its tile 0.

Ray order
---------

A ray is one channel of one plane. With ``P = PLANES`` (1 to 64) a tile gives
``32*P`` rays in ``16*P`` beats. The global channel of channel ``c`` in tile
``t`` is ``n = 32*t + c``, and its table entry lies at address ``n >> 1`` of the
even table (``n[0] = 0``) or the odd table (``n[0] = 1``). Within a tile that
address is ``16*t + (c >> 1)``.

With two lanes each lane issues ``16*P`` rays per tile, numbered ``i`` from 0.

- Ray ``i`` of lane 0 is plane ``i div 16`` and channel ``2*(i mod 16)``, read
  from the even table.
- Ray ``i`` of lane 1 is plane ``((i div 16) + floor(P/2)) mod P`` and channel
  ``2*(i mod 16) + 1``, read from the odd table.

Beat ``i`` of the tile is ``{lane 1 ray i, lane 0 ray i}``. Both lanes produce the
same number of rays per tile, so a beat does not straddle two tiles.

With one lane, ray ``i`` (``i`` from 0 to ``32*P - 1``) is plane ``i div 32``
and channel ``i mod 32``, read from the table given by the channel's parity.
Beat ``j`` is ``{ray 2j+1, ray 2j}``.

Tiles leave in the order in which they were accepted.

Framing and resynchronization
-----------------------------

The writer frames tiles by ``fm_tlast`` as well as by count. A tile is accepted
only when ``fm_tlast`` comes with beat 255. ``fm_tuser`` is legal only on beat 0
and marks tile 0 of a view. A beat 0 without ``fm_tuser`` is the next tile of
the current view, with tile index one higher than the last tile begun. A new
view may begin with ``fm_tuser`` before ``TILES`` tiles have arrived, and this
is not an error.

After a core reset, and after every framing error, the writer resynchronizes.
It discards beats until one with ``fm_tuser`` set and takes that beat as beat 0
of tile 0 of a view. Discarded beats during resynchronization are not errors
and set neither status bit. The writer does not resume at the next
``fm_tlast``, because it would not know the tile index within the view and
would shift the rest of the view.

.. table:: Framing errors

   ======================  ==============================  ============================================================
   Case                    Sets                            Handling
   ======================  ==============================  ============================================================
   Early ``fm_tlast``      ``FRAME_ERR``, ``TLAST_ERR``    ``fm_tlast`` before beat 255. The beat is discarded.
   Late ``fm_tlast``       ``FRAME_ERR``, ``TLAST_ERR``    No ``fm_tlast`` on beat 255. Beat 255 is discarded.
   Misplaced ``fm_tuser``  ``FRAME_ERR``                   ``fm_tuser`` without ``fm_tlast`` on beat 1 to 255. The beat is kept and later taken as beat 0 of tile 0 of a new view.
   Too many tiles          ``FRAME_ERR``                   A beat 0 without ``fm_tuser`` whose tile index would reach ``TILES``. The beat is discarded.
   ======================  ==============================  ============================================================

Every framing error returns the partial slot, if there is one, to free, sets
the sticky ``STATUS.FRAME_ERR`` bit and starts resynchronization. An early or
late ``fm_tlast`` also sets the sticky ``STATUS.TLAST_ERR`` bit, in the same
cycle as ``FRAME_ERR``. The host can therefore tell a tile of the wrong length
from a view that starts early or runs over ``TILES``, because those two errors
set ``FRAME_ERR`` alone.

The misplaced ``fm_tuser`` beat is itself a valid resynchronization point. It
stays at the head of the input buffer and begins the new tile as soon as
``RUN`` and a free slot allow. A beat that carries both ``fm_tuser`` and
``fm_tlast`` cannot be beat 0. It is discarded on any beat, beat 255 included,
and outside resynchronization it counts as an early ``fm_tlast``, so it sets
``FRAME_ERR`` and ``TLAST_ERR``. A beat 0 with
``fm_tlast`` whose tile index would also reach ``TILES`` is an early
``fm_tlast`` as well. Beat 255 with ``fm_tuser`` and without ``fm_tlast`` is a
misplaced ``fm_tuser`` and sets ``FRAME_ERR`` alone, since the beat is kept and
not discarded as a late ``fm_tlast`` would be. The writer compares the tile
index with the value of ``TILES`` at each beat 0.

A beat is judged when the writer takes it, so a beat held in the input buffer
while ``RUN`` is 0 is judged once ``RUN`` is set.

Run and idle
------------

While ``RUN`` is 1 the writer takes beats whenever a slot is free. When ``RUN``
is cleared, a tile already begun (at least one beat written) is completed, and
no new tile is begun. The stream therefore stops at the next tile boundary, and
with no tile begun ``fm_tready`` stays low, also while resynchronizing. Full
slots drain through the lanes whatever the value of ``RUN``.

``STATUS.IDLE`` is 1 when no slot is full or filling, no ray is in flight, every
queue, FIFO and the output register are empty and the coefficient reader is
idle. A partially written slot counts as busy, so a tile cut short by the
controller keeps ``IDLE`` at 0 until it is completed or the core is reset.
Beats waiting in the skid buffer do not count. Once the last tile begun has
been sent, ``IDLE`` rises within one core cycle after its last beat has left.

Setting ``RUN`` (0 to 1) produces a one-cycle ``run_start`` pulse. On it both
lanes invalidate both of their coefficient sets and fetch them again before
their next ray, so a table reload made without a core reset takes effect.
Channel terms are read from the tables for every ray and need no such step.

Lanes
-----

A lane is a sequencer, a geometry unit, a ray queue, an interpolation lane and a
result FIFO. The sequencer walks the full slots in order and, within a tile, the
planes and channels of the ray order above. For every ray it reads the channel
word from its table and takes the plane's set from the coefficient reader.

Each lane holds the current and the next plane's coefficient set. The
coefficient reader serves the lanes in turn from the single-port 64x64 table. A
lane changes plane every 16 rays, so two reads are needed every 16 cycles and one
a cycle is available.

The geometry pipeline advances only on a registered credit from the lane's ray
queue, which holds a few entries. Stalls at the crossbar therefore do not fan out
through the pipeline. The head of the ray queue is registered and carries the
row ``r[3:0]``, the channel ``c[4:0]``, the slot ``[1:0]`` and the tag of the ray.
A granted ray runs without stalls to the result FIFO. A grant also needs a free
result FIFO entry, counted with the rays in flight.

The pipelines are cut for the 8.68 ns period, and the same cut meets 7.5 ns in
the 133 MHz grade. A stage holds at most one 16x16
multiply, or one 32-bit add with a little logic. The three multiplies of the
geometry unit share one stage, as do the two row blends, and the view blend has
its own.

With ``LANES = 1`` the single lane walks all 32 channels of a plane, alternating
the even and odd tables, and the crossbar grants it whenever it has a ray and a
credit.

Crossbar and arbiter
--------------------

A ray reads four banks, rows ``r`` and ``r + 1`` of both views. Two rays use the
same banks unless their row classes ``{r0, r0+1}`` and ``{r1, r1+1}`` (mod 4) are
disjoint, which is the case only when ``(r1 - r0) mod 4 = 2``. The crossbar
computes this from both registered heads. Without a collision both lanes are
granted. On a collision one lane is granted and the other stalls, and the
priority alternates after each collision so that neither lane starves. Lane 0
wins the first collision after a core reset.

The crossbar drives ``B_MEN`` and ``B_ADDR`` of every bank combinationally from
the granted heads. The conflict check, the grant and the address select are
fixed to one cycle. A granted ray reads its four samples in one cycle, and they
reach the interpolation lane three cycles after the grant cycle (macro read,
``b_dout_q`` and a routing register).

Output packer
-------------

The packer pops both result FIFOs when both hold a ray and the output register
can take a beat. The output register loads when ``!bp_tvalid || bp_tready`` and
a pair is ready. ``bp_tready`` is the one stream input that is not registered
first. It drives the load enable of the output register and the pop behind it
directly, because a registered ready would send a beat twice or lose one. With
``LANES = 1`` the packer pairs consecutive rays of the lane. From revision 2
on the packer also registers the wait condition for ``STATUS.OUT_WAIT`` beside
the output register.

Throughput
----------

Each lane issues one ray a cycle unless its rows collide with the other lane's.
Rows of neighbouring channels of one plane are nearly equal, so collisions come
in long runs and the rate is a mean over rays. If a share ``q`` of the ray pairs
is collision-free, a lane needs ``q + 2(1 - q)`` cycles a ray, so its rate is
``1 / (2 - q)``.

=============================================  =====  =======================
Pairing of the two lanes' planes               ``q``  Rays per lane per cycle
=============================================  =====  =======================
Same plane (``P = 1``)                         0      0.50
Unrelated planes                               1/4    0.57
Target                                         1/3    0.60
Compatible pairs, typical                      3/4    0.80
Rows 2 apart at every channel (peak workload)  1      1.00
=============================================  =====  =======================

Unrelated planes fall below the target, so the plane numbering is part of the
design. The host must number the planes in the coefficient table so that planes
``j`` and ``(j + floor(P/2)) mod P`` cross the detector about two rows apart,
modulo 4, across the tile. For even ``P`` this is a matching of the planes into
pairs and serves both halves of the walk. For odd ``P`` the pairs form one cycle
of odd length, so at least one pair cannot be compatible. The reference model
contains the numbering used by the helical workload. A poor numbering makes the
block slower but does not change the results.

The sustained target is 0.65 rays per lane per cycle, and at least 0.6 must be
measured on the helical workload (``+test=helical``, which prints ``FIGURE
helical_rays_per_lane_cycle``). With 48 planes a tile gives 1536 rays, which two
lanes at 0.65 take about 1,180 cycles to issue, against 256 cycles to write the
tile. The lanes are therefore the bottleneck whenever ``P`` is above 16, and the
four slots keep the writer up to three tiles ahead.

Memories and wrappers
---------------------

===========================  ===============================  =====  ===============  ===================
Role                         Macro                            Count  Size (um)        Wrapper
===========================  ===============================  =====  ===============  ===================
Sample bank ``(k, v)``       RM_IHPSG13_2P_512x16_c2_bm_bist  8      402.61 x 219.77  ``tpr_bank``
Channel table, even and odd  RM_IHPSG13_1P_512x64_c2_bm_bist  2      784.48 x 191.34  ``tpr_sram_512x64``
Plane coefficients           RM_IHPSG13_1P_64x64_c2_bm_bist   1      784.48 x 64.36   ``tpr_sram_64x64``
===========================  ===============================  =====  ===============  ===================

The even table holds channel ``2a`` at address ``a`` and the odd table channel
``2a + 1``, for up to 1024 channels. The coefficient table holds plane ``p`` at
address ``p``. Every macro sits behind its wrapper with ``DLY`` tied to 1 and
``BM`` to all ones. The macros' read data arrives 6.4 to 6.6 ns after the clock
at the slow corner, so read data is registered right at the macro, with no logic
before the first flop, and those flops are placed at the data pins.

.. table:: Read latency (request in cycle t)

   =================================  ===============================================
   Port                               Registered read data valid
   =================================  ===============================================
   Bank port B, from the crossbar     cycle t + 2 (``b_dout_q``)
   Samples at the interpolation lane  cycle t + 3
   Table request port                 cycle t + 3 (input register, macro, ``dout_q``)
   =================================  ===============================================

In the bank wrapper the port A pins come straight from the tile writer's
registers and the port B pins from the crossbar. Both read data outputs are
registered without reset.

The table wrappers capture each request in input registers that have no
asynchronous reset. They are cleared synchronously by ``clear_n``, the
synchronized core reset used as a data input, and drive the macro pins. An
asynchronous reset on these registers would change the pins at an arbitrary
time, possibly inside the macro's hold window, and corrupt the word being
accessed. With the synchronous clear the tables keep their contents across a
core reset asserted at any time. The BIST controller drives the BIST pins of
every macro from registers built the same way.

Clocks and crossings
--------------------

============  ================================================  ==========  =================  ================
Clock         Functional                                        Scan shift  Setup uncertainty  Hold uncertainty
============  ================================================  ==========  =================  ================
``core_clk``  115.2 MHz (8.68 ns), the frame-memory read clock  20 MHz      0.26 ns            0.05 ns
``hclk``      50 MHz (20 ns), asynchronous                      20 MHz      0.60 ns            0.05 ns
``tck``       20 MHz (50 ns), asynchronous                      20 MHz      0.60 ns            0.05 ns
============  ================================================  ==========  =================  ================

In the 133 MHz grade ``core_clk`` runs at 133.3 MHz (7.5 ns). The other clocks,
scan shift, the uncertainties and the port budgets in nanoseconds are the same
in both grades. The grade is set by the macros' read access at the slow corner,
6.4 to 6.6 ns for the 512-word macros and 6.7 to 6.9 ns with the 5% derate,
which leaves a read-data flop beside the pins a few tenths of a nanosecond at
7.5 ns with the macro clock about 0.5 ns early.

Clock gates are instances of ``tpr_clock_gate``, one per lane (enabled while the
lane has work or a set to fetch), one for the BIST controller and one for the
table staging registers. Synthesis infers the other gates from register
enables, one gate for each group of up to 64 flops that share an enable, also
behind the lane gates. Every clock gate opens on ``scan_en`` alone, which the
flow's scan step connects to the inferred gates. So every gate is open in
shift, and with ``test_mode`` at 1 and ``scan_en`` at 0 the registers load as
in functional operation.

A register is written with an enable wherever it holds its value for a cycle,
so that its clock can be gated. This includes the macros' request and read
data registers, which load only with a request and in the cycle after a read.
Synthesis keeps the enable multiplexer in these groups:

- Single flags and sets of one or two bits, where a gate costs more than it
  saves.
- The bridge payload and response registers on both sides, whose data paths
  are crossings with a bound of their own. They load only on a register access.
- The intake skid buffer and the writer's slot registers, whose enables come
  late in the cycle from the stream handshake.
- The TAP registers, whose test clock is idle in functional operation.

The flops behind a gate and the gates themselves are counted in the
Verification and Runs documents from the netlists of each release.

The three domains meet at these crossings:

- The AHB bridge, a four-phase request and acknowledge. The payload is held
  stable while the request is high.
- The BIST start level from ``tck`` into the core.
- The BIST status from the core into ``tck``. The TAP takes the fail bits only
  while its synchronized done reads 1. They change only when a run is
  accepted, which clears done at the same edge, and a core reset clears done
  and keeps them.
- The core-in-reset flag into the fabric domain.

Level synchronizers are instances of ``tpr_sync2`` and reset synchronizers of
``tpr_reset_sync``. Each crossing path is bounded by a maximum delay of one core
period (8.68 ns, or 7.5 ns in the 133 MHz grade).

Resets
------

``core_rst_n`` and ``trst_n`` are asserted asynchronously and released through
``tpr_reset_sync`` after two rising edges of their own clock. ``hresetn`` is
applied directly to the fabric flops, and the chip must release it
synchronously to ``hclk``, as AMBA requires of every HRESETn. The slave then
leaves reset on the same edge as the master and cannot miss an address phase in
the first cycle. In test mode every reset comes straight from its pin.

- A core reset alone clears the datapath, the slots, queues, FIFOs and counters,
  the output register, the coefficient sets, ``CTRL``, ``PLANES``, ``TILES``,
  ``FRAME_ERR``, ``TLAST_ERR``, ``OUT_WAIT`` and its wait register (from
  revision 2 on), the staged low word, the core side of the bridge and the BIST
  controller with its done, refused and running bits. It keeps the table
  contents, the BIST fail bits, the bridge's read-data holding register, the
  fabric side and the TAP. A BIST run in progress is stopped.
- A fabric reset alone clears the AHB slave and the fabric side of the bridge.
  The core keeps running with its configuration, and a request that the core
  has already taken completes there.
- A test reset alone clears the TAP, including the BIST start bit. A BIST run is
  then stopped and the macros return to functional use.

No port accepts a transfer while the logic behind it is in reset. During a core
reset ``fm_tready`` and ``bp_tvalid`` are 0 and every AHB access that the core
has not acknowledged ends in ERROR. During a fabric reset ``ahb_hreadyout`` is 1
and ``ahb_hresp`` is 0, and no transfer is taken. After ``trst_n`` rises the TAP
stays in Test-Logic-Reset for the two synchronizer cycles. The effect of each
reset on the ports, and of an access in the first cycle after the release, is
given in the Batken-TPR interface, section Resets at the ports.

Bank contents are lost on a core reset, because every slot returns to free.
After the release the writer resynchronizes on ``fm_tuser``. The tables need no
reload after a core reset.

Modes
-----

==============  ============================================================
Mode            Conditions
==============  ============================================================
``func``        All three clocks at their functional rates, ``test_mode`` and ``scan_en`` at 0.
``scan_shift``  All three clocks at 20 MHz from their pins, ``test_mode`` at 1, ``scan_en`` timed as an input.
``mbist``       As ``func``, with the BIST controller driving the macros' BIST pins at the core rate.
==============  ============================================================

Test
----

Full scan uses mux-D flops in 8 chains. Chains 0 to 5 hold the core domain,
chain 6 the fabric domain and chain 7 the ``tck`` domain, so no chain crosses a
clock. The RTL ties ``scan_out`` to 0. The flow swaps the flops after floorplan
and stitches the chains by location after global placement. Macro contents are
undefined after scan shifting.

The BIST controller runs March C- on port A and then port B of the eight banks
in parallel, then on the two channel tables and then on the coefficient table,
through the macros' BIST pins. It keeps one fail bit per macro (banks 0 to 7,
even table, odd table, coefficient table), a done bit and a refused bit. A start
from the TAP is accepted only while ``RUN`` is 0 and ``IDLE`` is 1, and is
otherwise refused. The datasheet asks for ``MEN`` and ``BIST_MEN`` at 0 for a
cycle before and after every change of ``BIST_EN``, so the controller wraps each
change in idle cycles, also when a run is stopped. While BIST is active
``fm_tready`` stays low and table accesses end in ERROR. The tables must be
reloaded after a BIST run.

The TAP is an IEEE 1149.1 state machine with a 4-bit instruction register and
the instructions BYPASS, IDCODE, MBIST_CTRL and MBIST_STATUS. ``tdo`` is
registered on the rising edge of ``tck``, because the chip's TAP retimes it and
the port budget is half the shift period.

Spare cells
-----------

The layout carries a field of spare cells, so that a fix after tape-out needs
only new metal and via masks. Each cluster holds an inverter, a NAND2, a NOR2,
an AOI21, a 2-input multiplexer, a buffer and a scan flop with reset, with
their inputs tied and their outputs open. The Batken-TPR integration notes, section Spare cells,
give the cells and their count by region.

A spare is named ``spare_TYPE_COLUMN_ROW``, with ``TYPE`` one of ``inv``,
``nand2``, ``nor2``, ``aoi``, ``mux``, ``buf`` and ``flop``. ``COLUMN`` and
``ROW`` count 130 um tiles, half the cluster pitch of 260 um, from the lower
left corner of the core at (15.36, 15.12) um. The cluster lies in that tile,
or at its edge where legalization moved it. The tie cells of a cluster are
``spare_tie_COLUMN_ROW_INDEX``, and they drive the nets
``spare_low_COLUMN_ROW_INDEX`` and ``spare_high_COLUMN_ROW``.

A metal-only change uses the spares as follows:

- For each cell that the change needs, it takes the nearest unused spare of
  that type. The type comes from the name, and the distance from the spare's
  placed location (or, roughly, from its tile) to the logic being changed.
- It takes each used input off its tie net and connects the spare's pins to
  the functional nets by changing wires and vias only, Metal1 to Metal5 and
  Via1 to Via4. No cell is added, moved, resized or removed.
- The tie cells stay where they are, also when a change leaves them with no
  load, because removing one would change the base layers.
- A spare flop that becomes a register gets its clock from the nearest clock
  net on metal, and its ``RESET_B`` from the reset net where the register
  needs one. The clock tree is not rebuilt, so the new sink's clock arrival,
  setup and hold must be timed in the change's own sign-off.
- That clock net keeps its wires and gains only the new branch, on Metal2 to
  Metal4, so that no other sink moves.
- An added register that samples a port takes a spare flop beside that
  port's register, so that the port net gains only a short branch.
- The metal fill around every rerouted net is cleared and made again by the
  fill stage's rules.

A used spare fails the spare check, which holds the base layout to an unused
field, so the change lists the spares that it took.

Floorplan
---------

The outline is a rectangle twice as wide as it is tall. The first floorplan is
2,520 by 1,260 um. The outline is fixed at RTL freeze from the placed area of
the first full pass, at 52% utilization (see Sizes and margins). That pass
(run record "First full pass at 2,520 um") placed 1,691,999 um2 of standard
cells and macros after the clock tree, hold cells and port buffers. That area
fills 2,598 by 1,299 um to 52.0%, and the outline is fixed there (a width of
2,598 um keeps the TopMetal1 strap pitch, a thirtieth of the width, on the
manufacturing grid). Positions are
computed from the outline by the floorplan script and snapped to the placement
grid. The values below are those of the routed layout at 2,598 by 1,299 um,
with the origin at the south-west corner. The core is inset 15 um from the
outline.

The floorplan has three horizontal bands:

- North band, at the north edge: the coefficient SRAM in the middle and the even
  channel table at the east end, both at R0 with their pins facing south.
- Middle band: the sample banks in two rows of four from the west edge. The
  upper row (R0, pins south) holds view 0 and the lower row (MX, pins north)
  holds view 1, each with row classes 0 to 3 from west to east. Between the rows
  runs a channel of 220 um, centred on the mid-height of the outline. It carries the
  bank registers under each bank's pins, the tile writer at its west end and the
  crossbar and arbiter at its east end. East of the banks sit the two lanes,
  lane 0 under the even table and lane 1 over the odd table, with the output
  packer at the east edge between them.
- South band, at the south edge: the odd channel table at the east end (MX, pins
  north) and, west of it, the AHB slave, bridge, registers, TAP and BIST
  controller next to their pins.

.. table:: Macro positions (lower-left corner)

   =========================  ======  ================  ========  ===================================
   Macro                      Orient  x (um)            y (um)    Rule
   =========================  ======  ================  ========  ===================================
   Bank ``(k, 0)``, k = 0..3  R0      35.60 + 443.04 k  759.78    channel top
   Bank ``(k, 1)``, k = 0..3  MX      35.60 + 443.04 k  317.52    channel bottom
   Even channel table         R0      1,778.34          1,069.74  at the east and north core edges
   Coefficient table          R0      907.14            1,194.48  centred, at the north core edge
   Odd channel table          MX      1,778.34          37.80     at the east and south core edges
   =========================  ======  ================  ========  ===================================

Every macro has a halo of at least 20 um, neighbours are at least 40 um apart,
and no standard cells or signal wires lie over a macro except on Metal5. On a
narrower outline the coefficient table moves east of the centre as far as needed
to keep 40 um from the even table.

.. table:: Pin edges

   =====  =====================================================  ============================================================
   Edge   Placement                                              Pins
   =====  =====================================================  ============================================================
   West   At the height of the channel, next to the tile writer  ``fm_*``, ``core_clk``, ``core_rst_n``
   East   At mid-height, next to the output packer               ``bp_*``
   South  West of the odd table, next to the control logic       ``ahb_*``, ``hclk``, ``hresetn``, ``test_mode``, ``scan_*``, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
   =====  =====================================================  ============================================================

The order and positions of the pins are written in the pin order file, which is
part of the hand-off.

Signals route on Metal1 to Metal5. The power grid uses Metal1 rails, Metal5
straps running east-west over the SRAMs (which cross each SRAM's Metal4 supply
pins), TopMetal1 straps running north-south and TopMetal2 straps running
east-west. Their sizes follow from the solved currents (see Grid sizes).
Supply enters from the chip grid at five TopMetal2 taps per rail, fixed on the
north and south edges.

.. table:: Supply taps

   =======  ======================  ======================
   Rail     North edge              South edge
   =======  ======================  ======================
   ``VDD``  ``x = W/6, W/2, 5W/6``  ``x = W/3, 2W/3``
   ``VSS``  ``x = W/3, 2W/3``       ``x = W/6, W/2, 5W/6``
   =======  ======================  ======================

Each tap, and the straps and via arrays that leave it, is sized from the solved
current of its own tap, for electromigration first.

The core clock enters at the west edge in the channel. Its trunk runs east along
the channel on Metal4 and Metal5 at twice the minimum width and spacing, clear of
the Metal5 straps over the banks, to the first branch buffers. The macro clock
pins are planned about 0.5 ns ahead of the flops (see Sizes and margins).
The fabric clock ``hclk`` and the test clock ``tck`` enter on the south edge,
far from their flops. Each drives a root buffer just inside the core beside
its pin, and its tree starts there, so that each clock pin drives a short net
of about 11 fF and the lumped pin capacitance of the timing models is the
load that the layout presents to the chip's driver.

Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

The macros take 1.059 mm2 (eight banks of 0.0885 mm2, two tables of 0.1501 mm2
and the coefficient table of 0.0505 mm2). Utilization counts standard cells and
macros over the core. The core is the outline less a margin of a few micrometres
for the pins, which we neglect here. With about 34,000 placed cells of 0.59 mm2
(scan flops, clock tree, hold cells and port buffers included), the core must be
(1.059 + 0.59) / 0.52 = 3.17 mm2. With the width twice the height this gives
``H = sqrt(3.17 / 2) = 1.26 mm``, so the first floorplan is 2,520 by 1,260 um.

The synthesized area alone (about 0.49 mm2) would have understated the cell area
by about 0.1 mm2 and given an outline of 2,440 by 1,220 um, which the placed
design would fill to 55%. For this reason the outline is fixed from the placed
area of the first full pass, with the same formula.

Bands
~~~~~

============================  ===========================================================  ==============
Dimension                     Sum (um)                                                     Result
============================  ===========================================================  ==============
North band width              20 + 784.48 + 40 + 784.48 + 20                               1,649 um
Bank rows width               20 + 4 x 402.61 + 3 x 40                                     1,750 um
Middle band width with lanes  1,750 + about 550 for lanes and packer                       about 2,300 um
Height of the stack           20 + 191.34 + 40 + 219.77 + 220 + 219.77 + 40 + 191.34 + 20  1,162 um
============================  ===========================================================  ==============

The arrangement therefore works down to a width of about 2,350 um, where the
height of 1,175 um still holds the stack of 1,162 um. At 2,520 by 1,260 um the
lane region east of the banks is about 750 by 800 um, and the gaps between the
bank rows and the tables are 89 um.

Timing
~~~~~~

===================================================  =================================================  ============  ============
Path                                                 Budget at 8.68 ns                                  Available     At 7.5 ns
===================================================  =================================================  ============  ============
Macro read data to first flop                        8.68 - 0.26 - 1.05 x 6.6 - setup of about 0.2      about 1.3 ns  about 0.1 ns
Same, with the early macro clock                     plus 0.5                                           about 1.8 ns  about 0.6 ns
Arbiter to bank ``B_ADDR``                           8.68 - 0.5 - 0.26 plus the negative address setup  about 8 ns    about 6.8 ns
West ports (``fm_*``)                                8.68 - 5.6 - 0.26                                  2.8 ns        1.64 ns
East ports (``bp_*``, ``bp_tready`` to load enable)  8.68 - 3.9 - 0.26                                  4.5 ns        3.34 ns
AHB-Lite ports                                       20 - 8.0 - 0.6                                     11.4 ns       11.4 ns
Test ports                                           50 - 25 - 0.6                                      24.4 ns       24.4 ns
===================================================  =================================================  ============  ============

The 5% derate applies to the macro's access time and to every path delay. The
arbiter path runs from the lanes' registered row addresses through the conflict
check and grant to the ``B_ADDR`` pins of all eight banks, up to about 1.7 mm
away. Its budget is ample because the macros' address setup is negative. The
west ports leave too little for logic, so every ``fm_*`` and ``bp_*`` input goes
straight into a flop and every output comes straight from one, except
``bp_tready`` as described under Output packer.

The macro inputs need 0.85 to 1.05 ns of hold at the slow corner and about
0.4 ns at the fast one. A flop placed beside the pins, including the nearest
bank's address path from the arbiter, falls about 0.6 ns short. The macro clock
pins are therefore clocked about 0.5 ns ahead of the flops. This planned skew
lengthens the read paths by the same amount and shortens the paths into the
macros, which have slack to spare. The read paths have no hold risk because of
the macros' access time. The hold cells that remain are carried in the cell and
area budgets.

After detailed routing the flow repairs hold once more on the extracted wires,
with a margin of 0.08 ns. The sign-off's extraction read fast-corner hold up
to about 0.05 ns worse than the flow's estimate on scan hops behind the
balanced trees, and this repair covers that gap.

Cells
~~~~~

============  ===========  ============================================================
Planned       Placed       Unit
============  ===========  ============================================================
about 10,000               Each lane (three 16x16 multiplies in geometry, two row blends, one view blend, sequencer, queue, FIFO)
about 10,000               Crossbar, writer, packer, bridge and registers, BIST, TAP
about 30,000  23,812       Synthesized cells that remain after placement (24,632 synthesized)
about 4,000   6,434        Cells added by the repair of slew, load and setup
\             1,514        Clock tree
\             968          Hold cells
\             245          Port buffers
\             490          Spare field (343 spares and 147 tie cells)
about 34,000  33,463       Placed total with two lanes
============  ===========  ============================================================

The placed count is that of the routed database of release 1.1, without
100,340 fill cells and the 11 macros; the kit has no tap cells. Without the
spare field it is 32,973, 6% above the 31,000 cells of the specification's
plan and within its ceiling of 62,000. Most of the excess is repair
buffering, which the estimate of 4,000 added cells did not foresee. Release
1.0 placed 36,479 cells from 29,465 synthesized ones; the clock gates took out
the enable multiplexers.

Power, IR drop and electromigration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Peak power comes from both lanes issuing every cycle without collisions while
the stream writes at full rate. The peak workload (``+test=peak``) uses 16
planes, so a tile is consumed as fast as it is written, and pairs planes whose
rows differ by 2 (mod 4) at every channel. Power is averaged over the peak
window only, which the bench prints as ``FIGURE peak_start_ns`` and ``FIGURE
peak_end_ns`` (see Peak window below).

We estimated the macros at 44.8 mW (eight bank reads at 19.6 pJ, four bank
writes at 23.5 pJ and two table reads at 68.9 pJ a cycle, from the kit's typical
Liberty) and the logic and clock at about 60 mW. The routed analysis over the
window gives:

=======================  ============  ============  ============
Figure                   Release 1.1   Release 1.0   Estimate
=======================  ============  ============  ============
Total                    81.2 mW       90.3 mW       about 110 mW
Macros                   41.3 mW       41.3 mW       44.8 mW
Sequential cells         22.9 mW       31.1 mW
Clock network            9.4 mW        10.0 mW
Combinational cells      7.6 mW        7.9 mW
=======================  ============  ============  ============

The specification's goal for release 1.1 is at most 82.0 mW. The grid was
sized at 1.25 times the peak of release 1.0, 113 mW or 94 mA a rail, and is
kept.

- IR drop. Static drop is linear in current, so 24 mV (2% of 1.2 V) at 1.25
  times peak power is 19.2 mV, or 1.6%, at peak power. The specification's
  limit is 1.6% per rail at peak power.
- Electromigration. The LEF DC limits are derated to 60% for twelve years at a
  125 C junction, which gives 0.6 mA/um on Metal1, 1.2 mA/um on Metal2 to
  Metal5, 9.0 mA/um on TopMetal1, 9.6 mA/um on TopMetal2, 0.24 mA a cut on
  Via1 to Via4, 0.84 mA on TopVia1 and 6.0 mA on TopVia2. Our EM script takes
  the sign-off current of every grid segment and via, scales it by 1.25 and
  compares it with the derated limit.

Peak window
~~~~~~~~~~~

The peak window is the longest run of core cycles in which both lanes are
granted and the tile writer takes a beat. It must be at least 1,000 cycles
long, and the peak case gives 1,271. The bench sees it at the ports:

- The tile writer takes a beat one cycle after the input port passed it, while
  the intake's skid buffer is empty.
- A ray granted in cycle ``t`` leaves in the output beat that the sink takes in
  cycle ``t + 11``, while the sink is ready. The probe below measured this lag.

The bench checks both conditions in every cycle of the window and fails
otherwise. The probe ``tb/peak_probe.sv`` finds the window from the crossbar's
grants and the writer's pop, and CI fails if the two windows differ.

Grid sizes
~~~~~~~~~~

The solved currents set the grid as follows. Each rail's five taps carry 13 to
17 mA at peak, 21.5 mA at most at 1.25 times peak.

- Taps. A tap of 24 by 10 um covers both TopMetal1 straps of its pair and joins
  its own strap through 25 TopVia2 cuts. At 21.5 mA the cuts take 14% of their
  limit, and 2.3 um of TopMetal2 would carry the current, so the taps are set
  by drop and by the strap pair, not by EM.
- TopMetal1. Straps of 10 um in VDD/VSS pairs, 12 um apart centre to centre
  and one pair every 86.6 um (W/30), so that a pair lies under every tap. The
  strap leaving a tap carries 24% of its limit. At 4 um the straps took the tap
  current down to the first TopMetal2 strap with most of the drop.
- TopMetal2. Straps of 10 um in VSS/VDD pairs at a pitch of 77.08 um, with a
  pair 4 um from each core edge, so that every tap has a strap of its rail
  within 31 um. The straps of a pair stand 5 um apart, the kit's space beside
  a TopMetal2 line wider than 5 um over a run of more than 50 um (rule
  TM2.bR).
  A crossing with TopMetal1 has 25 TopVia2 cuts.
- Metal5. Straps of 2 um every 20 um over the SRAMs only, joined to their
  Metal4 pins and to TopMetal1 through 11 TopVia1 cuts. The worst strap carries
  27% of its limit. The standard cells need no Metal5 straps, because their
  rails stay within half of the limit, and Metal5 tracks serve the trunk and
  the bank channel.
- Rail stacks. Metal1 rails rise to TopMetal1 at every crossing through stacks
  of ten cuts a layer. The worst stack carries 7% of its limit. The stacks'
  Metal2 to Metal5 pads span the strap's width.

At peak the worst static drop is 5.36 mV (0.45%) on VDD and 5.73 mV (0.48%) on
VSS, both at the west edge at mid-height, which lies furthest from the taps.
The worst EM is 48% of the derated limit, on a VSS Metal1 rail where a cell's
supply pin joins it. The figures are from the run recorded in Runs, Grid at the
peak window. With clock gating, release 1.1 draws 81.2 mW at peak on the same
grid. Its drop is 4.91 mV (0.41%) on VDD and 5.23 mV (0.44%) on VSS, its worst
EM 38.9% on a VSS Metal1 rail, and its taps carry 14.8 to 19.4 mA at 1.25
times peak, by the release record. Release 2.0 draws 94.3 mW at peak in the 133 MHz
grade on the same grid. Its drop is 6.03 mV (0.50%) on VDD and 6.22 mV
(0.52%) on VSS, its worst EM 51.6% on a VDD Metal1 rail, and its taps carry
17.4 to 22.4 mA at 1.25 times that peak, by its release record.

- Clock trunk. At twice the minimum width a Metal4 or Metal5 trunk is 0.40 um
  wide, with a derated limit of 0.48 mA. It drives about 2.3 mm of its own wire
  and the first branch buffers, about 0.6 pF, so its mean current is about
  2 x 0.6 pF x 1.2 V x 115.2 MHz = 0.17 mA, and 0.19 mA at 133.3 MHz. The
  trunk check on the routed database holds every trunk piece on Metal4 and Metal5 to twice the minimum
  width and every piece, at its own width, to this current. Where the trunk
  drops to a pin, the router narrows the wire to the pin's width for at most
  1.5 um. The check lists those pieces as pin access and does not count them
  as trunk.

One-lane derivative
-------------------

``batken_tpr_1l`` is a derivative for the lower-cost scanner line, which needs
half the ray rate. It has one lane (``LANES = 1``), four two-port 512x32
sample banks in place of the eight 512x16 banks, and an outline of its own.
Its ports, clocks, modes, port budgets, registers, table map and ray function
are those of the two-lane block. For the same tiles and tables it sends the
same beats as the two-lane RTL built with ``LANES = 1`` (section Ray order).
It is a hardened level of its own, signed off at 115.2 MHz only, and has the
function of revision 2.

The derivative is built from modules of its own in ``rtl_1l/`` and from the
modules that it shares with the two-lane block in ``rtl/``. Its own are the
top, the wide bank wrapper, the bank reader, the lane with its sequencer,
geometry unit and interpolation lane, the BIST controller, the table
wrappers, the stream input and the tile writer. It shares the package, the
synchronizers, the clock gate, the FIFO, the coefficient reader, the output
packer, the AHB slave, the bridge, the register file and the TAP. Its layout
is a new one of the whole flow in the place of its first release (section
Revision 3).

.. table:: What differs from the two-lane block

   ============  ===================================  ==============================================================
   Unit          ``batken_tpr``                       ``batken_tpr_1l``
   ============  ===================================  ==============================================================
   Sample banks  ``tpr_bank`` (8), 512x16             ``tpr_bank_512x32`` (4), 512x32, ``u_bank_0`` to ``u_bank_3``
   Bank access   ``tpr_crossbar``, arbiter, routing   ``tpr_bank_reader`` (``u_bank_reader``), grant, port B select, half select
   Lanes         Two                                  One, ``u_lane_0``
   Memory BIST   11 macros                            7 macros (``BANKS = 4``, ``BANK_WIDTH = 32``)
   TAP           IDCODE 0x1B7E_0001                   IDCODE 0x1B7E_1001 (part number 0xB7E1), 7 fail bits
   ``CONFIG``    0x0000_0002                          0x0000_0011 (``BANK_ORG = 1``)
   ============  ===================================  ==============================================================

The values are those of the first revision. The fields of ``CONFIG``, IDCODE
and ``MBIST_STATUS``, and the values of revision 2, are given in the
Batken-TPR interface.

Why four banks
~~~~~~~~~~~~~~

One lane reads four samples a ray, rows ``r`` and ``r + 1`` of both views, and
the writer writes four samples a beat. Eight 16-bit banks would be idle half
of the time. Four RM_IHPSG13_2P_512x32_c2_bm_bist macros (685.49 x 219.77 um)
take 0.603 mm2 against 0.708 mm2 for eight 512x16 banks, and they remove four
macros with their halos, BIST wiring and supply pins. The price is power,
since a 32-bit word is read where 16 bits would do, about 2 to 6 mW in the
peak window. A 1024x16 or 1024x64 macro reads in 7.2 to 7.4 ns at the slow
corner and is not used.

The channel tables stay as they are. The lane reads the even and the odd table
in turn, so the table map and the programming model do not change.

Bank map
~~~~~~~~

Bank ``(k, v)``, with ``k`` 0 or 1 and view ``v``, has index ``2v + k``. It
holds rows ``4j + 2k`` and ``4j + 2k + 1`` of view ``v`` as one 32-bit word,
the lower row in bits [15:0], at address ``{slot[1:0], j[1:0],
channel[4:0]}``. Four slots of 128 words fill the 512 words, as before.

.. table:: Banks of the derivative

   =====  ============  ========  ====================  ====================
   Index  Instance      Bank      Bits [15:0]           Bits [31:16]
   =====  ============  ========  ====================  ====================
   0      ``u_bank_0``  (0, 0)    row ``4j``, view 0    row ``4j+1``, view 0
   1      ``u_bank_1``  (1, 0)    row ``4j+2``, view 0  row ``4j+3``, view 0
   2      ``u_bank_2``  (0, 1)    row ``4j``, view 1    row ``4j+1``, view 1
   3      ``u_bank_3``  (1, 1)    row ``4j+2``, view 1  row ``4j+3``, view 1
   =====  ============  ========  ====================  ====================

Beat ``b`` carries rows ``4j`` to ``4j + 3`` of view ``b[7]``, with ``j =
b[1:0]``. It writes both banks of that view at the same address ``{slot,
b[1:0], b[6:2]}``, and bank ``(k, v)`` receives ``fm_tdata[32k+31:32k]``. The
writer therefore never waits for a bank.

A ray at row ``r`` (0 to 14) reads the same banks at the same addresses in both
views, with ``j = r[3:2]``. For an even row, rows ``r`` and ``r + 1`` are the
two halves of one word of bank ``(r[1], v)``. For an odd row, row ``r`` is the
upper half of bank ``(r[1], v)`` at ``j``, and row ``r + 1`` the lower half of
bank ``(!r[1], v)``, at ``j + 1`` when ``r[1]`` is 1 and at ``j`` otherwise.
Since ``r`` is at most 14, ``j + 1`` never leaves the slot. A bank that holds
no needed row is not read, and its ``B_MEN`` and ``B_REN`` stay low.

.. table:: Reads of a ray (both views alike)

   ===========  =============  =============  ===================  ============================
   ``r mod 4``  Bank ``k=0``   Bank ``k=1``   Row ``r``            Row ``r + 1``
   ===========  =============  =============  ===================  ============================
   0            at ``j``       not read       bank 0, [15:0]       bank 0, [31:16]
   1            at ``j``       at ``j``       bank 0, [31:16]      bank 1, [15:0]
   2            not read       at ``j``       bank 1, [15:0]       bank 1, [31:16]
   3            at ``j + 1``   at ``j``       bank 1, [31:16]      bank 0, [15:0]
   ===========  =============  =============  ===================  ============================

An even row reads two words and an odd row four, so a ray reads three on
average when rows are evenly spread.

Bank reader
~~~~~~~~~~~

With one lane there is no collision and no arbiter. The bank reader grants the
head of the ray queue in every cycle in which the queue holds a ray and the
result FIFO has a free entry, counted with the rays in flight. It drives
``B_MEN`` and ``B_ADDR`` of the four banks from the registered head and the
grant, and banks ``(k, 0)`` and ``(k, 1)`` get the same enable and address.

The read data of each bank is registered at its pins in the wrapper
(``b_dout_q``), with no logic before the flop. The half select follows that
register. It picks the 16-bit halves of each view by ``r[1:0]``, which is
carried along with the read, and loads them into the bank reader's sample
register. The samples reach the interpolation lane three cycles after the
grant cycle (macro read, ``b_dout_q`` and the sample register), as they do
through the crossbar. The rest of the lane is unchanged, so the ray queue
(9 entries) and the result FIFO (11) keep their sizes. The second ray of a
beat, granted in cycle ``t``, leaves in the beat that the sink takes in cycle
``t + 11`` while the sink is ready.

The packer holds the first ray of each pair in a register until the second
arrives, so a beat leaves at most every second cycle. The writer's slot rule
and the slot handshake are unchanged. The writer writes only a free slot and
the lane reads only a full one, which it frees once the last ray of the tile
has been granted, so the two ports of a bank never meet on one address.

Throughput
~~~~~~~~~~

The lane issues one ray a cycle whenever it has a ray and a credit. A tile of
``P`` planes gives ``32 * P`` rays against 256 cycles to write it, so the lane
is the bottleneck above 8 planes, and at 48 planes a tile takes about 1,536
cycles. The specification's target of at least 0.6 rays per lane per cycle on
the helical workload applies to the derivative as well.

BIST and test
~~~~~~~~~~~~~

The BIST controller runs March C- on port A of the four banks in parallel,
then on their port B, then on both channel tables and last on the coefficient
table. Every macro keeps its depth, so a completed run takes 16,006 core
cycles, as in the two-lane block. One fail bit is kept per macro, seven in
all. Scan has 8 balanced chains with the same split by clock, and clock gating
is used throughout. The rest of section Test applies unchanged.

Peak window
~~~~~~~~~~~

The derivative's peak window is the longest run of core cycles in which the
lane is granted and the tile writer takes a beat in every cycle, while a beat
leaves every second cycle. It must be at least 1,000 cycles long. The peak
case has 8 planes, so a tile of 256 beats gives 256 rays and is read as fast
as it is written. Its planes put every ray on an odd row, so that each ray
reads four bank words, the most a ray can draw. The two-lane peak case (16
planes, both lanes granted, a beat every cycle) cannot give a window with one
lane, so the testbench selects the case and the rule by the design under test.

The bench sees the window at the ports with the lags of section Peak window.
The writer takes a beat one cycle after the input port passed it, and a beat
taken in cycle ``t + 11`` holds the rays granted in cycles ``t - 1`` and ``t``.
The bench prints ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns`` and the share of
rays on odd rows. The peak probe finds the window from the grant of
``u_bank_reader`` and the writer's pop. Power is averaged over the window, and
IR drop and EM are judged at 1.25 times that power.

Floorplan and area
~~~~~~~~~~~~~~~~~~

Data still flows west to east. The four banks stand in two rows of two from
the west edge, view 0 above at R0 with pins south and view 1 below at MX with
pins north. The channel between them carries the bank registers under the
pins, the tile writer at its west end and the half select at its east end. The
lane sits east of the banks, between the even table (north band, R0, pins
south) and the odd table (south band, MX, pins north), with the packer at the
east edge. The coefficient table is in the north band, and the AHB slave,
bridge, registers, TAP and BIST controller are in the south band next to their
pins. The margin, halos and spacing are those of the two-lane block.

.. table:: Fit of the derivative's floorplan

   ================================  ============================================================  ========
   Dimension                         Sum                                                           Result
   ================================  ============================================================  ========
   Width with banks clear of tables  15 + 20 + 685.49 + 40 + 685.49 + 40 + 784.48 + 20 + 15 um     2,305 um
   Core height of the macro stack    20 + 191.34 + 40 + 219.77 + 220 + 219.77 + 40 + 191.34 + 20   1,162 um
   Same with a 160 um channel        1,162 - 60 um                                                 1,102 um
   Core area at 52%                  (0.603 + 0.300 + 0.050 + 0.42 of placed cells) / 0.52 mm2     2.64 mm2
   ================================  ============================================================  ========

The outline is fixed at RTL freeze from the placed area of the first full
pass at 52% utilization. With the planned 0.42 mm2 of placed cells, a 2:1
outline is about 2,340 by 1,170 um. Its core of about 1,140 um in height holds
the stack with a channel of about 200 um. The outline must hold both figures.
Where the area at 52% cannot, the bank channel is narrowed first, since four
banks need far fewer registers under their pins than eight. The arrangement
changes next, and the utilization does not.

Budgets
~~~~~~~

These figures are estimates. The macro figures come from the kit's Liberty
and the rest is scaled from the two-lane block's sign-off.

.. table:: Timing budget of the derivative

   ===================================  ===================================================  ============
   Path                                 Budget at 8.68 ns                                    Available
   ===================================  ===================================================  ============
   Bank read data to ``b_dout_q``       8.68 - 0.26 - 1.05 x 6.8 - setup of about 0.2        about 1.1 ns
   Same, with the early macro clock     plus 0.5                                             about 1.6 ns
   ``b_dout_q`` to the sample register  one 2:1 multiplexer in a whole cycle
   Ray queue head to bank ``B_ADDR``    8.68 - 0.5 - 0.26 plus the negative address setup    about 8 ns
   ===================================  ===================================================  ============

The 512x32 bank reads in 6.56 to 6.86 ns at the slow corner, about 0.2 ns
later than the 512x16 bank at every table point. For comparison, the two-lane
block's worst macro read-data capture keeps +1.74 ns. The other paths are
those of the two-lane block.

The two-lane block synthesizes 5,521 registers, 1,921 to 1,977 of them in each
lane, and places 33,054 cells. One lane gives about 22,000 placed cells, and
the specification's ceiling is 44,000.

.. table:: Peak power at the typical corner (estimate)

   ================================  ====================================================  =============
   Part                              Basis                                                 Power
   ================================  ====================================================  =============
   Banks                             4 reads at 36.0 pJ and 2 writes at 42.3 pJ a cycle    26.3 mW
   Channel tables                    one read a cycle, 8.0 mW a table in the two-lane      about 8 mW
                                     block's peak window
   Registers, clock and logic        about 64% of the two-lane block's registers           about 26 mW
   Total                                                                                   about 61 mW
   ================================  ====================================================  =============

The specification's goal is 64 mW in the peak window. With three bank words
read a ray, the average over rows, the banks would draw 22.2 mW. A 512x16
bank takes 19.6 pJ a read and 23.5 pJ a write, which is where the cost of the
wider banks in section Why four banks comes from.

IR drop, EM and the clock trunk are judged as for the two-lane block, at 1.25
times the derivative's own peak, on a grid built the same way with each tap
sized from its own solved current. The derivative ships filled by the same
stage with the same keep-outs and must pass the kit's density rules.

Revision 2
----------

Revision 2 adds a flag for beats held at the east port and a revision field
at both levels. The derivative ships at revision 2, and revision 3 of the
two-lane block keeps its function.

What changes
~~~~~~~~~~~~

- ``STATUS[4]`` ``OUT_WAIT``, a sticky flag, is set when a beat offered on
  the east port (``bp_tvalid`` at 1) is held by ``bp_tready`` at 0, and is
  cleared by writing 1 to it or by a core reset. ``STATUS`` still resets to
  0x0000_0001.
- The IDCODE version, bits [31:28], goes from 1 to 2 at both levels.
- ``CONFIG[11:8]`` ``REVISION`` reads 2. On the first revision these bits
  read 0.

Nothing else changes. The other registers, the ports, the timing of both
streams, the BIST results, the pins and the outline are those of the first
revision. The Batken-TPR interface gives the fields, the values of each level
and revision, the cycle timing of ``OUT_WAIT`` and its outcome when a set and
a clear meet.

``OUT_WAIT`` tells software that a beat waited at the east port at least once
since the bit was cleared. It is not a measure of rate. One held beat in a
whole run sets it, and so can a held beat of the derivative that still leaves
within its every-other-cycle slot.

A tester tells the two revisions apart by the IDCODE. A driver on the AHB
port cannot reach the TAP, and a revision-2 part that saw no backpressure
reads ``OUT_WAIT`` at 0 just as a first-revision part does, so the driver
reads ``CONFIG.REVISION`` instead.

The wait register
~~~~~~~~~~~~~~~~~

The output packer registers the wait condition first, beside the output
register (``u_output_packer.out_wait``). The sticky bit in the register file
(``u_regs.out_wait_seen``) is set from that register, so ``OUT_WAIT`` rises
one core cycle later than a set straight from the port would make it.

We register the condition at the port because of the load on ``bp_tready``,
which drives the output register's load enable directly and has 3.34 ns left
inside the block at 7.5 ns. Set straight from the port, the sticky bit in the
register file, which sits in the south band, would add a long wire to that
net, while the wait register adds one short branch beside the pins.

How it is made
~~~~~~~~~~~~~~

Release 3.1 made revision 2 as a metal-only patch on the released, filled
layouts of both levels, from their spare fields. The parts now ship as new
layouts of the whole flow, built from RTL that contains the change (the
derivative's own modules and the shared output packer, register file and
TAP), and they take no spares. The patch's scripts stay in the tree and build
release 3.1's layouts at commit ``f869b0c`` (release 4.0), where ``make
revision`` and ``make gds-compare`` were run. The run record "Release 3.1",
under Runs, holds its figures.

Budgets
~~~~~~~

``bp_tready`` is held at 1 in both peak windows, so the wait register loads 0
in every cycle and the sticky bit does not change. Revision 2 then adds
mostly the clock power of its two flops, about 6 uW each, and two flops to
the core scan chains.

Revision 3
----------

Revision 3 is a new layout of ``batken_tpr`` from its whole flow, made to
bring the block's peak power under the specification's goals (82.0 mW at
8.68 ns and 94.9 mW at 7.5 ns), which release 3.1 missed once each macro was
charged for its counted accesses. It drops into the place of the earlier
releases. The outline, ports, pin shapes and places, pin order, supply taps,
the TopMetal1 and TopMetal2 grid and the macro places are those of release
3.0, while the cells and Metal1 to Metal5 are new; from release 4.2 the
TopMetal2 pairs stand at a pitch of 77.08 um with their straps 5 um apart
(section Release 4.2). The function at the ports
and in the registers is that of revision 2, ``OUT_WAIT`` included. Only the
identification changes. The IDCODE version reads 3 (0x3B7E_0001) and
``CONFIG.REVISION`` reads 3 (``CONFIG`` 0x0000_0302). The derivative stays at
revision 2, and its new layout drops into the place of its release 3.0 layout
in the same way.

The power is recovered inside the block, where no port can see it:

- Macro pins at rest. Outside a BIST run the BIST write enable of all 19
  BIST ports of the 11 macros stays at 0, and so does the functional
  ``A_WEN`` of the tables between their accesses. The tile writer has a set
  of port A address and data registers for each view, so the pins of the
  four banks not being written hold their values.
- Registers that load only when needed. The table write data loads only
  with a write. Each entry of the intake skid buffer and the tile writer's
  tile tags load through an instance of ``tpr_clock_gate`` of their own,
  because synthesis leaves an enable as late as the writer's pop ungated.
  The intake skid buffer therefore no longer keeps its enable multiplexer
  (section Clocks and crossings), and the RTL has seven clock gates of its
  own.
- Tag queues. The fields that ride beside a ray through a lane's fixed
  stages are no longer shifted from register to register in every cycle.
  Each group is written once into a small queue (``tpr_tag_queue``) with as
  many entries as the stages it spans, and read where it leaves. The
  sequencer's ray tokens keep only the table and set select in flops,
  because the set select starts the geometry's longest paths.
- Clock tree. A gate that synthesis inferred for at most 8 flops drives
  them directly, or through one buffer sized by the net's load, in place of
  the tree builder's pair of inverters. The clock trees are built of
  inverters of drive 8 at most, aimed at 150 ps of slew at the registers,
  and no clock net drives more than 8 loads, the kit's fanout limit. The
  macro clock lead and the trunk are planned as before. The derivative's
  tree is built by the same rules, and it also bounds the span of each leaf
  cluster to 80 um, because the lane's 1,100 flops spread wider than in the
  block.

Tag queues
~~~~~~~~~~

A queue of depth N has N entries and a pointer that steps on every edge of
the lane's gated clock and wraps after N edges. In each cycle the entry
under the pointer is read, and the same entry takes the new tag at the next
edge. A tag therefore leaves exactly N edges after it was written, as from a
shift register of N stages, and a closed lane gate stops the pointer with
the rest of the pipeline. The queues need no valid bit of their own, the
valid bits of the stages stay as they were, and the ray queue, the credits
and the grant are untouched. The stall and credit behaviour of a lane is
therefore that of revision 2. The pointer is reset and the entries are not.

Each entry loads once in N cycles, through clock gates that synthesis
infers from its write enable. The fraction and the weight leave their queues
one stage before their multiplies and are registered there, so that the
multiplies start from flops and not from a queue's read multiplexer.

.. table:: Tag queues of a lane

   ==============================  ==========================================  =====  =====  ==========================  ================================
   Instance                        Holds                                       Bits   Depth  Written                     Read
   ==============================  ==========================================  =====  =====  ==========================  ================================
   ``u_ray_tag_queue``             plane, channel, slot, tile, first, last     19     7      at issue                    as the row enters the ray queue
   ``u_geometry.u_tag_queue``      weight (fourth field of the channel word)   16     3      into stage 1                with the row, after stage 3
   ``u_interp.u_fraction_queue``   row fraction                                10     3      at the grant                into stage 1, with the samples
   ``u_interp.u_weight_queue``     view weight                                 16     6      at the grant                into stage 4
   ``u_interp.u_tag_queue``        tile, channel, clip, plane, first, last     18     8      at the grant                into the ray word (stage 6)
   ==============================  ==========================================  =====  =====  ==========================  ================================

The depth of the ray tag queue is one cycle of request, three of table read
and three of geometry, and the interpolation lane's queues count from the
grant, three cycles before the samples arrive. A lane holds 451 entry bits
and 13 pointer flops in its queues, and 79 of the entry bits load in a
cycle.

Change list
-----------

Release 1.1
  Clock gating throughout, a finding of the release 1.0 review (R6). The
  macros' request registers (write flag, address, data) load only with a
  request, and their read data registers only in the cycle after a
  functional or BIST read (``tpr_bank``, ``tpr_sram_512x64``,
  ``tpr_sram_64x64``). Before, these 667 flops loaded every cycle and could
  not be gated. The ports and the order of events are unchanged.

Release 1.2
  ``STATUS.TLAST_ERR`` (bit 3), sticky and cleared by writing 1, as
  ``FRAME_ERR`` is. An early or late ``fm_tlast`` sets it in the same cycle as
  ``FRAME_ERR``. Before, every framing error set ``FRAME_ERR`` alone, and the
  host could not tell a tile of the wrong length from a view that starts early
  or runs over ``TILES``. ``FRAME_ERR`` keeps its meaning. The change is made
  on the layout of release 1.1 from its spare field, so only the metal and via
  masks are new. The ports, the other registers, the reset value of ``STATUS``
  and the timing of the streams are unchanged.

Release 2.0
  The 133 MHz grade: the core clock at 7.5 ns (133.3 MHz) at the slow corner,
  on one new layout that also serves the 115.2 MHz grade. The RTL, ports,
  registers, modes, outline, pin shapes and pin order are those of release
  1.2, so the block is a drop-in for it. The constraints take the core period
  and the crossing and reset bounds derived from it as a parameter, and the
  grade has its own power goal of 94.9 mW in the peak window, the energy a
  cycle of the 82 mW goal at 8.68 ns. No RTL change was needed to close it.

Release 2.1
  The block ships filled. Its GDS carries Activ and metal fill and the kit's
  no-fill markers over the outline, and passes the kit's density rules over
  the die and in every 800 um window. The routed database, the RTL, ports,
  registers, modes, outline, pin shapes and pin order are release 2.0's,
  unchanged. The hand-off's parasitics and timing models are those of the
  filled layout, whose timing and peak power meet the goals of both grades.

One-lane derivative (after release 2.1)
  A second hardened level, ``batken_tpr_1l``, for the lower-cost scanner
  line, which needs half the ray rate (section One-lane derivative). It has
  one lane and four 512x32 sample banks behind the new wrapper
  ``tpr_bank_512x32``, read by the new ``tpr_bank_reader`` in place of the
  crossbar. ``tpr_mbist`` takes the bank count and width as parameters
  (``BANKS``, ``BANK_WIDTH``), ``tpr_tap`` the number of fail bits and the
  IDCODE (``FAIL_BITS``, ``IDCODE``), and ``tpr_regs`` the bank organization
  (``BANK_ORG``), which ``CONFIG[7:4]`` reports. Their defaults are the
  two-lane block's values, so the two-lane block's netlist and layout stay
  those of release 2.1, and its ``CONFIG`` still reads 0x0000_0002. The
  derivative has its own IDCODE part number, a 10-bit ``MBIST_STATUS`` and its
  own peak case and window rule. Its review findings (P1 to P5) are in the
  Batken-TPR design review.

Revision 2 (after release 3.0)
  ``STATUS.OUT_WAIT`` (bit 4), sticky and cleared by writing 1, set when a beat
  offered on the east port is held by ``bp_tready``. ``CONFIG.REVISION``
  (bits 11:8) reads 2, and the IDCODE version goes from 1 to 2. Release 3.1
  made the change at both levels on the released, filled layouts from their
  spare fields, so only the Metal1 to Metal5 and Via1 to Via4 masks and their
  fill were new.
  The ports, the other registers, the reset value of ``STATUS``, the timing of
  the streams, the BIST results, the pins and the outline are unchanged. Its
  review findings (R1 to R4) are in the Batken-TPR design review.

Revision 3 (release 4.0)
  A new layout of ``batken_tpr`` from its whole flow, with the function of
  revision 2, to lower its peak power (section Revision 3). The IDCODE version
  goes to 3 and ``CONFIG.REVISION`` reads 3. The macro pins rest between
  accesses, the table write data, the intake skid buffer and the tile tags load
  only when needed, the lanes' tags are written once into small queues
  instead of shift registers, and the small inferred clock gates drive their
  flops without the tree builder's pairs of inverters. The outline, ports,
  pins, pin order, supply taps, top-metal grid and macro places are those of
  release 3.1. The ports, the registers, the timing of the streams and the
  BIST results are unchanged. The derivative stays at revision 2. The review
  findings (W1 to W4) are in the Batken-TPR design review.

Release 4.2
  Each pair of TopMetal2 straps stands 5 um apart, at both levels, where it
  stood 4 um apart before: the kit's recommended rule TM2.bR asks for 5 um
  beside a TopMetal2 line wider than 5 um over a run of more than 50 um, and
  the 10 um straps of a pair run side by side across the core. The pairs
  keep 4 um from the core's edges, so their pitch is 77.08 um on the block
  (77.14 before) and 68.58 um on the derivative (68.64 before). The south
  pair's VSS strap stays in place, and no strap moves by more than 1 um.
  The TopMetal1 straps, the supply taps, the outline, the pins and the pin
  order are as before, and the TopVia2 arrays move with the straps. Both
  levels are laid out again from their whole flows, with the RTL, function
  and identification of release 4.1.

Release 4.3
  The fabric clock ``hclk`` and the test clock ``tck`` each enter through a
  root buffer beside the pin, at both levels (section Floorplan). Before, the
  ``tck`` pin drove tree inverters across a net of 173 fF on the block and 245
  fF on the derivative, and the ``hclk`` pin a net of 99 and 96 fF, whose
  resistance the timing models' lumped pin capacitance hides; the models then
  read the hold of the ``tck`` inputs up to 14 ps better than sign-off, over
  the 5 ps that the hand-off allows. Each clock pin now drives about 11 fF.
  Both levels are laid out again from the clock tree stage on, in the released
  place, with the RTL, function, identification, floorplan, grid and placement
  stage of release 4.2.
