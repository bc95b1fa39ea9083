Batken-TPR integration notes
============================

Batken-TPR is a hard block of 2,598 by 1,299 um, placed unrotated (north up)
with its origin at the lower left corner. Its outline is fixed at RTL freeze. It
sits between the frame-memory controller on its west edge and the backprojector
on its east edge, with the AHB-Lite fabric and the test signals on its south
edge. The ports and registers are specified in the Batken-TPR interface. The
one-lane derivative ``batken_tpr_1l`` is a separate hard block with the same
ports, described in section One-lane derivative. ``batken_tpr`` ships at
revision 3 and the derivative at revision 2 (sections Revision 2 and
Revision 3). Each level is a new layout of its whole flow that drops into the
place of its earlier releases. The insertion delays of section Clocks are
those of the layout that ships. The other figures in the sections before
section Revision 3 were measured on the block's layout of releases 2.0 to
3.1, and those of the layouts that ship are given in sections One-lane
derivative and Revision 3.

Clocks
------

- ``core_clk`` runs at 115.2 MHz, or at 133.3 MHz in the 133 MHz grade, and
  is the frame-memory read clock. The
  memory controller and the backprojector must use the same clock, balanced at
  their registers against the block's. Port delays count from the mean clock
  arrival at the block's registers, and the block's insertion delay is in its
  Liberty views.
- ``hclk`` runs at 50 MHz, asynchronous to ``core_clk``.
- ``tck`` runs at up to 20 MHz, asynchronous to both.
- In scan shift all three clocks run at 20 MHz from their pins.
- The block generates and divides no clock. Every clock gate opens on
  ``scan_en`` alone, so with ``test_mode`` at 1 and ``scan_en`` at 0 the
  registers load as in functional operation.

Both grades are the same layout. A chip that runs the block at 133.3 MHz uses
the 133 MHz grade's timing models and constraints (``batken_tpr_133_*``), and
one at 115.2 MHz those of the specification's grade (``batken_tpr_*``).

The insertion delay from each clock pin to the registers is given below, as
the sign-off reports the mean clock arrival at the registers in mode
``func`` in the record run of release 4.3. It is the same at both grades, and
the Liberty views carry it. The derivative's is in section One-lane
derivative.

.. table:: Insertion delay (ns)

   =============  ======  =======  ======
   Clock pin      Slow    Typical  Fast
   =============  ======  =======  ======
   ``core_clk``   2.018   1.296    0.878
   ``hclk``       0.698   0.440    0.299
   ``tck``        0.546   0.346    0.233
   =============  ======  =======  ======

Resets
------

- ``hresetn`` is applied directly to the fabric side. It may be asserted at any
  time, but it must be released synchronously to ``hclk``, on the same edge as
  the AHB master's HRESETn, as AMBA requires. The release must arrive within the
  AHB input budget of 8.0 ns. A release out of step with the master can lose the
  master's first transfer.
- ``core_rst_n`` may be asserted and released at any time. It is synchronized
  inside and must stay low for at least 60 ns.
- ``trst_n`` may be asserted and released at any time. The TAP stays in
  Test-Logic-Reset for two ``tck`` edges after the release.
- With ``test_mode`` at 1 every reset comes straight from its pin, so the tester
  controls it.
- The three resets are independent. A reset of one domain leaves the others
  running, with the outcomes given in the Batken-TPR interface, section Resets
  at the ports.

Port timing and drive
---------------------

=========================  =================  ===========  ===========  ======================================================
Interface                  External share     Left inside  At 7.5 ns    Note
=========================  =================  ===========  ===========  ======================================================
``fm_*``                   5.6 ns in and out  2.8 ns       1.64 ns      Every pin goes straight to or from a flop
``bp_*``                   3.9 ns in and out  4.5 ns       3.34 ns      ``bp_tready`` drives the output register's load enable
``ahb_*``                  8.0 ns in and out  11.4 ns      11.4 ns      Timed against ``hclk``
``tms``, ``tdi``, ``tdo``  25 ns in and out   24.4 ns      24.4 ns      Half the shift period, in every mode
``scan_*``                 25 ns in and out   24.4 ns      24.4 ns      In ``scan_shift`` only
=========================  =================  ===========  ===========  ======================================================

