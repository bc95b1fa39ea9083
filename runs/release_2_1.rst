Release 2.1
===========

Release 2.1 ships release 2.0's layout filled, as a chip team takes a hard
block for tape-out: the GDS as delivered passes every density rule of the
kit's deck, over the die and in every 800 um window, at both grades. The
routed database is release 2.0's byte for byte. No function, speed grade,
outline, pin or pin order changed, so release 2.1 is a drop-in for releases
1.2 and 2.0.

Release 2.1 is commit ``1f9193d``. Records and docs follow it. The
release run went from a fresh clone with an empty build folder and an empty
HOME, on a machine of 15 cores:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release    37.4 min, whole flow, fill, both rebuilds, both sign-offs, own and fill checks
   make handoff NUM_CORES=8                             1.0 min
   make check-antenna-strict NUM_CORES=8                7.5 min, on the filled GDS: 0 markers in 31 rules
   make power-figures NUM_CORES=8                       1.7 min

The sequence took 47.6 minutes in all. The drc check, with the density
rules, was the last to end in each sign-off, 645 s and 669 s after its
start; the kit's density deck alone took 325 s of it.

The whole flow built the DEF with sha256 ``ee72533ae335...``, release 2.0's,
and the GDS, fill and rebuild steps printed:

.. code-block:: text

   gds: build/flow/final/batken_tpr.gds with 605 cells
   fill: 32 tiles on 4 workers in 43.1 s
   base: release 2.0 rebuilt, DEF sha256 ee72533ae335a9cce02cf8367c14d3454bb6f05adf1d3e6f3535a93b0f21eaac
   frozen-start: release 1.1 rebuilt, DEF sha256 b3a3924b820d299001e14a29ae4342089b24c894560e643615784fbd4fb5dcc9

Both configurations ended in **SIGNOFF PASS** at the release bars, with the
lock compared, the record of each grade passed and the kit's density rules
in the drc check:

.. code-block:: text

   signoff 1.6d: batken_tpr (block, ihp-sg13g2)
   PASS  slack        63 of 63 items passed, 94 s
   PASS  frozen       4 of 4 items passed, 109 s
   PASS  power        5 of 5 items passed, 193 s
   PASS  lvs          12 of 12 items passed, 496 s
   PASS  drc          3 of 3 items passed, 645 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS batken_tpr: 31 passed; not applicable: rebuilt, levels, faults

   signoff 1.6d: batken_tpr_133 (block, ihp-sg13g2)
   PASS  slack        63 of 63 items passed, 102 s
   PASS  frozen       4 of 4 items passed, 103 s
   PASS  power        5 of 5 items passed, 194 s
   PASS  lvs          12 of 12 items passed, 501 s
   PASS  drc          3 of 3 items passed, 669 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS batken_tpr_133: 31 passed; not applicable: rebuilt, levels, faults

The own checks and the fill checks that ``make signoff`` runs after the two
sign-offs:

.. code-block:: text

   PASS database: batken_tpr.def is release 2.0's DEF byte for byte (sha256 ee72533ae335...)
   PASS utilization 51.78% of the core, target 52% +/- 1, 33054 cells, 530 of them in the spare field
   PASS supply EM: worst 51.6% of 60% of the LEF DC limit at 1.25 times the current of the
        sign-off run of batken_tpr_133 at 133.3 MHz (7.5 ns) (VDD Metal1)
   PASS clock trunk: 2 nets, 0 segments under 2 times minimum width (...), worst current 22.2%
        of 60% of the LEF DC limit (core_clk_root8923 Metal4 0.2 um) at 133.3 MHz and 1.32 V
   PASS density
   PASS fill-probe
   PASS fill-rc
   PASS fill-timing
   PASS fill-power

Fill
----

``flow/fill.py`` reads release 2.0's GDS and the keep-outs that
``flow/fill_keepouts.tcl`` writes from the DEF, and adds plain boxes on the
kit's fill datatypes to the top cell, tile by tile (32 tiles of 325 um on 4
workers, 43.1 s in the release run). Each filled layer gets the kit's no-fill marker over the
outline. Pieces are squares of 2.5, 1.5 and 1 um and bars of 1 by 2.5 um on
Metal1 to Metal5, 1 to 3 um squares on Activ at the 0.42 um minimum space,
and 5 and 6 um squares on TopMetal1 and TopMetal2. GatPoly is above its
minimum and gets no fill.

The keep-outs were set as a capacitance budget before any fill was placed:

=============================================  ========  ==================================================
Keep-out                                        Distance  Reason
=============================================  ========  ==================================================
Clock network, same layer                       3.0 um    keeps the tree's sidewall capacitance as routed
Clock network, layers directly above and below  2.0 um    no fill over or under a clock wire or its fringe
Signal wires, same layer                        1.0 um    over twice the 0.42 um rule
Supply straps and via arrays                    0.42 um   the rule (MnFil.c)
TopMetal, all of it supply                      3.0 um    the rule; fill touches no supply net
Macro outline, Activ to Metal4                  1.5 um    the SRAMs overhang their outline by 0.225 um,
                                                          plus 1.1 um
