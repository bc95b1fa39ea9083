Release 1.1
===========

Release 1.1 is commit ``b61d309``. It adds clock gating throughout, a field of
spare cells and timing models that carry the sign-off's derates and clock
uncertainty. The function and the outline of 2,598 by 1,299 um are those of
release 1.0. It was built from a fresh clone with an empty build folder, in
one sequence on a machine of 15 cores:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release    11.6 min, synthesis to sign-off and own checks
   make handoff NUM_CORES=8                             0.9 min
   make check-antenna-strict NUM_CORES=8                8.8 min
   make power-figures                                   1.4 min

The sequence took 22.6 minutes in all.

The sign-off command ended in **SIGNOFF PASS** with nothing open:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        63 of 63 items passed, 101 s
   PASS  gatesim      20 of 20 items passed, 199 s
   PASS  power        5 of 5 items passed, 261 s
   PASS  ir           2 of 2 items passed, 329 s
   PASS  drc          3 of 3 items passed, 509 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS batken_tpr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock now holds the testbench and its four cases as well as the limits,
and the goals include at most 82.0 mW over the peak window. The command does
not write the record in a release run, so ``runs/signoff.csv`` was written by
a whole run with ``--record`` on ``3b3080b`` (SIGNOFF PASS, 29 passed,
committed as ``5a34152``). Between ``3b3080b`` and ``b61d309`` only pictures,
documents, checks and the probe's messages changed, and the routed DEF is the
same in both (sha256 ``b3a3924b...``). The release run compared all 19
recorded figures with its own and passed.

Every own check passed after the command:

.. code-block:: text

   PASS utilization 51.83% of the core, target 52% +/- 1, 33463 cells, 490 of them in the spare field
   PASS supply EM: worst 38.9% of 60% of the LEF DC limit at 1.25 times the sign-off current (VSS Metal1)
   PASS clock trunk: 2 nets, 0 segments under 2 times minimum width (9 pin accesses of at most 1.5 um left out), worst current 19.4% of 60% of the LEF DC limit (core_clk_root8539 Metal4 0.2 um)
   PASS table inputs: 0 faults in 840 input bits of 3 table macros
   PASS clock gates: 414 gates, 4978 of 5519 flops behind one
   PASS xcheck: no unknown control output in 2281 samples over 4 reset phases (RTL)
   PASS xcheck: no unknown control output in 2281 samples over 4 reset phases (routed netlist)
   PASS scan shift: 8 chains, longest 897 flops, 128 bits each came out in order (routed netlist)
   PASS spares: 343 cells of 7 types in 49 clusters, every input tied, no output connected, each type within 291 um of every row (limit 320)
   PASS strict antenna: 0 markers in 31 rules

Figures
-------

==================================  ==================================  ==================================
Figure                              Release 1.1                         Release 1.0
==================================  ==================================  ==================================
Setup, ``func`` and ``mbist``       +0.857 / +2.060 / +2.317 ns         +1.373 / +2.049 / +2.294 ns
Setup, ``scan_shift``               +7.168 / +7.736 / +8.073 ns         +6.483 / +7.412 / +7.897 ns
Hold, ``func`` and ``mbist``        +0.167 / +0.107 / +0.048 ns         +0.300 / +0.157 / +0.048 ns
Hold, ``scan_shift``                +0.167 / +0.107 / +0.048 ns         +0.300 / +0.157 / +0.048 ns
Power in the peak window            81.20 mW                            90.28 mW
Macros                              41.27 mW                            41.27 mW
Registers                           22.92 mW                            31.13 mW
Clock network with the gates        9.42 mW                             10.04 mW
Logic                               7.58 mW                             7.84 mW
Static drop, VDD / VSS              4.91 / 5.23 mV (0.41 / 0.44%)      5.36 / 5.73 mV (0.45 / 0.48%)
Supply EM at 1.25 times peak        38.9% (VSS Metal1)                  48.4% (VSS Metal1)
Tap current at 1.25 times peak      14.8 to 19.4 mA                     16.5 to 21.5 mA
Clock trunk                         worst 19.4%, 9.7% on the trunk      worst 19.2%, 9.6% on the trunk
Clock arrival spread at registers   0.76 ns                             0.31 ns
Clock gates                         4 of the RTL, 410 inferred          4 of the RTL, 7 inferred
Flops behind a gate                 4,978 of 5,519 (2,993 inferred)     4,037 of 5,500 (32 inferred)
Helical rate                        0.9181 rays per lane per cycle      0.9181
Peak window                         1,271 cycles                        1,271 cycles
Cells                               24,632 synthesized, 33,463 placed   29,465 synthesized, 36,480 placed
Spare field                         343 spares and 147 tie cells        none
Utilization                         51.83%                              52.15%
Wire length                         2,269,183 um, 247,767 vias          2,389,132 um, 276,061 vias
DRC, LVS, antennas, router          0 markers                           0 markers
Coverage                            98.8% of lines, 98.6% of branches   98.7% of lines, 98.5% of branches
Mutants                             27 of 30, 18 of 20 in control       27 of 30, 19 of 20 in control
==================================  ==================================  ==================================

Timing is given at the slow, typical and fast corner. The gate and flop counts
are those of ``make check-clock-gates``, and the synthesized netlist gives the
same counts as the routed one. The flops behind a gate include those of the
two lane gates, which gate most of each lane.

Power at idle and on the helical workload
-----------------------------------------

These are project figures, not the sign-off's. ``make power-figures`` runs
each workload on the routed netlist in the simulator, reads the dump into the
layout tool with the sign-off's typical SPEF and takes its power report, in
mW at the typical corner:

==============  ==============  =======  ======  =========  =============  =====
Workload        Release         Total    Macros  Registers  Clock network  Logic
==============  ==============  =======  ======  =========  =============  =====
Idle            1.1             5.02     1.54    1.16       2.31           0.01
\               1.0             8.43     1.41    3.43       3.58           0.01
Helical         1.1             60.83    30.88   14.26      9.23           6.47
\               1.0             66.24    30.80   18.76      9.96           6.72
Peak window     1.1             73.71    41.27   15.48      9.42           7.54
\               1.0             78.88    41.27   19.78      10.05          7.78
==============  ==============  =======  ======  =========  =============  =====

Release 1.0's figures are from the same target on its database
(``runs/power_1_0.rst``).

Idle is 2,000 core cycles of ``tb/tb_power_idle.sv``, which loads the tables,
sets ``RUN`` and holds the stream still. Helical runs from the first beat taken
to the last beat sent. The report reads the registers lower than the sign-off
does, 73.71 against 81.20 mW on the peak window, as it did for release 1.0
(``runs/power_1_0.rst``).

Memory BIST on the final netlist
--------------------------------

The sign-off's gatesim check ran ``+test=mbist`` on the routed netlist from
three random starts and from all ones. All four runs passed, each with all 11
macros passing, and the bench saw BIST active for 16,014, 16,014, 16,012 and
16,007 core cycles against a run of 16,006.

Timing models
-------------

The hand-off models carry the derates and clock uncertainty of the
functional constraints on every setup, hold and clock-to-output arc. The view
check times each budgeted port through the model as the level above would and
fails a port where the model reads better than sign-off by more than 5 ps. The
least margin (sign-off slack less model slack, in ps) was:

.. code-block:: text

   corner  setup                   hold                    output setup            output hold
   slow    -1.5 fm_tdata[42]       -2.1 hresetn            +47.9 ahb_hrdata[25]    +47.0 ahb_hrdata[21]
   typ     -1.4 scan_in[2]         -0.9 hresetn            +31.3 ahb_hrdata[20]    +30.7 ahb_hrdata[19]
   fast    -0.9 scan_in[3]         -0.6 hresetn            +22.3 scan_out[6]       +21.9 ahb_hrdata[4]

Release 1.0's models fail the same check at 1,382 port checks, mostly for the
missing uncertainty, with clock-to-output arcs up to 33.7 ps better than
sign-off at the slow corner.

Hand-off
--------

``make handoff`` wrote 17 files with the manifest below (commit ``b61d309``,
tree clean, sign-off PASS on the DEF with sha256 ``b3a3924b820d...``):

.. code-block:: text

   batken_tpr.gds             02cd1a9fe27f4553619d5945b6bf905677554b84fd5bcee89efb4897d135c962
   batken_tpr.lef             e91a31b075137ceaee795627254a7e2b8c647f80696391cae191f9073a711707
   batken_tpr.v               76c1e4852237296a1b1a100698dc760a94c596ec39ae792f8d122fe208b0828d
   batken_tpr_fast.lib        111350b28bc7549c4eeb9a3805abba472bf05579194c77c44e84b77795033433
   batken_tpr_fast.spef       dba94e91f86c7ff7f31af37aed952b4a8f7113526bf6aaa037015a23d9384d2e
   batken_tpr_func.sdc        fcff4b837c93f50f91a8878417e1841f0fd63cffc2ee36c45c5cf7c85e8e3c60
   batken_tpr_mbist.sdc       fcff4b837c93f50f91a8878417e1841f0fd63cffc2ee36c45c5cf7c85e8e3c60
   batken_tpr_scan_shift.sdc  9a2de759788eb3d11bb386fbc8f44cd0c1cc2a7879c16c1aba217db8cfcf6f49
   batken_tpr_slow.lib        0ccf82e0b3d1cad5d66ce09a4d9dccdcd681dda03a5363e1cfa09ca38a26e832
   batken_tpr_slow.spef       cc9ea7e403fa52c9ea3cd0c2e5cbcc0d54bdc4bac1b42267791d946cab2fe424
   batken_tpr_typ.lib         9fa68f3df0ff98c732126e95dc96ffe5ee733983d906424a335e4bf948b56ce6
   batken_tpr_typ.spef        4fe0a1fc9187ad5df90543c7784c4a471613cea6862d0bdde77c2a1b68103bd6
   clock_trunk_report.txt     132e2108573446f830dc1ea213564dc8dd092513edbef8e8cd64aff9bf9645da
   em_report.txt              eb351338b9935f6d56dc9a51e8bd6a06ef0a86eac9005642a10ccd1b794b3bc9
   ir_report.txt              53fb38aaf3aecb38e6c8b4c350ce15781b349783bd2c5cbde21b1aa9af2f976c
   pin_order.txt              79760d569549f0dffa2b9a22fcfcdbf83c11e15fdde4da46087956169cf2c077
   views_check.txt            e6ab5adb434cf953ac82538ace5fb2cb348e50d77af2683a65f6d7931a6eb455

What was not run or stays open
------------------------------

- Five mutants survive: 8, 14, 20, 104 and 106 (``doc/verification.rst``).
- Enable groups that keep a multiplexer are listed in the specification,
  section Clocks and crossings.
- The block has no metal fill, and density was not checked. The SRAMs are
  black boxes in DRC and LVS. Dynamic drop was not analyzed.
- The layout tool's power report and the sign-off differ by about 2.5 uW a
  clocked flop, and the cause was not found.