The external shares are the same in both grades, so the 133 MHz grade leaves
less inside the block for the core clock's ports.

The views are timed with every input driven by ``sg13g2_buf_4`` and every
output loaded with 10 fF. A weaker driver or a heavier load must be timed again
with the Liberty views. Because ``bp_tready`` feeds logic inside the block, the
backprojector should drive it from a register. ``tdo`` changes on the rising
edge of ``tck``, and the chip's TAP must retime it.

Pins
----

The ``fm_*`` pins, ``core_clk`` and ``core_rst_n`` are on the west edge at the
height of the bank channel. The ``bp_*`` pins are on the east edge at mid-height.
The AHB-Lite, fabric clock and reset, scan and TAP pins are on the south edge,
west of the odd channel table. The pin order file in the hand-off gives the
order, layer and position of every pin. The chip floorplan should place the
memory controller against the west edge and the backprojector against the east
edge, because the stream budgets leave little room for wire outside the block.

Supply
------

Supply enters at five TopMetal2 taps per rail on the north and south edges.
Each tap is 24 by 10 um, centred at its ``x`` and reaching the edge.

.. table:: Taps and their current at 1.25 times peak power of the 133 MHz grade

   =======  =====  ==========  ===========
   Rail     Edge   ``x`` (um)  Current
   =======  =====  ==========  ===========
   ``VDD``  north  433         17.6 mA
   ``VDD``  north  1,299       22.0 mA
   ``VDD``  north  2,165       22.4 mA
   ``VDD``  south  866         17.4 mA
   ``VDD``  south  1,732       18.8 mA
   ``VSS``  north  866         18.9 mA
   ``VSS``  north  1,732       19.5 mA
   ``VSS``  south  433         17.7 mA
   ``VSS``  south  1,299       20.0 mA
   ``VSS``  south  2,165       22.1 mA
   =======  =====  ==========  ===========

- The chip grid must connect every tap. The block is signed off with all five
  taps of each rail connected as ideal sources.
- At peak the block draws 94.3 mW at 133.3 MHz, 78.6 mA a rail, and 81.6 mW
  at 115.2 MHz. At 1.25 times the higher peak each rail carries 98 mA. The
  chip's straps and vias to each tap must carry the current above within 60%
  of the LEF DC limits.
- The block's own static drop at 1.25 times peak is 7.8 mV on ``VSS`` and
  7.5 mV on ``VDD`` at 133.3 MHz (6.7 and 6.5 mV at 115.2 MHz), against its
  limit of 24 mV. The drop of the chip grid up
  to the taps adds to it, and the chip must keep the sum within its supply
  budget.
- The block uses Metal1 to Metal5 for signals, and Metal5 over the SRAMs,
  TopMetal1 and TopMetal2 for its grid. The abstract obstructs Metal1 to
  Metal5 over the whole outline, so chip signals must not route over the block.
  They may cross it on TopMetal1 and TopMetal2 only where the chip's grid
  leaves room between the block's straps.