Core margin in front of each port               whole     no metal fill, 5 um either side of the pin, so
                                                          the chip's router reaches the pins as before
=============================================  ========  ==================================================

The clock network is the timer's (1,914 nets with the port net, the root
and macro branches and the balancing cells), of which the DEF marks 1,890 as
clock nets. Metal fill goes first where no signal wire lies within 3 um, and
comes in to 1 um only where a tile is short of its target: 81 to 94% of the
metal fill lies in such open areas. Metal5 and TopMetal are filled over the
macros too (D1); Activ and Metal1 to Metal4 stay off them.

.. table:: Density before and after the fill, percent (``make density``)

   ==========  ===============  ===============  ===============  ============================
   Layer       Over the die     Emptiest window  Fullest window   Limits: die, window
   ==========  ===============  ===============  ===============  ============================
   Activ       30.2 to 39.7     29.4 to 35.9     33.4 to 43.5     35 to 55, 25 to 65
   GatPoly     21.7             18.3             25.2             at least 15
   Metal1      24.1 to 39.4     21.0 to 37.2     27.7 to 40.4     35 to 60, 25 to 75
   Metal2      15.9 to 38.5     11.9 to 26.7     20.7 to 47.0     35 to 60, 25 to 75
   Metal3      18.6 to 40.0     13.0 to 28.9     25.3 to 48.0     35 to 60, 25 to 75
   Metal4      17.4 to 39.1     13.3 to 31.0     22.3 to 42.7     35 to 60, 25 to 75
   Metal5      9.5 to 41.2      6.8 to 34.4      13.4 to 41.0     35 to 60, 25 to 75
   TopMetal1   22.3 to 32.0     22.5 to 30.6     24.6 to 33.2     25 to 70
   TopMetal2   24.6 to 32.0     22.7 to 31.3     27.5 to 33.6     25 to 70
   ==========  ===============  ===============  ===============  ============================

The kit's density deck in the sign-off's drc check of the release run read
the same global figures within 0.1 point, and no marker:

.. code-block:: text

   Activ      Density % = 39.72%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 21.65%  [Min = 15.00%]
   Metal1     Density % = 39.46%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 38.49%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 40.01%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 39.14%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 41.19%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 32.01%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 32.02%  [Min = 25.00%,  Max = 70.00%]

On the unfilled GDS, while the fill was written, the deck read Activ 30.3%
where our report reads 30.2%; our
report merges the shapes of neighbouring cells before it measures.
The 18 windows of 800 um step by 400 um from the lower left, with extra
windows flush with the right and top edges. The minima bound every metal
layer before the fill, and after it the tightest is the Metal2 window at
(800, 0) in the south control band, 1.7 points above its minimum. No
maximum comes near.

Where the fill is extracted
---------------------------

The sign-off extracts from the routed database. ``make fill-probe`` put the
GDS's metal fill into a copy of the DEF as FILLS and ran the sign-off's
extraction alone on both. Its database held the fill, and the parasitics
of the three corners were the same but for their date:

.. code-block:: text

   fill probe: Metal1 165423, Metal2 167400, Metal3 160896, Metal4 157788, Metal5 197968,
     TopMetal1 9079, TopMetal2 6957 fill boxes added to the database, 865511 in all
   fill probe: slow_1p08V_125C.spef equal beyond the date
   fill probe: typ_1p20V_25C.spef equal beyond the date
   fill probe: fast_1p32V_m40C.spef equal beyond the date
   PASS fill probe: the sign-off's extraction gives the same parasitics with the fill in the database

So fill in the database is not seen by the sign-off, and the database stays
release 2.0's. ``make fill-rc`` extracts the filled layout itself: each fill
piece of the GDS becomes a net of its own with a wire of its exact shape,
the layout is extracted with the sign-off's rules, cut resistances and
corner scaling, and the pieces are removed again as floating conductors.
Without fill the same session gives the sign-off's SPEFs net for net (0 fF
and 0 ohm apart at every corner). The extraction rules give no coupling
beyond 0.42 um on a layer, and every piece keeps 1 um from signal wires, so
no piece couples to a design net: the capacitance that the fill adds lands
on ground. That is the grounded fill, which bounds the floating one from
above. The true figures lie between the unfilled and the filled ones below.

First one window (D2)
---------------------

``make fill-window fill-rc-window`` fills the 800 um window from (1600, 250)
to (2400, 1050) alone, across the east ends of both bank rows, the crossbar
and both lanes, and extracts it, to judge the keep-outs before the whole
block is filled. While the fill was written, the whole block was in fact
filled and extracted first, and the window was cut from it; the window run
proper came after, on commit ``8b5634f``, with the keep-outs unchanged:

