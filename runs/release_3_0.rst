Release 3.0
===========

Release 3.0 adds the one-lane derivative ``batken_tpr_1l`` as a second
hardened level: one lane, four two-port 512x32 sample banks in place of eight
512x16, the same channel and coefficient tables, ports, clocks, modes and port
budgets, and an outline of its own, 2,325 by 1,162.5 um. It is built from the
block's RTL, with a top of its own and a bank reader in place of the crossbar,
and signed off under ``signoff/batken_tpr_1l.toml`` at 115.2 MHz. The block
``batken_tpr`` is unchanged: its synthesized netlist is release 2.1's byte for
byte, and so is its routed DEF.

Release 3.0 is commit ``4d39d61``. Records and docs follow it. The release run
went from a fresh clone with an empty build folder and an empty HOME, on a
machine of 15 cores:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release    63.1 min, both levels: flows, fills, both rebuilds, three sign-offs, own and fill checks
   make handoff NUM_CORES=8                             1.1 min
   make LEVEL=1l handoff NUM_CORES=8                    0.6 min
   make LEVEL=1l check-antenna-strict NUM_CORES=8       5.7 min, on the filled GDS: 0 markers in 31 rules
   make check-antenna-strict NUM_CORES=8                8.2 min, on the filled GDS: 0 markers in 31 rules
   make power-figures NUM_CORES=8                       2.0 min
   make LEVEL=1l power-figures NUM_CORES=8              1.0 min

The sequence took 81.5 minutes in all. ``make signoff`` builds and signs off
the block at both grades, runs its own checks and fill checks, and then runs
``make LEVEL=1l signoff``: the derivative's layout, fill, sign-off, own checks
and fill checks.

A first attempt on ``b766254``
------------------------------

The same sequence on ``b766254`` passed all three sign-offs and every own check,
but three of the derivative's fill checks failed:

.. code-block:: text

   SIGNOFF PASS batken_tpr_1l: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS density
   PASS fill-probe
   FAIL fill-rc (build/fill_checks_1l/fill-rc.log)
   FAIL fill-timing (build/fill_checks_1l/fill-timing.log)
   FAIL fill-power (build/fill_checks_1l/fill-power.log)

The extraction of the derivative's unfilled layout had read the block's DEF
against the derivative's macro views:

.. code-block:: text

   [WARNING ODB-0099] error: netlist component (u_bank_5.u_macro) is not defined
   [ERROR ODB-0421] DEF parser returns an error!

``make signoff`` of the block calls ``make LEVEL=1l signoff``, and the fill
extraction's DEF was an exported variable with a default, so the block's value
reached the derivative's make through the environment. The same checks had
passed when run as ``make LEVEL=1l fill-checks`` alone, which is how they were
tried before the release. ``4d39d61`` sets the variable for each level, and the
sequence was started again from a new clone. The synthesis netlist had the same
fault, found when the CI step ``ci-place-1l`` was first tried, and was
mended before ``b766254``. No other exported default differs between the levels.

Sign-off
--------

All three configurations ended in **SIGNOFF PASS** at the release bars, with
the lock compared, each record passed and the kit's density rules in the drc
check:

.. code-block:: text

   signoff 1.6d: batken_tpr (block, ihp-sg13g2)
   PASS  slack        63 of 63 items passed
   PASS  frozen       4 of 4 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS batken_tpr: 31 passed; not applicable: rebuilt, levels, faults

   signoff 1.6d: batken_tpr_133 (block, ihp-sg13g2)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS batken_tpr_133: 31 passed; not applicable: rebuilt, levels, faults

   signoff 1.6d: batken_tpr_1l (block, ihp-sg13g2)
   PASS  gatesim      22 of 22 items passed
   PASS  power        5 of 5 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS batken_tpr_1l: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks and fill checks of the block passed with release 2.1's figures