- The block's TopMetal2 straps run east-west in VSS/VDD pairs of 10 um
  straps 5 um apart, at a pitch of 77.08 um (68.58 um on the derivative), so
  25 um of each pitch is the pair and 52.08 um (43.58 um) lies between pairs.
  Against releases up to 4.1, whose straps stood 4 um apart at a pitch of
  77.14 um (68.64 um), the south pair's VSS strap is in place and no strap
  lies more than 1 um from its earlier place; the TopMetal1 straps and the
  taps are unchanged. A chip wire on TopMetal2 that runs beside a strap for
  more than 50 um keeps 5 um from it (the kit's rule TM2.bR).
- The block ships filled, with no-fill markers over its outline (section
  Fill).

The figures come from the sign-off run recorded in the release record, under
Runs.

Test
----

- Scan has 8 chains, from ``scan_in[i]`` to ``scan_out[i]``. ``test_mode`` and
  ``scan_en`` must be 0 in functional use. In scan shift every clock runs at
  20 MHz from its pin, and ``scan_en`` opens every clock gate. The spare
  flops are on no chain. The table gives the chains of the block's first
  revision, and section Revision 3 gives those of the layout that ships.

  ==========  ============  =====
  Chain       Clock         Flops
  ==========  ============  =====
  1, 3 and 5  ``core_clk``  897 each
  0, 2 and 4  ``core_clk``  896 each
  6           ``hclk``      88
  7           ``tck``       54
  ==========  ============  =====

- Memory BIST is started and read through the TAP, whose instructions are
  IDCODE (0x1), MBIST_CTRL (0x8), MBIST_STATUS (0x9) and BYPASS (0xF), as
  the Batken-TPR interface gives them with the IDCODE of each part. A run
  takes 16,006 core cycles, 139 us at 115.2 MHz or 120 us at 133.3 MHz, and
  tests all 11 macros with March C-.
- The tables must be reloaded after a BIST run and after scan test.

Spare cells
-----------

The block contains a field of spare cells for metal-only changes, in clusters
over the standard-cell rows. Section Revision 3 gives their count in the
layout that ships. A cluster holds one cell of each type below, two
``sg13g2_tielo`` and one ``sg13g2_tiehi``. Every spare input is on a tie net of
its own cluster and no spare output is connected. The flop has its clock, data
and scan pins tied low and ``RESET_B`` tied high, so it is on no clock tree and
no scan chain. The spares are ordinary cells in the hand-off netlist, abstract
and GDS, and draw leakage only.

.. table:: Spare types

   =====  ====================  =================================
   Type   Cell                  Function
   =====  ====================  =================================
   inv    ``sg13g2_inv_2``      Inverter
   nand2  ``sg13g2_nand2_1``    2-input NAND
   nor2   ``sg13g2_nor2_1``     2-input NOR
   aoi    ``sg13g2_a21oi_1``    AND-OR-invert, 2-1
   mux    ``sg13g2_mux2_1``     2-input multiplexer
   buf    ``sg13g2_buf_2``      Buffer
   flop   ``sg13g2_sdfrbpq_1``  Scan flop with asynchronous reset
   =====  ====================  =================================

One cluster stands on each 260 um tile of the core, and one more on each
130 um tile that holds at least 4% of the registers of a lane, the crossbar or
the tile writer. The table below counts each spare with the unit whose named
register lies nearest. It comes from the spare check (``make check-spares``) on
the routed database of release 2.0.

.. table:: Spares by region

   ========================  ===  =====  ====  ===  ===  ===  ====  =====
   Region                    inv  nand2  nor2  aoi  mux  buf  flop  Total
   ========================  ===  =====  ====  ===  ===  ===  ====  =====
   Lane 0                    15   14     15    15   15   13   14    101
   Lane 1                    15   17     17    17   17   18   18    119
   Crossbar                  2    2      3     3    2    3    3     18
   Tile writer               6    5      5     4    4    3    3     30
   Rest of the block         15   15     13    14   15   16   15    103
   Total                     53   53     53    53   53   53   53    371
   ========================  ===  =====  ====  ===  ===  ===  ====  =====

None of the spares is in use in the layouts that ship. The flow places a
fresh field by the same rules in every new layout of either level, so the
counts by region differ from one layout to the next.

The spare check requires every point of the rows to lie within 320 um
(Manhattan) of a spare of each type. In the block's layout that ships every
point lies within 291 um. The placed cell count and utilization of the
release, with and without the field, are in the release record.

.. figure:: spares.png

   The spare field (yellow) and the clock gates (magenta) on the routed
   layout of release 2.0, with the registers of lane 0 (blue), lane 1
   (teal), the crossbar (red) and the tile writer (purple), and the macros in
   grey. The picture is generated by
   ``make picture-spares`` from the routed DEF.

Fill
----

The block ships filled. Its GDS passes every density rule of the kit's deck,
over the die and in every 800 um window, as delivered. The fill is plain boxes
on the kit's fill datatypes in the top cell ``batken_tpr``. Every filled layer
(Activ, Metal1 to Metal5, TopMetal1 and TopMetal2) carries the kit's no-fill
marker (datatype 23) over the whole outline. GatPoly is not filled and has no
marker.

- The chip's fill must leave the block's outline alone. Its fill tool must
  honour the no-fill markers, or exclude the block's instance.
- The chip's density check covers the block as it is. The block's own
  densities are in ``density_report.txt``.
- No metal fill lies within the 15 um core margin in front of a port, from
  5 um on either side of the pin, on any layer, so the chip's router reaches
  the pins as before. Activ fill lies there, since it blocks no metal.
- TopMetal fill keeps 3 um from the block's supply straps and taps and
  touches no supply net.
- The fill is floating. It carries no current, so the IR and EM figures
  stand as signed off.

The fill stage fills the new layout of each level, and the density rules run
on the GDS as delivered at both levels. The table gives the block's densities
at release 2.1, and section Revision 3 gives the emptiest windows of the
layout that ships.

.. table:: Density of the GDS as delivered (percent of the die, release 2.1)

   ==========  =====  ===============  ===============  =============
   Layer       Die    Emptiest window  Fullest window   Limits
   ==========  =====  ===============  ===============  =============
   Activ       39.7   35.9             43.5             35 to 55 (window 25 to 65)
   GatPoly     21.7   18.3             25.2             at least 15
   Metal1      39.4   37.2             40.4             35 to 60 (window 25 to 75)
   Metal2      38.5   26.7             47.0             35 to 60 (window 25 to 75)
   Metal3      40.0   28.9             48.0             35 to 60 (window 25 to 75)
   Metal4      39.1   31.0             42.7             35 to 60 (window 25 to 75)
   Metal5      41.2   34.4             41.0             35 to 60 (window 25 to 75)
   TopMetal1   32.0   30.6             33.2             25 to 70
   TopMetal2   32.0   31.3             33.6             25 to 70
   ==========  =====  ===============  ===============  =============

Hand-off
--------

``make handoff`` gathers the hand-off into ``build/handoff/`` from the routed
database that sign-off judged and the filled GDS. It builds only the timing
models, from the filled layout's extraction of each corner. It stops when an
input is
missing, when the DEF is not the one in the sign-off report, when a layout
stage was built from other sources than the tree's, when a view is older than
its sources, or when a report or view check fails.

==============================  ==========================================================
File                            Content
==============================  ==========================================================
``batken_tpr.gds``              Layout of the routed database, with the fill and the
                                no-fill markers
``batken_tpr.v``                Routed netlist with the scan chains stitched
``batken_tpr.lef``              Abstract with the signal pins, obstructions over the whole
                                outline from Metal1 to TopMetal2, and the ten supply taps
``batken_tpr_slow.lib``         Timing model at the slow corner (1.08 V, 125 C), at
                                8.68 ns
``batken_tpr_typ.lib``          Timing model at the typical corner (1.2 V, 25 C), at
                                8.68 ns
``batken_tpr_fast.lib``         Timing model at the fast corner (1.32 V, -40 C), at
                                8.68 ns
``batken_tpr_133_*.lib``        The same three models of the 133 MHz grade, at 7.5 ns
``batken_tpr_slow.spef``        Parasitics of the filled layout at the slow corner
                                (maximum RC)
``batken_tpr_typ.spef``         Parasitics of the filled layout at the typical corner
``batken_tpr_fast.spef``        Parasitics of the filled layout at the fast corner
                                (minimum RC)
``batken_tpr_*_unfilled.spef``  The sign-off's own parasitics of the three corners,
                                without the fill
``batken_tpr_func.sdc``         Constraints of the functional mode, at 8.68 ns
``batken_tpr_scan_shift.sdc``   Constraints of scan shift, with the crossing bounds at
                                8.68 ns
``batken_tpr_mbist.sdc``        Constraints of the memory BIST mode, at 8.68 ns
``batken_tpr_133_*.sdc``        The same three modes of the 133 MHz grade, at 7.5 ns
``pin_order.txt``               Edge, span and order of every signal pin, as the floorplan
                                reads it
``ir_report.txt``               Static drop of each rail, its worst points and the current
                                of each tap, at the peak workload and at 1.25 times it,
                                for each grade
``em_report.txt``               Supply EM of each layer at 1.25 times the 133 MHz grade's
                                peak against 60% of the LEF DC limits, with the current
                                and width of each tap
``clock_trunk_report.txt``      Width and current of the core clock trunk at 133.3 MHz
``views_check.txt``             Checks of the abstract, timing models and constraints
                                above
``density_report.txt``          Global and 800 um window density of each layer against
                                the kit's limits
``fill_timing_report.txt``      Slack of every mode and corner of both grades on the
                                filled layout, against the sign-off's
``fill_power_report.txt``       Peak power of each grade with the fill's switching power
``MANIFEST.tsv``                SHA-256 of every file, the commit, whether the tree was
                                clean, and the sign-off verdict of each grade
==============================  ==========================================================

- The GDS holds Activ and metal fill and the no-fill markers (section Fill).
- The GDS is written without date records, so its bytes repeat from one
  build to the next. ``MANIFEST.tsv`` gives its SHA-256, and a
  rebuild can be checked against the delivered file by that hash alone.
- The sign-off's extraction reads the routed database, which holds no fill.
  The SPEFs in the hand-off are the project's own extraction of the filled
  layout, with the sign-off's rules and corners, and the timing models are
  written from them. The fill timing and power reports compare both.
- The constraints have every port delay resolved against a register clock
  pin near the mean clock arrival, at the slow corner.
- The timing models are written without port drivers, so the level above
  applies its own. Each takes its setup arcs from the filled layout's SPEF
  and its hold arcs from the unfilled one (section Timing models).
- The filled layout's SPEFs count the capacitance that the fill adds to
  ground, the most it can add. A chip timer that reads them flat sees its
  setup bounded, but hold at the block's input paths can read up to about
  160 ps better than with the unfilled SPEFs (``scan_in[0]`` at the slow
  corner). For hold, read the unfilled SPEFs, or both.

Timing models
~~~~~~~~~~~~~

Each timing model carries the on-chip variation and clock uncertainty of the
functional constraints, so that a chip closing against it sees what sign-off
saw. Its setup arcs and late clock-to-output come from the filled layout's
parasitics, whose fill capacitance to ground bounds the floating fill from
above, and its hold arcs and early clock-to-output from the unfilled
layout's, which bound it from below. The model writer derates the setup and hold arcs itself but leaves the
clock-to-output arcs nominal and puts the uncertainty into no arc.
``flow/model_margins.py`` adds the rest in the same session, from the SDC that
the model was timed with, and records it in the library's ``comment``.

.. table:: What the arcs of each model contain

   ==========================  =============================  ===============================
   Arc                         Derate                         Clock uncertainty
   ==========================  =============================  ===============================
   Input setup                 Data late, clock early         Setup uncertainty added
   Input hold                  Data early, clock late         Hold uncertainty added
   Clock to output, late       Whole arc late (1.05)          Setup uncertainty added
   Clock to output, early      Whole arc early (0.95)         Hold uncertainty subtracted
   Pulse width, period         As the model writer gives      None
   Clock insertion delay       None (nominal)                 None
   ==========================  =============================  ===============================

- The chip must not derate the block's cell again or add the uncertainty of
  the same clocks at the block's pins. Doing so counts them twice, which is
  safe but pessimistic.
- The insertion delays stay nominal, because the chip's clock tree balances
  against them.
- The models give the total capacitance of each pin. Each clock pin drives
  only the root buffer beside it, on a net of 21 fF (``core_clk``) or 11 fF
  (``hclk``, ``tck``) at both levels, so a chip timer that drives a clock pin
  as a lumped load sees the load that sign-off saw on the extracted net.

``views_check.txt`` times every budgeted port of the functional mode through
each model as the level above would, with sign-off's drivers, loads, derates
and reference arrival, and compares the slack with sign-off's. The check fails
when a model reads better than sign-off by more than 5 ps at any port and
corner, for input setup, input hold, output setup or output hold. The 5 ps
cover table interpolation, the lumped load of a data port's driver and the
difference between the model writer's timer and sign-off's. A model without
the uncertainty reads at least 50 ps better and fails.

The least margin of the models against sign-off (sign-off slack less model
slack) is below, from ``make handoff`` in the record run of release 4.3. It
is the same for both grades' models. A negative margin is a model that reads
better.

.. table:: Least margin of the models against sign-off (ps)

   =======  =======================  =======================  =====================  =======================
   Corner   Input setup              Input hold               Output setup           Output hold
   =======  =======================  =======================  =====================  =======================
   Slow     -1.0 (``fm_tdata[24]``)  +0.5 (``fm_tdata[63]``)  +85.3 (``ahb_hresp``)  +53.8 (``tdo``)
   Typical  -1.0 (``fm_tdata[24]``)  +0.7 (``fm_tdata[63]``)  +53.0 (``ahb_hresp``)  +34.2 (``scan_out[7]``)
   Fast     -0.3 (``fm_tvalid``)     +0.4 (``fm_tdata[63]``)  +35.3 (``ahb_hresp``)  +23.0 (``scan_out[7]``)
   =======  =======================  =======================  =====================  =======================

The derivative's models read within the same bounds (least margins -1.1 ps
for input setup and +0.2 ps for input hold, at ``fm_tdata[28]`` and ``tdi``).

