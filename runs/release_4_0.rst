Release 4.0
===========

Release 4.0 is revision 3 of the block ``batken_tpr``: a new layout from the
whole flow that keeps release 3.1's outline, ports, pins, pin order, supply
taps, top-metal grid and macro places, so it drops into the same place. Its
function at the ports and in the registers is revision 2's, with the
``OUT_WAIT`` logic written beside the output register. It carries revision
3's identity (IDCODE 0x3B7E_0001, ``CONFIG`` 0x0000_0302). Inside, the macro
pins rest between accesses, registers load only when needed, the lanes' tags
ride in queues instead of shift registers, and the clock tree is rebuilt, so
the peak power falls under its goals at both grades. The derivative
``batken_tpr_1l`` stays at revision 2 and is built and signed off as in
release 3.1.

Release 4.0 is commit ``f869b0c``. The release run went from a fresh clone
with an empty build folder and an empty HOME, on this project's 15-core
machine:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release    81 min, both levels
   make handoff NUM_CORES=8                             1 min
   make check-antenna-strict NUM_CORES=8                12 min, 0 markers in 31 rules
   make power-figures NUM_CORES=8                       2 min
   make LEVEL=1l handoff NUM_CORES=8                    under 1 min
   make LEVEL=1l check-antenna-strict NUM_CORES=8       4 min, 0 markers in 31 rules
   make LEVEL=1l power-figures NUM_CORES=8              1 min
   total                                                103 min