.. code-block:: text

   kind   inside (pF)  added (pF)  added (%)
   clock        6.503      0.0706       1.09
   data       117.761      5.7351       4.87
   Whole block, estimated from the window: 1.487 pF switched a cycle, 2.141 pJ at 1.2 V.

The estimate lies inside the 3.9 pJ a cycle that release 2.0 leaves at
8.68 ns, so the keep-outs stayed as set. The window is busier than the
block on average; the whole fill measured 1.09 pF.

Capacitance that the fill adds
------------------------------

.. table:: Whole block (``make fill-rc``), pF

   =========  ===============  ================  ===============  =================
   Corner     Clock nets       Added             Data nets        Added
   =========  ===============  ================  ===============  =================
   Slow       21.888           +0.166 (0.76%)    335.996          +14.00 (4.17%)
   Typical    19.543           +0.148 (0.76%)    299.996          +12.50 (4.17%)
   Fast       17.198           +0.131 (0.76%)    263.997          +11.00 (4.17%)
   =========  ===============  ================  ===============  =================

At the typical corner the clock nets add 0.148 pF switched twice a cycle and
the data nets 0.943 pF at their activity in the sign-off's peak window:
1.09 pF, 1.57 pJ a cycle at 1.2 V. The largest single increase is 36 fF
(``net2802``).

Timing with the fill
--------------------

``make fill-timing`` times every endpoint in each mode, corner and grade on
the filled SPEFs, and first the same sessions on the sign-off's own SPEFs,
which reproduce each of the sign-off's slack items (largest difference
0.001 ps). No endpoint fails. Worst slack, ns:

.. table:: Worst slack without and with the fill, ns (``make fill-timing``)

   ===============  =======  ====================  ========================
   Grade, mode      Corner   Setup                 Hold
   ===============  =======  ====================  ========================
   8.68 ns func     slow     +1.641 to +1.627      +0.1202 to +0.1216
   8.68 ns func     typ      +2.083 to +2.079      +0.0898 to +0.0908
   8.68 ns func     fast     +2.309 to +2.307      +0.0395 to +0.0399
   8.68 ns scan_shift  slow     +7.083 to +7.057      +0.1202 to +0.1216
   8.68 ns scan_shift  typ      +7.727 to +7.721      +0.0897 to +0.0908
   8.68 ns scan_shift  fast     +8.074 to +8.071      +0.0395 to +0.0399
   8.68 ns mbist    slow     +1.641 to +1.627      +0.1202 to +0.1216
   8.68 ns mbist    typ      +2.083 to +2.079      +0.0898 to +0.0908
   8.68 ns mbist    fast     +2.309 to +2.307      +0.0395 to +0.0399
   7.5 ns func      slow     +0.461 to +0.447      +0.1202 to +0.1216
   7.5 ns func      typ      +0.903 to +0.899      +0.0898 to +0.0908
   7.5 ns func      fast     +1.129 to +1.127      +0.0395 to +0.0399
   7.5 ns scan_shift  slow     +5.903 to +5.877      +0.1202 to +0.1216
   7.5 ns scan_shift  typ      +6.547 to +6.541      +0.0897 to +0.0908
   7.5 ns scan_shift  fast     +6.894 to +6.891      +0.0395 to +0.0399
   7.5 ns mbist     slow     +0.461 to +0.447      +0.1202 to +0.1216
   7.5 ns mbist     typ      +0.903 to +0.899      +0.0898 to +0.0908
   7.5 ns mbist     fast     +1.129 to +1.127      +0.0395 to +0.0399
   ===============  =======  ====================  ========================

The worst setup slack moves by 14 ps in ``func`` and ``mbist`` and by 26 ps
in ``scan_shift``. Single endpoints lose more where a long net carries the
added capacitance: up to 0.261 ns on the scan-enable tree in ``scan_shift``
(18.4 ns left) and 0.234 ns in ``func`` at 7.5 ns
(``u_lane_0.u_interp.view0_3[9]``, 3.33 ns left). Hold is set by clock skew,
and the clock nets gained only 0.8%, so the worst hold endpoint
(``u_lane_0.u_ray_queue.head_data[5]``, +0.040 ns at the fast corner) moved
by 0.4 ps, and no hold slack fell by more than 9.4 ps. Input paths from the
ports gained hold slack, up to 165 ps at ``scan_in[0]``, which matters for
the timing models below. The floating fill lies between the two columns, so
each endpoint is judged at the worse of them: +0.447 ns setup and +0.040 ns
hold at 7.5 ns.

Peak power with the fill
------------------------