The output margins are positive mainly because sign-off credits the clock path
that the launching register shares with the reference register, which a
model cannot (28 ps at ``tdo`` at the slow corner on release 1.0's layout).
The release 1.0 models fail
this check at 1,382 port checks. With their missing uncertainty allowed for,
their clock-to-output arcs still read up to 34 ps better than sign-off at the
slow corner.

What the block does not check
-----------------------------

- The AXI4-Stream rules of the frame-memory controller (``fm_tvalid`` held until
  ready, payload stable) and the sample values.
- The AHB-Lite rules of the master beyond the ERROR cases of the interface.
- That ``hresetn`` is released synchronously and that ``core_rst_n`` is low for
  at least 60 ns.
- The table contents. A plane numbering that does not pair compatible planes
  makes the block slower, but the results stay correct.
- That ``PLANES`` is changed only while ``IDLE`` is 1.
- That the tables were reloaded after BIST or scan test.
- A view with fewer tiles than ``TILES`` before the next ``fm_tuser``. It is
  accepted without error.
- The backprojector's handling of a tile cut short by a core reset. The next
  beat after the reset carries ``bp_tuser``, where it can realign.

One-lane derivative
-------------------

``batken_tpr_1l`` has one lane, half the ray rate of ``batken_tpr``, and four
512x32 sample banks in place of eight 512x16 banks. It is a hard block of its
own, placed unrotated with its origin at the lower left corner. Its outline,
2,325 by 1,162.5 um, was fixed at RTL freeze from the first full pass.
Everything above applies to it except what this section gives.

The derivative has the function of revision 2 and ships as a new layout of
its whole flow. As for the block (section Revision 3), the outline, ports,
pin shapes, pin order, supply taps and TopMetal1 straps are those of its
release 3.0 layout, while its TopMetal2 pairs (section Supply), the cells,
Metal1 to Metal5 and the fill are new. Every hand-off view is a new file of
this layout, and the chip must not combine them with the views of release 3.0
or 3.1.

- Ports and pins. The ports, their budgets, drivers and loads are the two-lane
  block's. Every interface is on the same edge: ``fm_*``, ``core_clk`` and
  ``core_rst_n`` on the west edge at the height of the bank channel, ``bp_*``
  on the east edge at mid-height, and the AHB-Lite, fabric clock and reset,
  scan and TAP pins on the south edge, west of the odd channel table. The pin
  order file in its hand-off gives the order, layer and position of every
  pin.
- Clocks and constraints. The derivative has one grade, with ``core_clk`` at
  115.2 MHz. It reads the same constraint files as the two-lane block, with the
  core period at 8.68 ns only, and its hand-off has no 133 MHz models or
  constraints. Its insertion delays come from its own sign-off: ``core_clk``
  1.630, 1.050 and 0.713 ns, ``hclk`` 0.988, 0.599 and 0.392 ns, and ``tck``
  0.501, 0.331 and 0.241 ns at the slow, typical and fast corners, as the
  mean clock arrival at the registers in mode ``func`` in the record run of
  release 4.3.
- Supply. Each rail enters at five TopMetal2 taps on the north and south edges
  at sixths of the derivative's own width ``W``. ``VDD`` is at ``W/6``,
  ``W/2`` and ``5W/6`` on the north edge and at ``W/3`` and ``2W/3`` on the
  south edge, and ``VSS`` has the edges swapped (``W`` is 2,325 um). The taps
  and the straps that leave them keep the two-lane block's sizes, 24 um taps
  and 10 um straps. At 1.25 times the derivative's own peak the busiest tap
  carries 13.4 mA, which loads its 25 TopVia2 cuts to 8.9% of
  the derated limit, so the sizes are set by the straps of the pair that each
  tap must cover, not by current. The figures in section Supply are not its
  figures.
- Identification. On the first revision the IDCODE reads 0x1B7E_1001 and
  ``CONFIG`` 0x0000_0011, where the two-lane block reads 0x1B7E_0001 and
  0x0000_0002. Test programs and software tell the two blocks apart by
  either. The values of revision 2 are in the Batken-TPR interface, section
  Identification.
- Test. Scan has 8 balanced chains, six on ``core_clk``, one on ``hclk`` and
  one on ``tck``. BIST runs through the same TAP instructions, tests the
  seven macros in 16,006 core cycles (139 us at 115.2 MHz), and reports a
  10-bit ``MBIST_STATUS``. The tables must be reloaded after a BIST run and
  after scan test.
- Fill. The derivative ships filled by the same stage with the same
  keep-outs, and every filled layer carries the kit's no-fill marker over its
  whole outline, as described in section Fill. The chip's fill must honour the
  markers or exclude the instance.
- Hand-off. ``make LEVEL=1l handoff`` gathers the same files, named after
  ``batken_tpr_1l``, with the timing models and constraints of the one grade.

Revision 2
----------

Revision 2 adds ``STATUS.OUT_WAIT``, which records that a beat waited at the
east port, and ``CONFIG.REVISION``, and raises the IDCODE version to 2
(Batken-TPR specification, section Revision 2). The derivative ships at
revision 2, and revision 3 of the block keeps its function. For the chip it
is a drop-in for the first revision. The outline, pins, pin order, supply
taps, port budgets and stream timing are unchanged.

Release 3.1 made revision 2 as a metal-only patch on the released, filled
layouts of both levels. The parts now ship as new layouts of the whole flow,
built from RTL that contains the change. The Batken-TPR specification,
section Revision 2, says where the patch's scripts and its record stand.

Telling the revisions apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A test program reads the IDCODE through the TAP. Its version, bits
  [31:28], reads 2 on revision 2 and 1 on the first revision.
- A driver reads ``CONFIG`` over AHB-Lite. ``REVISION``, bits [11:8], reads 2
  on revision 2 and 0 on the first revision.
- A driver checks ``REVISION`` before it relies on ``OUT_WAIT``. On the first
  revision ``STATUS[4]`` reads 0, as it does on a revision-2 part that saw no
  backpressure.

The values of both levels at both revisions are in the Batken-TPR interface,
section Identification.

Spares taken
~~~~~~~~~~~~

The layouts that ship take no spare cells, because the flow places revision
2's registers and gates with the rest of the logic and every spare field is
left unused.

Revision 3
----------

Revision 3 is a new layout of ``batken_tpr`` from its whole flow. It has the
function of revision 2 and a lower peak power (Batken-TPR specification,
section Revision 3). For the chip it drops into the place of the earlier
releases at both grades. The derivative stays at revision 2, in a new layout
of its own (section One-lane derivative).

What stays as in release 3.0, which releases 3.1 and 4.0 kept:

- the outline of 2,598 by 1,299 um, the ports, pin shapes and places, and
  the pin order,
- the five TopMetal2 taps of each rail and the TopMetal1 straps; from
  release 4.2 the TopMetal2 pairs have their straps 5 um apart, at a
  slightly smaller pitch (section Supply),
- the macro places and orientations,
- the port budgets, drivers and loads, the clocks and modes of both grades,
  and the no-fill markers and fill rules of section Fill.

At each level the sign-off's frozen check holds the ports, pin shapes, pin
order, outline and TopVia1 against release 3.0's DEF of that level (sha256
``ee72533ae335...`` for the block and ``0f0089058b46...`` for the
derivative). TopMetal1, TopMetal2 and TopVia2 are not held, because the
wider TopMetal2 pairs move the straps, and with them the TopVia2 arrays and
their TopMetal1 enclosures. ``make base`` rebuilds that DEF from
release 3.0's commit and checks it by this hash. The hand-off compares the
abstract's pins and outline with release 3.0's.

