Release 2.0
===========

Release 2.0 adds the 133 MHz grade: the core clock at 7.5 ns (133.3 MHz) at
the slow corner. It is one new layout, built by the whole flow (synthesis,
scan, floorplan, grid, placement, tree, routing) from the RTL of release 1.2,
and signed off under two configurations of the level ``batken_tpr``:

=========================  ===========  =====================  ====================  ==========
Configuration              Core period  Limits                 Design file           Power goal
=========================  ===========  =====================  ====================  ==========
``batken_tpr.toml``        8.68 ns      the specification's    ``design.json``       82.0 mW
``batken_tpr_133.toml``    7.5 ns       the 133 MHz grade's    ``design_133.json``   94.9 mW
=========================  ===========  =====================  ====================  ==========

Both read the same constraint files, with the core period as the mode
variable ``CORE_PERIOD`` (``constraints/period.sdc``). The crossing and reset
bounds are one core period and the core scan ports get half of one, so they
follow it. Uncertainties, derates and the port budgets in nanoseconds are the
same in both. The 133 MHz grade's design file is ``design.json`` with
``core_clk`` at 7.5 ns, so that the sign-off runs every bench run at that
period and its power check compares like periods.

The layout keeps release 1.2's outline, pin shapes and pin order, and the RTL
is unchanged, so release 2.0 is a drop-in for release 1.2.

Release 2.0 is commit ``75b7968``. The release run went from a fresh clone
with an empty build folder and an empty HOME, on a machine of 15 cores:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release    25.6 min, whole flow, base rebuild, both sign-offs, own checks
   make handoff NUM_CORES=8                             1.2 min
   make check-antenna-strict NUM_CORES=8                9.6 min
   make power-figures NUM_CORES=8                       2.0 min

The whole flow built the DEF with sha256 ``ee72533ae335...``, the one that the
record runs had judged, and the base rule printed ``base: release 1.1 rebuilt,
DEF sha256 b3a3924b820d...``. The sequence took 38.3 minutes in all. Both
configurations ended in **SIGNOFF PASS**
at the release bars, with the lock compared and the record of each grade
passed:

.. code-block:: text

   signoff 1.6d: batken_tpr (block, ihp-sg13g2)
   PASS  slack        63 of 63 items passed, 130 s
   PASS  frozen       4 of 4 items passed, 134 s
   PASS  gatesim      22 of 22 items passed, 245 s
   PASS  power        5 of 5 items passed, 266 s
   PASS  drc          3 of 3 items passed, 606 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS batken_tpr: 31 passed; not applicable: rebuilt, levels, faults

   signoff 1.6d: batken_tpr_133 (block, ihp-sg13g2)
   PASS  slack        63 of 63 items passed, 148 s
   PASS  frozen       4 of 4 items passed, 157 s
   PASS  gatesim      22 of 22 items passed, 263 s
   PASS  power        5 of 5 items passed, 285 s
   PASS  drc          3 of 3 items passed, 571 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS batken_tpr_133: 31 passed; not applicable: rebuilt, levels, faults

The power checks state the period of the workload and of the mode:

.. code-block:: text

   power: total: 81.55 mW on the run test=peak, mode func, corner typ_1p20V_25C
   power: period/core_clk: the workload test=peak runs core_clk at 8.68 ns, and the mode func signs it off at 8.68 ns
   power: total: 94.33 mW on the run test=peak, mode func, corner typ_1p20V_25C
   power: period/core_clk: the workload test=peak runs core_clk at 7.5 ns, and the mode func signs it off at 7.5 ns

Every own check passed after the commands:

.. code-block:: text

   PASS utilization 51.78% of the core, target 52% +/- 1, 33054 cells, 530 of them in the spare field
   PASS supply EM: worst 51.6% of 60% of the LEF DC limit at 1.25 times the current of the sign-off run of batken_tpr_133 at 133.3 MHz (7.5 ns) (VDD Metal1)
   PASS clock trunk: 2 nets, 0 segments under 2 times minimum width (8 pin accesses of at most 1.5 um left out), worst current 22.2% of 60% of the LEF DC limit (core_clk_root8923 Metal4 0.2 um) at 133.3 MHz and 1.32 V
   PASS table inputs: 0 faults in 840 input bits of 3 table macros (447 from flops without reset, 387 from tie cells, 6 from gates on such flops, 6 clock pins left out)
   PASS clock gates: 414 gates, 4978 of 5521 flops behind one
   PASS xcheck: no unknown control output in 2281 samples over 4 reset phases (RTL)
   PASS xcheck: no unknown control output in 2281 samples over 4 reset phases (routed netlist)
   PASS scan shift: 8 chains, longest 897 flops, 128 bits each came out in order (routed netlist)
   PASS spares: 371 cells of 7 types in 53 clusters, every other input tied and output open, each type within 291 um of every row (limit 320)
   PASS strict antenna: 0 markers in 31 rules