(EM worst 51.6% at the 133 MHz grade's currents, trunk 22.2%, utilization
51.78%, the fill's timing and power as at release 2.1). Those of the
derivative:

.. code-block:: text

   PASS utilization 51.96% of the core, target 52% +/- 1, 20388 cells, 470 of them in the spare field
   PASS supply EM: worst 41.5% of 60% of the LEF DC limit at 1.25 times the current of the sign-off run of batken_tpr_1l at 115.2 MHz (8.68 ns) (VSS Metal1)
   PASS clock trunk: 2 nets, 0 segments under 2 times minimum width (11 pin accesses of at most 1.5 um left out), worst current 16.4% of 60% of the LEF DC limit (core_clk_root6903 Metal5 0.2 um) at 115.2 MHz and 1.32 V
   PASS clock gates: 274 gates, 3022 of 3541 flops behind one
   PASS scan shift: 8 chains, longest 567 flops, 128 bits each came out in order
   PASS spares: 329 cells of 7 types in 47 clusters, every other input tied and output open, each type within 296 um of every row (limit 320)
   PASS fill probe: the sign-off's extraction gives the same parasitics with the fill in the database
   PASS fill timing: 9 sessions, worst setup +1.0646 ns (batken_tpr_1l func slow_1p08V_125C), worst hold +0.0278 ns (batken_tpr_1l func fast_1p32V_m40C)
   PASS fill power: batken_tpr_1l 49.833 mW with the fill (49.760 mW signed off), goal at most 64 mW

The block's DEF is release 2.0's byte for byte, and both rebuilds found their
hashes:

.. code-block:: text

   PASS database: batken_tpr.def is release 2.0's DEF byte for byte (sha256 ee72533ae335a9cce02cf8367c14d3454bb6f05adf1d3e6f3535a93b0f21eaac)
   base: release 2.0 rebuilt, DEF sha256 ee72533ae335a9cce02cf8367c14d3454bb6f05adf1d3e6f3535a93b0f21eaac
   frozen-start: release 1.1 rebuilt, DEF sha256 b3a3924b820d299001e14a29ae4342089b24c894560e643615784fbd4fb5dcc9

The derivative's DEF (sha256 ``0f0089058b46...``) is the one that its record
run was made on (``runs/derivative_first_pass.rst``), so its record passed.

The derivative
--------------

Figures of the derivative's sign-off and of its own and fill checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Limit or plan
   * - Setup, func and mbist, slow / typical / fast (ns)
     - +1.073 / +2.196 / +2.409
     - >= 0
   * - Setup, scan_shift, slow (ns)
     - +7.289
     - >= 0
   * - Hold, every mode, slow / typical / fast (ns)
     - +0.109 / +0.062 / +0.027
     - >= 0
   * - With the fill, worst setup / hold (ns)
     - +1.065 (func, slow) / +0.028 (func, fast)
     - >= 0
   * - Power in the peak window (mW)
     - 49.76; with the fill 49.83
     - 64.0 (plan's estimate about 61)
   * - Macros / registers / clock / logic (mW)
     - 26.97 / 13.26 / 6.30 / 3.23
     -
   * - Peak window
     - 1,271 cycles, odd-row share 1.000
     - at least 1,000 cycles
   * - Helical throughput (rays per lane per cycle)
     - 0.9925
     - at least 0.6
   * - Static drop at peak
     - 0.30% (3.57 mV)
     - 1.6%
   * - Supply EM at 1.25 times peak
     - worst 41.5% (VSS Metal1); taps 7.4 to 9.4 mA, 11.7 mA scaled at most
     - 60% of the LEF DC limit
   * - Clock trunk at 115.2 MHz
     - 0 segments under twice minimum width, worst 16.4%
     - 60%
   * - Utilization, cells
     - 51.96%, 20,388 placed
     - 52% +/- 1, under 44,000
   * - Fill's added capacitance, typical
     - clock +0.096 pF (0.73%), data +8.59 pF (4.49%), 0.471 pF switched a cycle
     -
   * - Density, tightest window
     - Metal2 30.2% at (1200, 0)
     - 25%
   * - Mutants, coverage
     - 28 of 30, 18 of 20; lines 98.8%, branches 98.6%
     - 26 of 30, 14 of 20; 90%

Worst paths at the slow corner on the sign-off's extraction (``make LEVEL=1l
paths`` on ``runs/paths_1l.txt``, without the 5% derate that the sign-off adds):

.. code-block:: text

   Startpoint: u_lane_0.u_sequencer.set_q[99]$_DFFE_PP_
   Endpoint: u_lane_0.u_geometry.product_c_1[30]$_DFF_P_
                                        1.408   slack (MET)
   Startpoint: u_bank_1.u_macro
   Endpoint: u_bank_1.b_dout_q[3]$_DFFE_PP_
                                        1.642   slack (MET)
   Startpoint: u_table_odd.u_macro
   Endpoint: u_table_odd.dout_q[28]$_DFFE_PP_
                                        1.708   slack (MET)
   Startpoint: u_lane_0.u_interp.weight_4[2]$_DFF_P_
   Endpoint: u_lane_0.u_interp.view_product_5[31]$_DFF_P_
                                        1.163   slack (MET)

The bank read path (design review, P5) has the macro's clock 0.94 ns after the
edge and its read data at 7.88 ns, 6.95 ns of access, and the register's
clock 1.42 ns late, so it keeps +1.64 ns; the plan allowed for about 1.6 ns
with the early macro clock.

Hand-off and power figures
--------------------------

Both hand-offs passed their view checks. The derivative's timing models lie at
most 1.0 ps better than the sign-off (setup of ``fm_tdata[16]``, slow corner),
the block's as at release 2.1. The project's power figures of the derivative at
the typical corner, from gate-level runs of the routed netlist, are 4.35 mW
idle, 32.13 mW on the helical workload and 45.21 mW in the peak window, where
the sign-off reads 49.76 mW; the block's are release 2.1's (5.12 and 61.12 mW
at 8.68 ns).


What was not checked
--------------------

- The derivative's taps and straps keep the block's sizes. Its solved currents
  were judged against them, not used to redraw them.
- Slew, capacitance and fanout limits were judged by the sign-off on the
  unfilled extraction only, at both levels.
- No chip-level run: flat timing of either block in a chip, and the chip's own
  fill around the no-fill markers, are left to integration.