What is new:

- every standard cell and its place, Metal1 to Metal5 with Via1 to Via4, and
  the fill, which the fill stage makes again on the new layout,
- the clock tree, and with it the insertion delays,
- the timing models, the SPEFs, and the hand-off constraints, whose port
  delays are resolved against the new tree,
- the power, IR drop, EM and trunk figures, and the scan chains and spare
  field, which the flow places and stitches again by the same rules.

Every hand-off view of revision 3 is a new file of this layout: the GDS,
netlist, abstract, Liberty models of both grades, SPEFs, constraints and
reports. The chip must take them as one set and must not combine them with
an earlier release's. The cells and nets inside the block are new, so
parasitics, activity or constraints written for an earlier netlist do not
apply. The abstract keeps release 3.0's pins and outline, but its obstructions
and the antenna figures of its pins come from the new layout, so the chip's
antenna check reads the new abstract.

.. table:: Figures of revision 3

   =================================================  ==========================================
   Figure                                             Revision 3
   =================================================  ==========================================
   Peak power at 115.2 MHz, with the fill             80.54 mW (goal 82.0 mW)
   Peak power at 133.3 MHz, with the fill             93.13 mW (goal 94.9 mW)
   Current a rail at 1.25 times the higher peak       96.9 mA (77.5 mA at peak)
   Busiest tap at 1.25 times the higher peak          21.7 mA, ``VDD`` north at ``x`` = 2,165 um
   Static drop at 1.25 times peak, worst rail         7.0 mV on ``VSS`` at 133.3 MHz
                                                      (6.1 mV at 115.2 MHz), limit 24 mV
   Flops in scan chains 0 to 5, 6 and 7               913 or 914 (913 in chains 0 and 3), 88
                                                      and 54
   Spare cells and clusters                           392 in 56 clusters,
                                                      560 cells with ties
   Emptiest 800 um window, by layer                   Activ 35.5, GatPoly 17.6,
                                                      Metal1 37.4, Metal2 26.9,
                                                      Metal3 29.5, Metal4 30.2,
                                                      Metal5 33.9, TopMetal1 30.6,
                                                      TopMetal2 31.3 (percent)
   =================================================  ==========================================