``make signoff`` builds revision 3 of the block from the whole flow, checks
release 3.1's revised DEF by its hash as the start of the frozen check, signs
off both grades one after the other, and runs the own checks and the fill
checks. The derivative follows as in release 3.1: release 3.0's base, the
patch, the refill and its sign-off. The block's DEF (sha256
``a68f4aa2d21e...``) equals that of the development build of the same
commit. The commits after it add the queue proof and its make target, mend
two scripts of the bench and probe steps of CI, and change records and
documents. None of them changes the RTL, the flow's scripts or settings, or
the constraints. CI passed on ``d1b8d19`` in 546 s and on ``3cc2084`` in
656 s. After the release run, ``make revision NUM_CORES=4`` and
``make gds-compare`` in the same clone rebuilt release 3.1's revision 2 of
the block (release 3.0's base, the patch and the refill) and passed: only
Metal1 to Metal5 and Via1 to Via4 differ from the released GDS.

Verdicts
--------

.. code-block:: text

   PASS database: batken_tpr.def is release 3.1's DEF byte for byte (sha256 d1aad86df9a14d0803c8a7b4e37b3d9c7ac0a06ee90cb17ff69ebce1fc8f54f9)
   SIGNOFF FAIL batken_tpr (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL batken_tpr_133 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   PASS fill power: batken_tpr 80.602 mW with the fill (80.433 mW signed off), goal at most 82 mW
   PASS fill power: batken_tpr_133 93.205 mW with the fill (93.010 mW signed off), goal at most 94.9 mW
   PASS fill timing: 18 sessions, worst setup +0.1804 ns (batken_tpr_133 func slow_1p08V_125C), worst hold +0.0460 ns (batken_tpr scan_shift fast_1p32V_m40C)
   base: release 3.0 of batken_tpr_1l rebuilt, DEF sha256 0f0089058b46ba3b4cca9840ae9186bd4fe592df7230d9b89080274265cdc98f
   SIGNOFF PASS batken_tpr_1l: 31 passed; not applicable: rebuilt, levels, faults

The power goals are met at both grades, with the fill too. Each block
configuration passes every check but ``mutants``: 25 of the 30 mutants drawn
over all modules are caught, against 26. The control draw passes (18 of 20,
against 14). Both rows stand in ``signoff/pending`` with a reason that starts
with ``tool:``, and under ``--release`` an open item fails the run, so the
block is not signed off in this release. The survivors are below.

Mutants
-------

The draw comes from the text of each expression, so revision 3's new and
changed lines drew a new set. The five survivors of the first draw:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - What we found
   * - 8
     - ``b_bist_wen`` stuck at 0 in a bank's BIST read flag
     - Port B's read data register also loads after a BIST write. The BIST
       compares it only in the cycle after a read, so no output changes. The
       check's proof stops undecided at its frame limit.
   * - 14
     - ``!waiting[0]`` stuck at 1 in the coefficient reader
     - Lane 1 always wins the coefficient table when both lanes wait. This
       differs from the design only when lane 1 was served last and both
       lanes then wait together. It is a real difference that no run of the
       locked bench shows; we did not trace whether the bench reaches that
       state. ``make coef-order`` proves that the reader serves the lanes in
       turn, as the specification says, and fails on this mutant; CI runs
       it. It does not count in the sign-off's check.
   * - 15
     - one stored bit of the interpolation weight queue inverted
     - The bit toggles on each of the five edges between its write and its
       read and is inverted again where it is read, so no output changes.
       ``make mutant-proof`` proves this for the queue (and fails, as it
       must, for a seven-entry queue); CI runs it. The check's own proof
       stops undecided.
   * - 19
     - an address bit of the coefficient table inverted at every access
     - Every word is stored and read at the same wrong address. The check
       sets this kind aside only when its analysis finishes, which it does
       not at this size.
   * - 21
     - the lane clock gate held open
     - The gate's enable is the lane's wake or busy signal, so it closes only
       with nothing in flight, and the extra edges move empty stages. Only
       power changes, as far as we read the lane. The same analysis would
       set it aside.

A run of the mutants check alone with the sign-off's ``patience`` raised to
4 gave the same 25 of 30: its proofs stop at a count of frames, not at a
time. Four of the five survivors are of kinds that the check itself says it
proves or sets aside, which is why the rows start with ``tool:``. Survivor 14
is a gap of the locked bench, which the proof of the reader's order now
closes outside the sign-off.

Power by lever
--------------

Each lever was added on top of the last and taken through the whole flow to
the routed database, and the sign-off's power check was run on it (the
locked peak window of 1,271 cycles, typical corner, macros at their counted
accesses). The details are in the record Revision 3: power by lever.

.. table:: Peak power in mW, routed, without the fill

   ====  ==============================================  =======  ======  =========  =====  =====  =======  ========  ===========
   Step  Layout                                          Total    Macros  Registers  Clock  Logic  Total    Cells     Utilization
                                                         8.68 ns                                   7.5 ns   placed
   ====  ==============================================  =======  ======  =========  =====  =====  =======  ========  ===========
   0     Revision 2's function, release 3.1's flow       87.33    47.05   23.04      9.44   7.80   101.06   33,183    51.81%
   1     + clock tree                                    85.50    47.05   22.85      7.83   7.77   98.95    32,641    51.43%
   2     + macro pins at rest, loads only when needed    83.59    45.51   21.77      8.27   8.04   96.73    33,570    51.97%
   3     + tag queues (revision 3, released)             80.43    45.50   18.47      7.72   8.74   93.01    35,051    52.42%
   ====  ==============================================  =======  ======  =========  =====  =====  =======  ========  ===========

The groups at 8.68 ns are the sign-off's: macros (with the added joint-state
power), registers, clock network (tree cells and gates) and logic.

.. table:: Each lever at 8.68 ns

   ==================================================  =========  ==============  ============
   Lever                                               Saved, mW  Cell area, um2  uW per um2
   ==================================================  =========  ==============  ============
   Clock tree                                          1.83       -12,441         (area freed)
   Pins at rest, table write data, skid, tile tags     1.91       +17,659         0.11
   Tag queues                                          3.16       +14,619         0.22
   ==================================================  =========  ==============  ============

The cut needed with the fill was 5.5 mW at 8.68 ns and 6.4 mW at 7.5 ns. The
three levers took 6.90 and 8.05 mW, so the released layout reads 80.60 and
93.21 mW with the fill against 82.0 and 94.9 mW. Utilization stays within
51.2 to 53%, and no cell was added to hold the area.

Clock tree
----------