The hand-off holds 23 files with its manifest (commit ``75b7968``, tree
clean, both verdicts PASS on the one DEF):

.. code-block:: text

   handoff: the abstract is release 1.1's and 1.2's but for the pins' antenna figures
   handoff: 23 files in build/handoff/MANIFEST.tsv, commit 75b7968aa8c2, tree clean, sign-off batken_tpr PASS, batken_tpr_133 PASS

The timing models and constraints of the 133 MHz grade carry its name
(``batken_tpr_133_slow.lib``, ``batken_tpr_133_func.sdc``), and the
specification's grade keeps release 1.2's file names. The pin order file is
unchanged from release 1.2 (sha256 ``79760d569549...``). The SPEFs of the two
runs were equal but for their date line. The view check passed at both
grades:

.. code-block:: text

   Least margin of the models against sign-off, in ps (sign-off slack less model slack)
   corner  setup                   hold                    output setup            output hold
   slow    -1.7 tms                -1.6 hresetn            +46.0 ahb_hrdata[22]    +45.3 ahb_hrdata[14]
   typ     -1.4 scan_in[3]         -1.2 hresetn            +30.6 ahb_hrdata[22]    +30.1 ahb_hrdata[16]
   fast    -0.8 scan_in[0]         -0.5 hresetn            +22.6 scan_out[6]       +22.0 ahb_hresp

.. figure:: ../doc/layout.png

   Release 2.0's routed layout, generated by ``make picture-routed`` from
   the release DEF.

Where release 1.2 stood at 7.5 ns
---------------------------------

We rebuilt release 1.2 from ``dabe1d8`` with ``make final NUM_CORES=8``
(DEF sha256 ``4433dd19ad43...``, that of its release run) and ran the 133 MHz
configuration's timing checks on it (``--only timing``). At the slow corner in ``func`` and ``mbist`` it missed by
0.323 ns at 27 of 12,618 endpoints, 3.914 ns in all. Typical and fast corners
passed (+0.880 and +1.137 ns), as did hold. Its power in the peak window at
7.5 ns was 93.94 mW (``--only power`` on the same layout).

.. code-block:: text

   FAIL  slack        61 of 63 items passed
           fail setup/func/slow_1p08V_125C: -0.32318 ns (at least 0), u_table_odd.dout_q[21]$_DFFE_PP_/Q to
                u_lane_0.u_geometry.product_c_1[30]$_DFF_P_/D; 27 of 12618 endpoints miss, by 3.914 ns in all

The 27 endpoints fall into five classes. The paths below come from ``make
paths`` (``flow/paths.tcl``), which times a routed database with sign-off's
slow extraction and reproduced sign-off's slack at these pins within 1 ps. The
``bp_tready`` figures are sign-off's own, since that path depends on its port
budgets.

Closure
-------