The figures come from the sign-off and hand-off of this layout in the record
run of release 4.3, recorded under Runs. The insertion delays are in section
Clocks.

BIST and clock gates
~~~~~~~~~~~~~~~~~~~~

Outside a BIST run the BIST write enable of every BIST port of the 11
macros now stays at 0. On earlier revisions it rested at 1, and the macros
charge every BIST clock edge that sees it high. The BIST is started and read
through the same TAP instructions, a run still takes 16,006 core cycles and
tests all 11 macros with March C-, and its results are unchanged. A chip
power analysis that reads the macro pins from the block's netlist sees the
enable low between runs.

The RTL now has seven clock gates of its own, which open on ``scan_en``
alone as the inferred gates do, so with ``test_mode`` at 1 and ``scan_en`` at
0 every register loads as in functional operation.

Telling revision 3 apart
~~~~~~~~~~~~~~~~~~~~~~~~

A test program reads the IDCODE version, which is 3 (0x3B7E_0001), and a
driver reads ``CONFIG.REVISION``, which is 3 (``CONFIG`` 0x0000_0302).
Nothing else at the ports or in the registers tells revision 3 from
revision 2, so a driver that relies on ``OUT_WAIT`` accepts a ``REVISION``
of 2 or more. The values of every level and revision are in the
Batken-TPR interface, section Identification.