.. table:: Core clock tree, routed, the flow's extraction (``make clock-report``)

   ===================================  ==================  ==================
   Figure                               Before (step 0)     Revision 3
   ===================================  ==================  ==================
   Tree cells                           1,428 (21,414 um2)  1,215 (13,882 um2)
   Clock gates in the tree              410                 557
   Clock nets, largest fanout           1,839, 9            1,773, 8
   Wire capacitance                     20.9 pF             24.7 pF
   Insertion delay, min / mean / max    1.17 / 1.56 / 2.20  2.12 / 2.42 / 3.33 ns
   Spread at the registers              1.03 ns             1.21 ns
   Lane trees, cells and power          401, 4.22 mW        348, 2.91 mW
   Small gates' cells and power         834, 1.85 mW        645, 1.36 mW
   ===================================  ==================  ==================

Each small inferred gate drives one buffer at the centre of its flops, or its
flops directly on the shortest nets, instead of a pair of inverters. The
trees are built of inverters of drive 2 to 8 at a 150 ps slew aim. The
sign-off's clock checks pass at both grades: slew at the registers 139 ps at
the typical corner (at most 150), ``core_clk`` port skew 0.344 ns at the slow
corner (at most 0.5), and no driver over 8 loads (worst 8).

Timing
------

.. table:: Sign-off slack in ns, ``func`` and ``mbist`` (the same figures), routed

   =========  ==========================  ==========================  =============
   Grade      Setup slow / typ / fast     Hold slow / typ / fast      With the fill
   =========  ==========================  ==========================  =============
   8.68 ns    +1.365 / +1.967 / +2.292    +0.134 / +0.104 / +0.046    setup +1.365
   7.5 ns     +0.185 / +0.787 / +1.112    the same                    setup +0.180
   =========  ==========================  ==========================  =============

Hold in ``scan_shift`` at the fast corner is +0.0457 ns, the least of all,
and +0.0460 ns with the fill. Scan shift setup is +6.747 ns at 8.68 ns and
+5.567 ns at 7.5 ns (slow corner).

The worst ``core_clk`` paths at 7.5 ns, slow corner, ``func``, from the
sign-off's setup report:

.. code-block:: text

   Startpoint                                Endpoint                                          Slack (ns)
   fm_tvalid (input port)                    u_stream_in.pin_valid_q                           +0.185
   u_lane_0.u_interp.fraction_1[2]           u_lane_0.u_interp.view1_product_2[25]             +0.241
   u_lane_0.u_sequencer.token_q[6]           u_lane_0.u_geometry.product_d_1[30]               +0.246
   u_bank_5.u_macro (A_CLK)                  u_bank_5.a_dout_q[6]                              +0.265
   u_bank_5.u_macro (A_CLK)                  u_bank_5.a_dout_q[3]                              +0.269

The first is the stream's valid input under its port budget (arrival
5.6 ns after the launching register's clock, an input buffer and two
inverters of 0.57 ns to the pin register). The next two are a lane's
multipliers, 6.19 and 6.15 ns of logic between registers behind the lane's
clock gate. The last two are a bank's read, where the macro's clock to output
is 6.73 ns with the derate.

Supply and layout
-----------------

.. code-block:: text

   ir drop/VDD  0.41375 % (at most 1.6), 4.96 mV at core_clk_root9189 (8.68 ns)
   ir drop/VSS  0.44608 % (at most 1.6), 5.35 mV at core_clk_root9189 (8.68 ns); 0.516 % at 7.5 ns
   PASS supply EM: worst 52.3% of 60% of the LEF DC limit at 1.25 times the current of the sign-off run of batken_tpr_133 at 133.3 MHz (7.5 ns) (VDD Metal1)
   PASS clock trunk: 2 nets, 0 segments under 2 times minimum width (11 pin accesses of at most 1.5 um left out), worst current 23.2% of 60% of the LEF DC limit (core_clk_root9190 Metal3 0.2 um) at 133.3 MHz and 1.32 V
   PASS utilization 52.42% of the core, target 52% +/- 1, 35051 cells, 540 of them in the spare field
   PASS clock gates: 561 gates, 5238 of 5622 flops behind one
   PASS scan shift: 8 chains, longest 914 flops, 128 bits each came out in order
   PASS spares: 378 cells of 7 types in 54 clusters, every other input tied and output open, each type within 291 um of every row (limit 320)
   Metal2       38.2%     35 to 60%          26.6% at (800, 0)            45.3% at (0, 0)     25 to 75%  PASS

