Release 3.1
===========

Release 3.1 is revision 2 of both parts, made with new metal and via masks
only on their released, filled layouts: the block ``batken_tpr`` on release
2.1's (DEF sha256 ``ee72533ae335...``, both grades) and the derivative
``batken_tpr_1l`` on release 3.0's (``0f0089058b46...``). Revision 2 adds
``STATUS.OUT_WAIT``, registered beside the output register, sets
``CONFIG.REVISION`` to 2 and raises the IDCODE version to 2. The released
RTL and scripts stay as they are; ``eco/revision2.patch`` is applied by make
to a copy, and the patch flow maps the difference between that copy's
synthesis and each base's routed netlist onto spare cells.

Release 3.1 is commit ``8d8a714``. Records and docs follow it. The release
run went from a fresh clone with an empty build folder and an empty HOME:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release    67 min, both levels: bases, patches, refills, three sign-offs, own and fill checks
   make handoff NUM_CORES=8                             1 min
   make check-antenna-strict NUM_CORES=8                8 min, on the revised GDS: 0 markers in 31 rules
   make power-figures NUM_CORES=8                       stopped at once (below)
   make LEVEL=1l handoff NUM_CORES=8                    under 1 min
   make LEVEL=1l check-antenna-strict NUM_CORES=8       5 min, 0 markers in 31 rules
   make LEVEL=1l power-figures NUM_CORES=8              stopped at once

``make signoff`` rebuilds each level's released database and filled GDS from
release 3.0's commit and checks the DEF's hash, synthesizes the patched copy,
runs the patch and the refill, signs off the configurations, and runs the own
checks and the fill checks, which include the comparison of the revised GDS
with the released one. The block runs first, then ``make LEVEL=1l signoff``.

Verdicts
--------

