Runs
====

Each run that decided something has a record of its own, linked from its row. Slack
is at the slow corner (1.08 V, 125 C) in mode ``func`` with 5% OCV, and area
counts standard cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `placement_first_pass <placement_first_pass.rst>`_, netlist ``158e35495111``
     - detailed placement
     - -1.231 (core_clk +0.258)
     - -1.231
     - -0.678 (ideal clocks)
     - 0.099 (global placement)
     - not routed
     - 1,667,374 (54.5%)
   * - Placement of netlist ``a653255f21c6``
     - detailed placement
     - +0.005
     - 0.000
     - -0.669 (ideal clocks)
     - 0.100 (global placement)
     - not routed
     - 1,667,835 (54.5%)
   * - `first_full_pass <first_full_pass.rst>`_, 2,520 um
     - detailed route
     - +1.317 (fast +2.431)
     - 0.000
     - +0.048 (fast), +0.139 (slow)
     - 0 (global route)
     - 0
     - 1,691,999 (55.3%)
   * - `fixed_outline <fixed_outline.rst>`_, 2,598 um, one macro root
     - detailed route
     - +1.100 (fast +2.440)
     - 0.000
     - +0.066 (fast), +0.126 (slow)
     - 0 (global route)
     - 0
     - 1,693,227 (52.1%)
   * - `fixed_outline <fixed_outline.rst>`_, 2,598 um, west and east macro buffers
     - detailed route
     - +1.196 (fast +2.320)
     - 0.000
     - +0.095 (fast), +0.240 (slow)
     - 0 (global route)
     - 0
     - 1,694,521 (52.1%)
   * - `shift_hold <shift_hold.rst>`_, 2,598 um, scan shift timed from the tree on
     - detailed route
     - +1.380 (fast +2.354)
     - 0.000
     - +0.075 (fast), +0.192 (slow), both modes
     - 0 (global route)
     - 0
     - 1,696,348 (52.2%)
   * - `shift_hold <shift_hold.rst>`_, whole sign-off on ``127ac6c``, the first SIGNOFF PASS
     - sign-off
     - +1.303
     - 0.000
     - +0.068 (worst over modes and corners)
     - 0 (global route)
     - 0
     - 1,696,348 (52.2%)
   * - `peak_grid <peak_grid.rst>`_, grid for the peak window, whole sign-off on ``433b0b7``
     - sign-off
     - +1.373 (fast +2.294)
     - 0.000
     - +0.048 (fast), +0.300 (slow), every mode
     - 0 (global route)
     - 0
     - 1,695,541 (52.2%)
   * - `release_1_0 <release_1_0.rst>`_, release run of ``d58e06d`` in a fresh clone
     - sign-off (``--release``), hand-off
     - +1.373 (fast +2.294)
     - 0.000
     - +0.048 (fast), +0.300 (slow), every mode
     - 0 (global route)
     - 0
     - 1,695,541 (52.2%)
   * - `power_1_0 <power_1_0.rst>`_, project power figures of release 1.0 (idle, helical, peak)
     - power report on the release database
     - as release 1.0
     - 0.000
     - as release 1.0
     - 0 (global route)
     - 0
     - 1,695,541 (52.2%)
   * - `clock_gating <clock_gating.rst>`_, whole sign-off with ``--record`` on ``3b3080b``
     - sign-off
     - +0.857 (fast +2.317)
     - 0.000
     - +0.048 (fast), +0.167 (slow), every mode
     - 0 (global route)
     - 0
     - 1,685,021 (51.8%)
   * - `release_1_1 <release_1_1.rst>`_, release run of ``b61d309`` in a fresh clone
     - sign-off (``--release``), hand-off
     - +0.857 (fast +2.317)
     - 0.000
     - +0.048 (fast), +0.167 (slow), every mode
     - 0 (global route)
     - 0
     - 1,685,021 (51.8%)
   * - `release_1_2 <release_1_2.rst>`_, release run of the metal-only patch in a fresh clone
     - sign-off (``--release``), hand-off
     - +0.857 (fast +2.317)
     - 0.000
     - +0.048 (fast), +0.167 (slow), every mode
     - incremental global route of 48 nets, no overflow reported
     - 0
     - 1,685,021 (51.8%)
   * - `release_2_0 <release_2_0.rst>`_, release 1.2's layout rebuilt from ``dabe1d8`` and timed at 7.5 ns
     - sign-off timing and power only
     - -0.323 (27 endpoints, fast +1.137)
     - -3.914
     - +0.048 (fast), +0.167 (slow), every mode
     - as release 1.2
     - 0
     - 1,685,021 (51.8%)
   * - `release_2_0 <release_2_0.rst>`_, release run of the whole flow at 7.5 ns in a fresh clone, both grades
     - sign-off (``--release``) of both grades, hand-off
     - +0.461 at 7.5 ns, +1.641 at 8.68 ns (fast +1.129 and +2.309)
     - 0.000
     - +0.040 (fast), +0.120 (slow), every mode
     - 1 gcell edge 1 track over the adjusted capacity, with free tracks (global route)
     - 0
     - 1,683,519 (51.8%)
   * - `release_2_1 <release_2_1.rst>`_, release 2.0's layout filled, release run in a fresh clone, both grades
     - sign-off (``--release``) of both grades with the density rules, fill checks, hand-off
     - +0.461 at 7.5 ns, +1.641 at 8.68 ns; with the fill +0.447 and +1.627
     - 0.000
     - +0.040 (fast), +0.120 (slow), every mode; the same with the fill
     - as release 2.0
     - 0, density rules included
     - 1,683,519 (51.8%)
   * - `derivative_first_pass <derivative_first_pass.rst>`_, ``batken_tpr_1l`` at 2,400 um, whole sign-off
     - sign-off of the derivative, unfilled GDS
     - +1.052 (fast +2.366)
     - 0.000
     - +0.043 (fast), +0.199 (slow), every mode
     - 0 (global route)
     - 53, density rules only (no fill yet)
     - 1,349,147 (48.8%)
   * - `derivative_first_pass <derivative_first_pass.rst>`_, ``batken_tpr_1l`` at the fixed outline, 2,325 um, whole sign-off, then ``--record``
     - sign-off of the derivative with the fill stage's GDS
     - +1.073 (fast +2.409)
     - 0.000
     - +0.027 (fast), +0.109 (slow), every mode
     - 0 (global route)
     - 0, density rules included
     - 1,347,469 (52.0%)
   * - `release_3_0 <release_3_0.rst>`_, first release run on ``b766254``, three configurations
     - sign-off (``--release``) of both levels; three fill checks of the derivative failed (make fault)
     - +0.461 at 7.5 ns and +1.641 at 8.68 ns (block), +1.073 (derivative)
     - 0.000
     - +0.040 and +0.027 (fast), every mode
     - 0 (global route)
     - 0, density rules included
     - 1,683,519 (51.8%) and 1,347,469 (52.0%)
   * - `release_3_0 <release_3_0.rst>`_, release run of ``4d39d61`` in a fresh clone, three configurations
     - sign-off (``--release``) of both levels, own and fill checks, hand-off of both levels
     - +0.461 at 7.5 ns and +1.641 at 8.68 ns (block), +1.073 (derivative)
     - 0.000
     - +0.040 and +0.027 (fast), every mode
     - 0 (global route)
     - 0, density rules included
     - 1,683,519 (51.8%) and 1,347,469 (52.0%)
   * - `derivative_power_estimate <derivative_power_estimate.rst>`_, the derivative's peak-window macro accesses counted and priced
     - simulation of the peak run, no layout
     - as release 3.0
     - 0.000
     - as release 3.0
     - as release 3.0
     - as release 3.0
     - 1,347,469 (52.0%)
   * - `release_3_1 <release_3_1.rst>`_, revision 2, release run of ``8d8a714`` in a fresh clone, three configurations
     - bases rebuilt, metal-only patch and refill, sign-off (``--release``) of both levels, own and fill checks, hand-off of both levels; block fails its power goal alone (pending)
     - +0.254 at 7.5 ns and +1.434 at 8.68 ns (block), +1.073 (derivative)
     - 0.000
     - +0.040 and +0.0295 (fast), every mode
     - 0 (patch route)
     - 0, density rules included
     - 1,683,519 (51.8%) and 1,347,469 (52.0%)
   * - `revision_3_power <revision_3_power.rst>`_, revision 3's levers, each step through the whole flow at 7.5 ns
     - routed database of each step, sign-off power only
     - not in the record (step 3 as release 4.0)
     - not in the record
     - not in the record
     - not in the record
     - not in the record
     - 1,672,117 (51.4%) to 1,704,395 (52.4%) over the four steps
   * - `release_4_0 <release_4_0.rst>`_, revision 3 of the block, release run of ``f869b0c`` in a fresh clone, three configurations
     - sign-off (``--release``) of both levels, own and fill checks, hand-off of both levels; block fails its mutants check alone (pending)
     - +0.185 at 7.5 ns and +1.365 at 8.68 ns (block), +1.073 (derivative)
     - 0.000
     - +0.046 and +0.0295 (fast), every mode
     - not in the record (block), 0 (patch route, derivative)
     - 0, density rules included
     - 1,704,395 (52.4%) and 1,347,469 (52.0%)
   * - `release_4_1 <release_4_1.rst>`_, new layouts of both levels from the whole flow, with the four mends of the RTL, three configurations
     - sign-off of both levels, own and fill checks, hand-off of both levels (record run of ``bb193be``, release run of ``2544156``); block open on its mutants check alone (pending), derivative SIGNOFF PASS; the hand-off stops at its view value check at both levels (open)
     - +0.101 at 7.5 ns and +1.281 at 8.68 ns (block), +0.609 (derivative)
     - 0.000
     - +0.024 and +0.058 (fast), every mode
     - not in the record; router violations 0 at both levels
     - 0, density rules included
     - 1,703,883 (52.4%) and 1,342,039 (51.8%)
   * - `release_4_2 <release_4_2.rst>`_, the TopMetal2 pairs 5 um apart (kit rule TM2.bR), new layouts of both levels from the whole flow, three configurations
     - sign-off of both levels, own checks (the recommended-rule check among them) and fill checks (record run of ``f4dcac6``); block open on its mutants check alone (pending), derivative SIGNOFF PASS
     - +0.101 at 7.5 ns and +1.281 at 8.68 ns (block), +0.609 (derivative)
     - 0.000
     - +0.024 and +0.058 (fast), every mode
     - not in the record; router violations 0 at both levels
     - 0, density rules included; recommended rules 0 markers
     - 1,703,883 (52.4%) and 1,342,039 (51.8%)
   * - `release_4_3 <release_4_3.rst>`_, a root buffer at the ``hclk`` and ``tck`` pins, both levels laid out again from the clock tree stage, three configurations
     - sign-off of both levels, own and fill checks, hand-off of both levels (record run of ``1361afb``, release run of ``d0501f7``); block open on its mutants check alone (pending), derivative SIGNOFF PASS; the hand-off completes at both levels
     - +0.216 at 7.5 ns and +1.396 at 8.68 ns (block), +0.580 (derivative)
     - 0.000
     - +0.015 and +0.065 (fast), every mode
     - not in the record; router violations 0 at both levels
     - 0, density rules included; recommended rules 0 markers
     - 1,703,051 (52.4%) and 1,342,113 (51.8%)