The frozen check passes in each of its 8 items at both grades (ports, pins,
pin order, outline, TopMetal1, TopVia1, TopMetal2, TopVia2: 0 changes
against release 3.1's revised DEF). DRC (590 rules and density), LVS
(135,093 instances, 35,642 nets, 255 ports), antennas (0 nets; the strict
deck 0 markers in 31 rules) and the fill probe pass.

.. image:: ../doc/layout.png
   :alt: Routed layout of revision 3 of the block

Function
--------

.. code-block:: text

   equiv outputs     103 of 103 outputs proved equal to the synthesised netlist
   equiv registers   5622 of 5622 registers' next states proved equal to the synthesised netlist
   rtl registers     5345 of 5622 registers' next states proved equal to the RTL
   rtl random        0 differences from the RTL in 64 random runs of 20000 cycles
   coverage lines    98.792 % (at least 90), 818 of 828 covered
   coverage branches 98.595 % (at least 90), 421 of 427 covered
   gatesim           11 runs pass on the synthesised and the final netlist, from seed1, seed2, seed3, ones
   xcheck            no unknown control output in 2379 samples over 4 reset phases (RTL and final netlist)
   views values      slow 463, typ 463, fast 463 port checks against sign-off, none better than it by more than 5 ps

The ``rtl`` check leaves 277 of 19,287 compare points to random cycles in
this run (258 to 277 over our runs), and says so. Helical throughput is
0.918 rays per lane per cycle at both grades, as released.

Power at idle and on the helical workload
-----------------------------------------

These are project figures, not the sign-off's, from ``make power-figures``
on the routed netlist at the typical corner, with each macro instance's
joint-state power added as the sign-off adds it in the peak window:

.. table:: mW

   ==========  ==========  ======  ======  =========  =============  =====
   Workload    Grade       Total   Macros  Registers  Clock network  Logic
   ==========  ==========  ======  ======  =========  =============  =====
   Idle        8.68 ns     2.90    0.01    0.76       2.13           0.01
   \           7.5 ns      3.33    0.01    0.86       2.45           0.01
   Helical     8.68 ns     61.35   35.08   11.33      7.55           7.40
   \           7.5 ns      70.96   40.60   13.09      8.72           8.55
   ==========  ==========  ======  ======  =========  =============  =====

Idle fell from 5.14 to 2.90 mW at 8.68 ns, because the BIST write enables
now rest at 0 and the macros are no longer charged a disabled BIST edge in
every cycle. The same method reads the peak window at 74.38 mW, lower than
the sign-off's 80.43 mW in the registers, as in every release since 1.1.

Derivative
----------

``batken_tpr_1l`` is unchanged at revision 2: the same base DEF, patch and
figures as release 3.1 (58.69 mW, 58.76 mW with the fill, against 64 mW;
setup +1.073 ns, hold +0.0295 ns; with the fill +0.985 and +0.030 ns). Its
``rtl`` check left 129 of 12,826 compare points to random cycles in this
run; a rebuild of release 3.1 gave 158.

What failed, was not run or stays open
--------------------------------------

- ``mutants`` on both block configurations, 25 of 30 against 26 (above).
  The block is not signed off in this release.
- No power recovery stage on the routed database (lever 4 of the plan). The
  goals were met without it.
- The levers were measured cumulatively, in one order. No lever was measured
  alone on top of revision 3, and the 7.5 ns figures of each step come from
  the layout closed for both grades.
- The power by lever was taken on the routed database, not at placement.
- Mutant 14's state was not traced in the bench. Its proof
  (``make coef-order``) was added after the release commit.
- The derivative's hand-off was run again in this run and its views checks
  passed; its files were not compared with release 3.1's.