.. code-block:: text

   base: release 3.0 of batken_tpr rebuilt, DEF sha256 ee72533ae335a9cce02cf8367c14d3454bb6f05adf1d3e6f3535a93b0f21eaac
   SIGNOFF FAIL batken_tpr (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
           fail power_mw: 87.355 (at most 82) [open: 87.36 mW against 82.0 ...]
   SIGNOFF FAIL batken_tpr_133 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
           fail power_mw: 101.09 (at most 94.9) [open: ...]
   FAIL fill-power (build/fill_checks/fill-power.log)
     FAIL fill power: batken_tpr 87.528 mW with the fill (87.355 mW signed off), goal at most 82 mW
     FAIL fill power: batken_tpr_133 101.285 mW with the fill (101.086 mW signed off), goal at most 94.9 mW
   base: release 3.0 of batken_tpr_1l rebuilt, DEF sha256 0f0089058b46ba3b4cca9840ae9186bd4fe592df7230d9b89080274265cdc98f
   SIGNOFF PASS batken_tpr_1l: 31 passed; not applicable: rebuilt, levels, faults

The block's two configurations pass every check but the power goal, which
stands in ``signoff/pending`` with its figure. The configurations now add to
each macro instance the power that the sign-off's pricing of independent
enables leaves out of the counted accesses (record Macro power of the
derivative's peak window): with it the block draws 87.36 mW against 82.0 at
8.68 ns and 101.09 mW against 94.9 at 7.5 ns, goals that it had met only
under that pricing since release 1.1. A metal-only revision has no lever on
the power of macros, registers or clock, so no attempt was made here. Under
``--release`` an open item fails the run. Every other check of both
configurations passed, the record included.

The patch
---------

Both levels take the same change. The mapping finds six registers whose next
state differs: the two added ones, bits 4 and 9 of the bridge's read data
(``STATUS.OUT_WAIT`` and ``CONFIG.REVISION``) and bits 28 and 29 of the TAP's
data register (the IDCODE version). Each changed register keeps its old data
and gains an OR with a short product of base nets, proved by SAT. The wait
register's anchor is the ``bp_*`` pins; the sticky bit's is its own module.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - ``batken_tpr``
     - ``batken_tpr_1l``
   * - Registers added, changed
     - 2, 4
     - 2, 4
   * - Spares taken (flops, gates)
     - 19 (2, 17)
     - 23 (2, 21)
   * - Wait register
     - ``spare_flop_18_5`` at (2471.0, 665.3), 127.3 um from the ``bp_*`` pins, its two gates within 15.4 um
     - ``spare_flop_16_5`` at (2204.6, 665.3), 120.3 um from the pins
   * - ``STATUS.OUT_WAIT``
     - ``spare_flop_13_5`` at (1708.3, 665.3), 203.5 um from the register file's centre
     - ``spare_flop_11_4`` at (1515.8, 601.0), 64.0 um
   * - Load on ``bp_tready``
     - 2.84 fF on its input buffer's net (5.35 fF before)
     - 2.84 fF (2.76 fF before)
   * - Scan chains that took a flop
     - 3 and 5, now 898 flops each
     - 3 and 5, now 568 each
   * - Nets touched, rerouted
     - 58, 62 (4 neighbours freed within 2 um, no clock net)
     - 65, 65 (no neighbour)
   * - Router
     - first route 2 violations, 0 after freeing the neighbours
     - first route 0 violations
   * - DRC in the whole layout, antennas
     - 0, 0
     - 0, 0
   * - Cells added, removed, resized, moved
     - 0 (sign-off frozen)
     - 0

The spares taken are listed by name, type, place and role in the integration
notes, section Revision 2. The spare check passes on both revised layouts
with the taken ones listed (block 19 of 371, derivative 23 of 329; the rest
tied, each type within 291 and 296 um of every row).

The flow's own timing of the ``bp_tready`` paths, slow corner, without the
sign-off's 5% derate:

.. code-block:: text

   batken_tpr, 7.5 ns      base, extracted +0.586   placement estimate +0.483 -> patched +0.439   patched, extracted +0.536
   batken_tpr_1l, 8.68 ns  base, extracted +1.913   placement estimate +1.628 -> patched +1.548   patched, extracted +1.829

The sign-off reads the block's ``bp_tready`` paths at 7.5 ns at +0.412 ns
(+0.461 ns released).

Each flop takes its clock from the nearest ungated ``core_clk`` leaf net with
room under the fanout limit. That net keeps every base wire and via, and
gains only the new branch:

.. code-block:: text

   clock branch: clknet_leaf_4_core_clk_branch8922: 31 base pieces, 0 lost, 6 added on Metal2 Metal3 Via1 Via2, 0 off Metal2-Metal4
   clock branch: clknet_leaf_33_core_clk_branch8920: 39 base pieces, 0 lost, 15 added on Metal2 Metal3 Via1 Via2, 0 off Metal2-Metal4
   PASS clock branch: 2 nets
   clock branch: clknet_leaf_28_core_clk_branch6902: 25 base pieces, 0 lost, 9 added on Metal2 Metal3 Via1 Via2, 0 off Metal2-Metal4
   clock branch: clknet_leaf_17_core_clk_branch6902: 39 base pieces, 0 lost, 5 added on Metal2 Metal3 Via1 Via2, 0 off Metal2-Metal4
   PASS clock branch: 2 nets

Setup (slow corner) and hold (fast corner and slow corner) of the base sinks
of those nets, before and after, and of the new flop, from the flow's own
extracted timing without the fill:

==============================================  =====  ================  ================  ================  =====================
Clock net                                       Sinks  Setup slow (ns)   Hold fast (ns)    Hold slow (ns)    New flop setup / hold
==============================================  =====  ================  ================  ================  =====================
``clknet_leaf_4_core_clk_branch8922`` (block)   2      +2.162 -> +2.127  +0.254 -> +0.268  +0.725 -> +0.757  +2.261 / +0.214
``clknet_leaf_33_core_clk_branch8920`` (block)  4      +4.264 -> +4.281  +0.118 -> +0.120  +0.363 -> +0.369  +0.691 / +0.241
``clknet_leaf_28_core_clk_branch6902`` (1l)     5      +2.857 -> +2.796  +0.282 -> +0.246  +0.769 -> +0.689  +3.456 / +0.226
``clknet_leaf_17_core_clk_branch6902`` (1l)     7      +2.777 -> +2.774  +0.166 -> +0.163  +0.513 -> +0.506  +1.786 / +0.223
==============================================  =====  ================  ================  ================  =====================

The block's figures are at 7.5 ns and the derivative's at 8.68 ns. The
patch pictures show the taken spares in yellow, the new registers in red
and the patch's nets in green: ``doc/eco_r2.png`` and ``doc/eco_r2_1l.png``.

How the patch was closed
------------------------

The patch flow of release 1.2 rerouted every touched net and mapped each
gate midway between its inputs and its register. The first runs of this
release's flow showed four faults, each fixed in the flow and not in the RTL:

- On the block the CONFIG bit was rebuilt from the address bits with 22
  spare gates across the die; its long wires broke six antenna rules, and
  one taken spare left a Metal1 spacing fault beside its tied neighbour.
  The mapper now also searches the base nets of the register's own read-data
  decode for the old-data-or-product patch and keeps each refuted candidate's
  counterexample (4 gates), and that spare is left out
  (``eco/avoided_spares.txt``).
- The sign-off's electrical check failed ``port_buffers`` on the derivative
  (``bp_tready meets logic with no buffer``): the patch had tapped the port
  net itself, as release 1.2 did. It now taps the input buffer's output.
- The derivative missed setup by 1.325 ns at ``bridge_rdata[9]`` (a weak
  decode gate driving 114 fF to a spare far from the register), and the
  block broke the fanout limit (9 loads) and later lost 0.58 ns on
  ``bridge_rdata[1]`` to ``[3]`` through a load on a weak NOR of their
  decode. The mapper now reads the base's slack and loads of every net,
  leaves out nets at the fanout limit or with less slack than the patch needs
  (3.0 ns on the derivative, 0.8 ns on the block at 7.5 ns, where no decode
  net has more), places each gate toward its latest input and its register,
  an inverter of a base net beside that net's driver, and gives the changed
  registers first pick of the spares.

Before the release run, the sign-off's slack, electrical and frozen checks
passed on both revised layouts, and a whole run of each configuration on
the revised layouts passed every check but the record (the derivative) and
the block's power goal; ``--record --only`` runs then renewed the figures
that revision 2 and the added macro power had moved.

GDS and fill
------------

The refill clears the metal fill within 3 um of every wire and via that
changed (2 um above and below for clock wires) and fills there again with
the fill stage's own rules and the revised DEF's keep-outs:

.. code-block:: text

   batken_tpr
   refill: 62 nets listed, 2 of them clock nets, 62 with changed wires
   refill: Metal1  cleared   322 pieces    927.50 um2, refilled   424 pieces   1047.00 um2, area redone   5633.64 um2
   refill: Metal2  cleared   509 pieces   1536.00 um2, refilled   432 pieces    891.50 um2, area redone  15652.51 um2
   refill: Metal3  cleared  1900 pieces   5220.00 um2, refilled  1515 pieces   3227.50 um2, area redone  41170.31 um2
   refill: Metal4  cleared  1470 pieces   5222.00 um2, refilled  1330 pieces   2800.75 um2, area redone  24781.32 um2
   refill: Metal5  cleared   566 pieces   2465.50 um2, refilled   645 pieces   1343.00 um2, area redone   7870.48 um2
   refill: 11 of 32 tiles redone, 32 checked, on 4 workers in 32.1 s
   batken_tpr_1l
   refill: 65 nets listed, 2 of them clock nets, 65 with changed wires
   refill: Metal1  cleared   118 pieces    312.25 um2, refilled    90 pieces    177.00 um2, area redone   4181.68 um2
   refill: Metal2  cleared   664 pieces   2003.50 um2, refilled   480 pieces    980.25 um2, area redone  18710.55 um2
   refill: Metal3  cleared  2315 pieces   8285.00 um2, refilled  1889 pieces   3956.75 um2, area redone  45522.44 um2
   refill: Metal4  cleared   974 pieces   3250.50 um2, refilled   863 pieces   1741.50 um2, area redone  29018.50 um2
   refill: Metal5  cleared   202 pieces    716.25 um2, refilled   365 pieces    903.25 um2, area redone   7463.29 um2
   refill: 12 of 32 tiles redone, 32 checked, on 4 workers in 25.7 s

The comparison with the released GDS, flattened, layer by layer:

.. code-block:: text

   batken_tpr
   layer                   changed um2  areas  texts  verdict
   Metal1 8/0                    72.46     25      0  changed
   Metal1 8/22                 1237.01     16      0  changed
   Metal2 10/0                  366.49     43      0  changed
   Metal2 10/22                1255.36     40      0  changed
   Via1 19/0                      3.22     34      0  changed
   Via2 29/0                     10.16     76      0  changed
   Metal3 30/0                 1433.45     41      0  changed
   Metal3 30/22                3992.10     72      0  changed
   Via3 49/0                      3.75     79      0  changed
   Metal4 50/0                  669.38     48      0  changed
   Metal4 50/22                3768.04     41      0  changed
   Via4 66/0                      1.08     24      0  changed
   Metal5 67/0                  213.35     14      0  changed
   Metal5 67/22                1883.84     14      0  changed
   PASS gds-compare: only Metal1 to Metal5 and Via1 to Via4 differ

   batken_tpr_1l
   layer                   changed um2  areas  texts  verdict
   Metal1 8/0                    29.30     24      0  changed
   Metal1 8/22                  226.75     23      0  changed
   Metal2 10/0                  566.91     29      0  changed
   Metal2 10/22                1576.71     49      0  changed
   Via1 19/0                      3.79     33      0  changed
   Via2 29/0                     10.38     68      0  changed
   Metal3 30/0                 1371.46     42      0  changed
   Metal3 30/22                6474.30    102      0  changed
   Via3 49/0                      5.09     84      0  changed
   Metal4 50/0                  961.46     37      0  changed
   Metal4 50/22                2597.85     50      0  changed
   Via4 66/0                      0.97     22      0  changed
   Metal5 67/0                  251.13      9      0  changed
   Metal5 67/22                 971.18     10      0  changed
   PASS gds-compare: only Metal1 to Metal5 and Via1 to Via4 differ

A GDS with one Activ fill square of the released GDS moved by a few um, or
with one TopMetal1 strap widened, fails the comparison
(``make gds-compare-cases``, run on the block during development); CI runs
the same on two small generated layouts. The GDS writers had set a KLayout
option that does not exist, so each build wrote the time into every cell;
they now write no dates, and two builds give the same bytes. The hand-off
manifest gives each GDS's hash.

Own checks and fill checks
--------------------------

.. code-block:: text

   batken_tpr
   PASS database: batken_tpr.def is release 3.0's DEF byte for byte (sha256 ee72533ae335a9cce02cf8367c14d3454bb6f05adf1d3e6f3535a93b0f21eaac)
   PASS utilization 51.78% of the core, target 52% +/- 1, 33054 cells, 530 of them in the spare field
   PASS supply EM: worst 53.2% of 60% of the LEF DC limit at 1.25 times the current of the sign-off run of batken_tpr_133 at 133.3 MHz (7.5 ns) (VDD Metal1)
   PASS clock trunk: 2 nets, 0 segments under 2 times minimum width (8 pin accesses of at most 1.5 um left out), worst current 22.2% of 60% of the LEF DC limit (core_clk_root8923 Metal4 0.2 um) at 133.3 MHz and 1.32 V
   PASS table inputs: 0 faults in 840 input bits of 3 table macros (447 from flops without reset, 387 from tie cells, 6 from gates on such flops, 6 clock pins left out)
   PASS clock gates: 414 gates, 4978 of 5523 flops behind one
   PASS xcheck: no unknown control output in 2379 samples over 4 reset phases, STATUS 00000001 after each (RTL)
   PASS xcheck: no unknown control output in 2379 samples over 4 reset phases, STATUS 00000001 after each (/work/release_3_1/build/flow/eco/final/batken_tpr.v)
   PASS scan shift: 8 chains, longest 898 flops, 128 bits each came out in order (/work/release_3_1/build/flow/eco/final/batken_tpr.v)
   PASS spares: 371 cells of 7 types in 53 clusters, 19 taken as listed, every other input tied and output open, each type within 291 um of every row (limit 320)
   batken_tpr_1l
   PASS database: batken_tpr_1l.def is release 3.0's DEF byte for byte (sha256 0f0089058b46ba3b4cca9840ae9186bd4fe592df7230d9b89080274265cdc98f)
   PASS utilization 51.96% of the core, target 52% +/- 1, 20388 cells, 470 of them in the spare field
   PASS supply EM: worst 42.1% of 60% of the LEF DC limit at 1.25 times the current of the sign-off run of batken_tpr_1l at 115.2 MHz (8.68 ns) (VSS Metal1)
   PASS clock trunk: 2 nets, 0 segments under 2 times minimum width (11 pin accesses of at most 1.5 um left out), worst current 16.4% of 60% of the LEF DC limit (core_clk_root6903 Via4_YX (1 cuts)) at 115.2 MHz and 1.32 V
   PASS table inputs: 0 faults in 840 input bits of 3 table macros (447 from flops without reset, 387 from tie cells, 6 from gates on such flops, 6 clock pins left out)
   PASS clock gates: 274 gates, 3022 of 3543 flops behind one
   PASS xcheck: no unknown control output in 2379 samples over 4 reset phases, STATUS 00000001 after each (RTL)
   PASS xcheck: no unknown control output in 2379 samples over 4 reset phases, STATUS 00000001 after each (/work/release_3_1/build/flow_1l/eco/final/batken_tpr_1l.v)
   PASS scan shift: 8 chains, longest 568 flops, 128 bits each came out in order (/work/release_3_1/build/flow_1l/eco/final/batken_tpr_1l.v)
   PASS spares: 329 cells of 7 types in 47 clusters, 23 taken as listed, every other input tied and output open, each type within 296 um of every row (limit 320)

The fill checks passed at both levels but the block's fill power, whose
goal is the same as the sign-off's: gds-compare, density, fill-probe, fill-rc
and fill-timing pass on both, with the filled layout's worst setup +0.131 ns
(block at 7.5 ns, ``spare_flop_13_5``, +0.254 ns unfilled) and +0.985 ns
(derivative), and worst hold +0.040 and +0.030 ns at the fast corner. The
derivative draws 58.76 mW with the fill against 64.

Hand-off
--------

.. code-block:: text

   batken_tpr
   handoff: the abstract is release 3.0's
   PASS views pins: 253 signal pins on their edges, layers and positions
   PASS views obstructions: Metal1, Metal2, Metal3, Metal4, Metal5 obstructed over the whole block
   PASS views supply: 10 taps of 24 by 10 um at the sign-off's sources
   PASS views arcs: clocks marked and 1137 arcs present at the budgeted ports of slow, typ, fast
   PASS views values: slow 462, typ 462, fast 462 port checks against sign-off, none better than it by more than 5 ps
   PASS views sdc: 3 modes resolved, with the specification's clock periods
   PASS views pins: 253 signal pins on their edges, layers and positions
   PASS views obstructions: Metal1, Metal2, Metal3, Metal4, Metal5 obstructed over the whole block
   PASS views supply: 10 taps of 24 by 10 um at the sign-off's sources
   PASS views arcs: clocks marked and 1137 arcs present at the budgeted ports of slow, typ, fast
   PASS views values: slow 462, typ 462, fast 462 port checks against sign-off, none better than it by more than 5 ps
   PASS views sdc: 3 modes resolved, with the specification's clock periods
   handoff: 29 files in build/handoff/MANIFEST.tsv, commit 8d8a7146fc41, tree clean, sign-off batken_tpr FAIL, batken_tpr_133 FAIL
   batken_tpr_1l
   handoff: the abstract is release 3.0's
   PASS views pins: 253 signal pins on their edges, layers and positions
   PASS views obstructions: Metal1, Metal2, Metal3, Metal4, Metal5 obstructed over the whole block
   PASS views supply: 10 taps of 24 by 10 um at the sign-off's sources
   PASS views arcs: clocks marked and 1137 arcs present at the budgeted ports of slow, typ, fast
   PASS views values: slow 459, typ 461, fast 461 port checks against sign-off, none better than it by more than 5 ps
   PASS views sdc: 3 modes resolved, with the specification's clock periods
   handoff: 23 files in build/handoff_1l/MANIFEST.tsv, commit 8d8a7146fc41, tree clean, sign-off batken_tpr_1l PASS
   GDS sha256 in the manifests: batken_tpr dfa8d09556be..., batken_tpr_1l 464a7d0794a6...

The abstract of each revised database equals the released one pin by pin;
the database read from DEF lists the supply pins first, so the comparison no
longer takes the file's order.

Power figures
-------------

``make power-figures`` stopped at its first bench run at both levels:

.. code-block:: text

   [691000] ERROR CONFIG 00000202, expected 00000002
   FAIL power simulation helical: no BENCH PASS, simulator exit 0

The project's power simulation read the released design file with the
revised netlist. ``412f254`` gives it the revision's design file and changes
nothing else; the same clone, checked out at it, ran ``make power-figures``
and ``make LEVEL=1l power-figures`` on the release run's layouts (2.1 and
0.9 min). Idle and helical: 5.14 and 61.14 mW at 8.68 ns, 5.91 and 70.72 mW
at 7.5 ns, and 4.36 and 32.15 mW on the derivative, from the router's power
report, whose macro figures keep the independent pricing.

CI (``.ci/run``, 23 steps) passed on ``8d8a714`` in a fresh clone with an
empty HOME in 9.1 min, run beside the release run.

Compare points left to random cycles
------------------------------------

The sign-off's ``rtl`` check proves most compare points and leaves the rest,
products of the geometry unit, to 20,000 random cycles. On the block's
release 2.0 DEF (sha256 ``ee72533ae335...``) and sign-off version 1.6d it left
258 of 18,984 in release 2.0's record, and 275 in two runs here with release
3.0's RTL (4 and 8 threads), 276 with release 2.0's RTL. Revision 2 leaves
258 of 18,990 in the release run at 8.68 ns and 277 at 7.5 ns on the same netlist (277 also in the whole run before it), and the derivative 129 of 12,826. We could not tie the difference to an input, since netlist,
layout and sign-off version were the same, so the README gives the range.

Not checked
-----------

- The project's audit of the refilled fill against the revised keep-outs
  was run during development, not on the final patch; the sign-off's density
  rules and DRC ran on both revised GDS.
- The exact cycle in which ``OUT_WAIT`` rises is not visible at the ports
  (verification note, Known weaknesses).
- The fill's figures count its capacitance to ground, an upper bound, as in
  release 2.1.
- The idle and helical power figures come from the router's power report,
  which prices the macros' enables as independent and so reads their power
  low.