The new layout closed 7.5 ns with no RTL change, no new stage, no new timing
exception and every margin as locked. Synthesis, placement repair, the clock
tree and routing all ran against the 7.5 ns constraints, where release 1.2's
layout was built against 8.68 ns and patched. Every class closed in that one
pass, so none of the planned targeted fixes (an earlier branch for the odd
table's read-data gate, a registered ``bp_tready``) was needed, and none was
made.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Class, worst endpoint
     - Release 1.2
     - Release 2.0
     - What changed on the path
   * - Geometry products from ``u_table_odd.dout_q``
       (``u_lane_0.u_geometry.product_c_1[30]``)
     - -0.323 ns
     - +0.610 ns
     - The table register launches 0.21 ns earlier and drives 105 fF in
       place of 266 fF, and 27 cells in place of 33 lead to the product
   * - Lane 1 geometry products from ``u_sequencer.token_q``
       (``product_b_1[30]``)
     - -0.233 ns
     - +0.659 ns
     - 32 cells in place of 36, 5.79 ns in place of 6.67 ns from the
       register to the product
   * - Interpolation row and view products (lane 1 ``view1_product_2[25]``)
     - -0.161 ns
     - +0.585 ns
     - 36 cells in place of 37, 5.97 ns in place of 6.63 ns, launched
       0.25 ns earlier
   * - ``bp_tready`` to ``result_credit`` and the result FIFO head
     - -0.034 ns
     - +0.779 ns
     - Its worst path now ends at the result FIFO's head, at +0.461 ns, the
       worst of the design
   * - ``u_lane_0.u_geometry.position_2[21]``
     - -0.003 ns
     - +1.032 ns
     - 29 cells in place of 43

Across the block the mean core clock arrival at the registers fell from 1.711
to 1.555 ns at the slow corner, with the spread of arrivals (sign-off's clock
skew) up from 0.759 to 0.896 ns. Captures at the macros' read data kept their
margin: the least is now +0.611 ns (odd table), against +0.560 ns on release
1.2's layout at 7.5 ns. ``fm_tvalid`` keeps +0.495 ns. No endpoint in
``func`` has less than 0.2 ns, where release 1.2's layout had 84 at 7.5 ns.

Geometry products fed by the odd table
  On release 1.2's layout the odd table's read-data register launched
  0.35 ns after the product register captured, behind its inferred gate
  (``clockgate$_15``), and drove 266 fF across both lanes with a 0.85 ns
  slew. On the new layout the same register launches at 1.608 ns against a
  capture at 1.334 ns and drives 105 fF. Its worst path to the product now
  has +0.962 ns, and the endpoint's worst path starts at the sequencer's token.

  .. code-block:: text

     release 1.2 at 7.5 ns
          0.044    0.002    1.820 ^ u_table_odd.dout_q[21]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
     6    0.266    0.849    0.961    2.781 ^ u_table_odd.dout_q[21]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
                             8.715   data arrival time (33 cells after the register)
          0.057    0.000    8.972 ^ u_lane_0.u_geometry.product_c_1[30]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                            -0.324   slack (VIOLATED)

     release 2.0
          0.043    0.002    1.608 ^ u_table_odd.dout_q[21]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
     6    0.105    0.297    0.591    2.200 v u_table_odd.dout_q[21]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
                             7.290   data arrival time (27 cells after the register)
          0.053    0.003    8.834 ^ u_lane_0.u_geometry.product_c_1[30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                             0.962   slack (MET)

Lane 1 geometry products fed by the token register
  The token's fields are operands of all three multiplies. Synthesis at
  7.5 ns built the product logic four cells shallower.

  .. code-block:: text

     release 1.2 at 7.5 ns
     3    0.023    0.113    0.424    2.118 ^ gen_lane_1.u_lane_1.u_sequencer.token_q[83]$_DFF_P_/Q
                             8.789   data arrival time (36 cells)
                            -0.233   slack (VIOLATED)   to ...u_geometry.product_b_1[30]$_DFF_P_/D
     release 2.0
     3    0.023    0.114    0.419    1.869 ^ gen_lane_1.u_lane_1.u_sequencer.token_q[82]$_DFF_P_/Q
                             7.660   data arrival time (32 cells)
                             0.659   slack (MET)        to ...u_geometry.product_b_1[30]$_DFF_P_/D

Interpolation row and view products
  The fraction and weight registers launch about 0.25 ns earlier, and the
  products are 0.66 ns faster.

  .. code-block:: text

     release 1.2 at 7.5 ns
     6    0.019    0.091    0.419    2.092 v gen_lane_1.u_lane_1.u_interp.fraction_1[2]$_DFF_P_/Q
                             8.724   data arrival time (37 cells)
                            -0.162   slack (VIOLATED)   to ...u_interp.view1_product_2[25]$_DFF_P_/D
     release 2.0
     2    0.006    0.060    0.339    1.758 v gen_lane_1.u_lane_1.u_interp.fraction_1[2]$_DFF_P_/Q
                             7.729   data arrival time (36 cells)
                             0.585   slack (MET)        to ...u_interp.view1_product_2[25]$_DFF_P_/D

``bp_tready``
  The ready stays a direct input. It loads the output register and pops the
  result FIFO, whose head register takes the next entry when it pops, so the
  ready fans out to the whole head. The path below is the design's worst at
  7.5 ns, from the sign-off's report. The 3.9 ns external share leaves 3.34 ns
  inside, of which the path uses 2.54 ns through 11 cells, two of them hold
  buffers and three a buffer tree of fanout 8.

  .. code-block:: text

                              3.9000    5.5325 ^ input external delay
     1    3.9706    0.0342    0.0054    5.5379 ^ bp_tready (in)
     1   29.9997    0.1982    0.2230    5.7610 ^ input6083/X (sg13g2_buf_1)
     ...
                    0.0865    0.0005    8.0697 ^ u_lane_0.u_result_fifo.head_data[13]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                    0.0411    0.0009    9.1276 ^ u_lane_0.u_result_fifo.head_data[13]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                             -0.2600    8.8676   clock uncertainty
                             -0.3369    8.5307   library setup time
                                        0.4610   slack (MET)

``u_lane_0.u_geometry.position_2``
  Routine repair on release 1.2. It has +1.032 ns on the new layout.

Power cost
----------

The only change is the layout. The sign-off's power check in the peak window,
on the same bench window of 1,271 cycles:

=========================  ==================  ==================  =========
Grade                      Release 1.2 layout  Release 2.0 layout  Cost
=========================  ==================  ==================  =========
8.68 ns (goal 82.0 mW)     81.21 mW            81.55 mW            +0.34 mW
7.5 ns (goal 94.9 mW)      93.94 mW            94.33 mW            +0.39 mW
=========================  ==================  ==================  =========

At 7.5 ns the cost splits into 0.11 mW in the clock network, 0.07 mW in the
registers and 0.22 mW in the logic, and the macros are unchanged (47.76 mW).
The energy a cycle rose from 704.5 to 707.4 pJ at 7.5 ns and is 707.9 pJ at
8.68 ns, which leaves 4.3 and 3.9 pJ under the bound of the two goals
(711.8 pJ), against release 1.2's 6.9 pJ. Release 1.2's figure at 7.5 ns comes from
``--only power`` on its rebuilt layout with the 133 MHz configuration.

RTL changes
-----------

None. Every class closed on the layout alone, so no report called for an
RTL change. The specification's change list records the grade.

Frozen items
------------

The 133 MHz configuration's ``[frozen]`` check compares the DEF with release
1.1's routed DEF, which ``make base`` rebuilds and which release 1.2's own
frozen check proved to have the same ports, pins, pin order and outline as
release 1.2. It keeps ``ports``, ``pins``, ``pin_order`` and ``outline`` and
lists no layer, since every layer is new:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes

Figures
-------

Release 2.0's figures are from its release run, at both grades on the one
layout. Release 1.2's are from its own release record, and at 7.5 ns from the
timing and power runs on its rebuilt layout described above. Timing is given
at the slow, typical and fast corner.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Figure
     - Release 2.0 at 8.68 ns
     - Release 2.0 at 7.5 ns
     - Release 1.2 (at 7.5 ns where given)
   * - Setup, ``func`` and ``mbist``
     - +1.641 / +2.083 / +2.309 ns
     - +0.461 / +0.903 / +1.129 ns
     - +0.857 / +2.060 / +2.317 ns (-0.323 / +0.880 / +1.137 ns)
   * - Setup, ``scan_shift``
     - +7.083 / +7.727 / +8.074 ns
     - +5.903 / +6.547 / +6.894 ns
     - +7.169 / +7.736 / +8.074 ns
   * - Hold, every mode
     - +0.120 / +0.090 / +0.040 ns
     - +0.120 / +0.090 / +0.040 ns
     - +0.167 / +0.107 / +0.048 ns
   * - Worst setup path, slow corner
     - ``bp_tready`` to ``u_lane_0.u_result_fifo.head_data[13]``
     - the same
     - ``u_table_odd.dout_q[21]`` to ``u_lane_0.u_geometry.product_c_1[30]``
   * - Power in the peak window (sign-off)
     - 81.55 mW (goal 82.0)
     - 94.33 mW (goal 94.9)
     - 81.21 mW (93.94 mW)
   * - Macros / registers / clock network / logic
     - 41.27 / 22.99 / 9.52 / 7.77 mW
     - 47.76 / 26.58 / 11.00 / 8.99 mW
     - 41.27 / 22.93 / 9.43 / 7.59 mW (47.76 / 26.51 / 10.89 / 8.77 mW)
   * - Power, idle / helical / peak (project figures, typical corner)
     - 5.12 / 61.12 / 74.05 mW
     - 5.90 / 70.69 / 85.66 mW
     - 5.03 / 60.84 / 73.72 mW
   * - Static drop, VDD / VSS
     - 5.21 / 5.37 mV (0.43 / 0.45%)
     - 6.03 / 6.22 mV (0.50 / 0.52%)
     - 4.92 / 5.23 mV (0.41 / 0.44%)
   * - Supply EM at 1.25 times peak
     - judged at 7.5 ns
     - 51.6% of the derated limit (VDD Metal1)
     - 38.9% (VSS Metal1), at 8.68 ns
   * - Core clock trunk
     - judged at 133.3 MHz
     - worst 22.2% of the derated limit
     - worst 19.4%, at 115.2 MHz
   * - Mean core clock arrival, spread
     - 1.555 ns, 0.896 ns
     - the same
     - 1.711 ns, 0.759 ns
   * - Clock gates
     - 414 (410 inferred), 4,978 of 5,521 flops behind one
     - the same
     - 414 (410 inferred), 4,978 of 5,521 flops
   * - Scan chains
     - 897 flops on chains 1, 3 and 5, 896 on 0, 2 and 4, 88 on ``hclk``,
       54 on ``tck``
     - the same
     - 897 on chains 0, 3 and 5, 896 on 1, 2 and 4
   * - Cells
     - 24,575 synthesized (24,061 without buffers and ties), 33,054 placed
     - the same
     - 24,572 synthesized, 33,463 placed
   * - Spare field
     - 371 spares and 159 tie cells in 53 clusters, each type within 291 um
       of every row
     - the same
     - 16 taken, 327 left
   * - Utilization
     - 51.78% (51.55% without the spare field)
     - the same
     - 51.83%
   * - Wire length
     - 2,290,202 um, 249,870 vias
     - the same
     - 2,274,537 um, 247,997 vias
   * - Helical rate, peak window
     - 0.9181 rays per lane per cycle, 1,271 cycles
     - 0.9181, 1,271 cycles
     - 0.9181, 1,271 cycles
   * - DRC, LVS, antennas, router
     - 0 markers
     - 0 markers
     - 0 markers
   * - Coverage
     - 98.8% of lines, 98.6% of branches
     - the same
     - 98.8%, 98.6%
   * - Mutants
     - 27 of 30, 18 of 20 in control
     - the same
     - 27 of 30, 18 of 20
   * - Timing models against sign-off
     - worst 1.7 ps better (setup of ``tms``, slow)
     - the same
     - worst 2.1 ps better (hold of ``hresetn``, slow)
   * - Strict antenna deck
     - 0 markers in 31 rules
     - the same GDS
     - 0 markers

The project's power figures come from ``make power-figures``, which runs each
workload at the grade's period on the routed netlist and reads it with the
layout tool's power report. The idle window is 2,000 cycles, so it is shorter
at 7.5 ns. EM and the trunk are judged once, at the higher currents of the
133 MHz grade. The spare check found none of the spares in use.

What failed, was not run or stays open
--------------------------------------

- The targeted fixes that the plan named for the 7.5 ns classes were not
  made, because the classes closed without them. A ``bp_tready`` behind a
  skid buffer was not needed, so the 11-cycle lag and the queues are
  unchanged.
- The record of each grade in ``runs/signoff.csv`` comes from a whole run
  with ``--record`` ahead of the release commit, on the same DEF (sha256
  ``ee72533ae335...``). The release run compared its figures with both.
- The rebuilt release 1.2 layout was timed and its power read with the
  133 MHz configuration's ``timing`` checks and ``power`` check alone, in a
  copy of the project whose build folder held that layout. Its other checks
  were not run at 7.5 ns.
- The sign-off's ``rtl`` check leaves 258 of 18,984 compare points to random
  cycles and reports it as not a full proof. ``equiv`` proves the routed
  netlist against its synthesis.
- A metal-only change on release 2.0 with the patch scripts needs the base
  settings moved to release 2.0 (``BASE_COMMIT``, ``BASE_DEF_SHA256``,
  ``BASE_TARGET = final``). That was not tried.
- The block has no metal fill, and density was not checked. The SRAMs are
  black boxes in DRC and LVS. Dynamic drop was not analyzed.
- The layout tool's power report and the sign-off differ in the registers'
  internal power, and the cause was not found.
- Five mutants survive: 8, 14, 20, 104 and 106 (``doc/verification.rst``).