``make fill-power`` adds to the sign-off's peak power the switching power
that the fill adds on each net, 0.5 x added capacitance x V^2 x the net's
transitions in the sign-off's own peak-window activity of that grade:

.. table:: Peak power in the peak window, mW (``make fill-power``)

   =========  =========  ==============  =============  =========  ======
   Grade      Sign-off   Fill on clock   Fill on data   With fill  Goal
   =========  =========  ==============  =============  =========  ======
   8.68 ns    81.551     +0.016          +0.156         81.723     82.0
   7.5 ns     94.327     +0.019          +0.181         94.527     94.9
   =========  =========  ==============  =============  =========  ======

The timer's own power report with the filled and the unfilled typical SPEF
under the same activity differs by +0.170 mW at 8.68 ns and +0.196 mW at
7.5 ns, and agrees. Only 2 uW of it is internal power. No recovery was
needed. The energy left under the bound of both goals falls from 3.9 to
2.4 pJ a cycle at 8.68 ns and from 4.3 to 2.8 pJ at 7.5 ns.

IR, EM and the clock trunk are those of release 2.0: the fill floats and
carries no current, and the sign-off's IR, the EM check at 1.25 times the
133 MHz grade's currents and the trunk check ran on the unchanged database.

Database and frozen items
-------------------------

The final DEF is release 2.0's byte for byte (``make check-database``,
sha256 ``ee72533ae335...``). The sign-off's frozen check refused release
2.0's DEF as its start ("frozen.start is the final layout itself"), so it
starts from release 1.1's routed DEF as at release 2.0 and keeps ports,
pins, pin order and outline, 0 changes each. The byte-for-byte check
stands in for the other frozen items. The hand-off's abstract equals
release 2.0's.

Timing models
-------------

The first models were written from the filled layout's SPEFs alone. Their
view check failed at both grades with 64 faults, all on hold: the fill's
capacitance, counted to ground, slows the input paths, so the models read
input hold up to 161 ps better than the sign-off:

.. code-block:: text

   FAIL views values: 64 faults
     slow: scan_in[0] hold reads 1.1364 ns in the model and 0.9750 at sign-off, 161.4 ps better
     slow: tdo output hold reads 1.0664 ns in the model and 1.0107 at sign-off, 55.7 ps better

Our own timing of the filled layout reads the same (scan_in[0] into its
first scan flop, +1.1397 ns against +0.9750 ns), so the models were right
for the grounded fill, which is the optimistic end for hold. Each model now
takes its setup arcs from the filled SPEF and its hold arcs from the
sign-off's unfilled SPEF of the same corner (``read_spef -max`` and
``-min`` in one session), the two ends between which the floating fill
lies. The hand-off ships both SPEF sets.

.. table:: Least margin of the models against the sign-off, ps, both grades alike (``make handoff``)

   =======  =======================  ==================  =========================  ===========================
   Corner   Input setup              Input hold          Output setup               Output hold
   =======  =======================  ==================  =========================  ===========================
   Slow     -0.4 (``fm_tdata[27]``)  -1.4 (``hresetn``)  +57.8 (``ahb_hresp``)      +45.3 (``ahb_hrdata[12]``)
   Typical  -0.7 (``fm_tdata[34]``)  -0.5 (``hresetn``)  +37.1 (``ahb_hresp``)      +30.1 (``ahb_hrdata[16]``)
   Fast     -0.4 (``fm_tdata[27]``)  -0.1 (``hresetn``)  +26.7 (``ahb_hresp``)      +22.0 (``ahb_hresp``)
   =======  =======================  ==================  =========================  ===========================

Output setup gained about 12 ps of margin at the slow corner against
release 2.0 (+46.0 ps), since the late clock-to-output arcs now carry the
fill.

Release attempts
----------------

Two release runs stopped short before this one:

- On ``8b5634f`` the sign-off's frozen check, started from release 2.0's
  DEF, ended in ERROR ("frozen.start is the final layout itself"), since
  the two files are the same. The frozen check went back to release 1.1's
  DEF, and ``make check-database`` was added (``e5bd9e3``).
- On ``49b499d`` both configurations ended in SIGNOFF PASS and every own and
  fill check passed, but ``make handoff`` failed its view check on the
  models above. ``2f2c79d`` bounds each model from both sides, and
  ``1f9193d`` runs the fill checks' one-thread sessions side by side.

What was not checked
--------------------

- The floating fill exactly. The extraction rules give no coupling from a
  piece to a wire 1 um away, so the figures count the fill's capacitance to
  ground, an upper bound.
- Coupling from fill to the cells' own Metal1, which the extraction does not
  see, and the accuracy of the rules for pieces of 1 to 6 um.
- Slew, capacitance and fanout limits, clock slew and port skew with the
  fill's parasitics. Only slack was timed on them.
- The SRAMs stay black boxes in DRC and LVS, and dynamic drop was not
  analyzed.
