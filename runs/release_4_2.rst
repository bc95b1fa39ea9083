Release 4.2
===========

Release 4.2 moves the straps of each TopMetal2 pair 5 um apart at both
levels, so that the grid meets the kit's recommended rule TM2.bR, and lays
both levels out again from the whole flow. The RTL, function and
identification are release 4.1's: the block ``batken_tpr`` at revision 3
(IDCODE 0x3B7E_0001, ``CONFIG`` 0x0000_0302), the one-lane derivative
``batken_tpr_1l`` at revision 2 (IDCODE 0x2B7E_1001, ``CONFIG``
0x0000_0211). Ports, pin shapes, pin order, outline, supply taps and the
TopMetal1 straps are release 3.0's.

The rule and the grid
---------------------

TM2.bR asks for 5.0 um beside a TopMetal2 line wider than 5.0 um where the
two run side by side for more than 50.0 um. The grid's TopMetal2 straps are
10 um wide and come in VSS/VDD pairs that run across the whole core, and the
straps of a pair stood 4 um apart: 17 places at each level, one along each
pair, at ``x`` = 1,299.00 um on the block and 1,162.50 um on the derivative
(the middle of each pair's common run).

The sign-off's DRC reported none of them. The kit's deck runs TM2.bR only
with its recommended switch on, and the deck's form of the rule takes the
space from each TopMetal2 line to the wide parts as a second layer, which
reports nothing between two lines that are both wide: on release 3.0's
filled GDS of each level (the same grid as release 4.1) the kit's tables
with the recommended switch on gave no TM2.bR marker. The new own check
``make check-recommended`` runs the kit's tables that hold recommended rules
and, beside them, TM2.bR as the kit states it in an own KLayout script
(``checks/tm2_wide_space.drc``). On release 3.0's GDS it finds the 17
markers of each level:

.. code-block:: text

   batken_tpr     own deck TM2.bR: 17 markers at (1299.00, 26.12), (1299.00, 103.26), (1299.00, 180.40) and 14 more
   batken_tpr_1l  own deck TM2.bR: 17 markers at (1162.50, 26.12), (1162.50, 94.76), (1162.50, 163.40) and 14 more

The grid's settings now give a gap of 5 um in each pair (``PDN_TM2_GAP``)
and keep each pair 4 um from the core's edges (``PDN_TM2_EDGE``), so the
pitch falls from 77.14 to 77.08 um on the block and from 68.64 to 68.58 um
on the derivative. The south pair's VSS strap stays in its place, pair
``k`` (from 0 in the south) has its VSS strap ``0.06 k`` um further south
and its VDD strap ``1 - 0.06 k`` um further north, and no strap moves by
more than 1 um. Both levels keep 996 TopVia2 arrays and 44 TopMetal2 stripe
pieces (34 straps and 10 taps), as release 3.0's DEFs have.

Layout rounds
-------------

The first layouts kept each pair's centre line instead, with the pairs
3.5 um from the core's edges. That put the south pair's VSS strap 3.62 um
above the south taps, and the grid generator dropped the strap over 163 um
around each of the five south taps, with five TopVia2 arrays (991 in place
of 996), without a message. The block's sign-off runs of that layout gave
the same verdicts as release 4.1's but showed the loss: static drop 0.565%
on ``VSS`` at 7.5 ns (0.47% in release 4.1) and supply EM at 88.5% of the
derated limit in a ``VSS`` Metal1 piece at (1233.71, 22.14) near the south
edge (49.4% in release 4.1). Its cells and wires also differed from release
4.1's. The run was stopped before the derivative's sign-off, and the pairs
went back to 4 um from the edges (commit ``f4dcac6``).

The grid is an input of every later stage, so both levels went through the
whole flow again at ``NUM_CORES=8``. With the south strap in its released
place the block's routed database has release 4.1's cells in release 4.1's
places: against a rebuild of release 4.1's DEF at ``2544156`` (sha256
``831879c03be2...``), the components differ only in four hold buffers that
trade names (``hold13627`` with ``hold13628``, ``hold13633`` with
``hold13634``), and the signal nets only in the lines of the nets at those
buffers; the special nets differ in TopMetal1, TopMetal2 and TopVia2 alone.
The derivative's DEF was not compared with release 4.1's; its recorded
setup slack is +0.6095 ns against +0.6086 and its hold +0.0585 ns as
before, and its power, cells and other records are release 4.1's.

Verdicts of the record run
--------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on the development build
of ``f4dcac6`` renewed ``runs/signoff.csv`` (commit ``22cb5fd``):

.. code-block:: text

   SIGNOFF OPEN batken_tpr (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN batken_tpr_133 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   PASS recommended rules: 0 markers of the kit's MIM.gR, npn13G2.bR, npn13G2L.cR, npn13G2V.cR, Pad.fR_#{met_abbrev}, TM2.bR in tables mim, npnsubstratetie, pad, topmetal2 and the own deck's TM2.bR
   PASS fill power: batken_tpr 80.568 mW with the fill (80.442 mW signed off), goal at most 82 mW
   PASS fill power: batken_tpr_133 93.164 mW with the fill (93.018 mW signed off), goal at most 94.9 mW
   PASS fill timing: 18 sessions, worst setup +0.0816 ns (batken_tpr_133 func slow_1p08V_125C), worst hold +0.0236 ns (batken_tpr scan_shift fast_1p32V_m40C)
   SIGNOFF PASS batken_tpr_1l: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS recommended rules: (the same line, on the derivative's GDS)
   PASS fill power: batken_tpr_1l 57.355 mW with the fill (57.277 mW signed off), goal at most 64 mW
   PASS fill timing: 9 sessions, worst setup +0.5836 ns (batken_tpr_1l func slow_1p08V_125C), worst hold +0.0593 ns (batken_tpr_1l func fast_1p32V_m40C)

The frozen check of each configuration holds five items against release
3.0's DEF of its level, with 0 changes in each: ports, pins, pin order,
outline and TopVia1. The block's mutants check draws the same five
survivors as releases 4.0 and 4.1 (25 of 30 against 26, control 18 of 20),
so its rows stay in ``signoff/pending`` with their ``tool:`` reason.

Figures
-------

From the record run; the sign-off's figures are of the routed database, the
"with the fill" ones from the fill checks.

.. code-block:: text

                                   batken_tpr 8.68 ns   batken_tpr 7.5 ns   batken_tpr_1l
   setup slow / typ / fast (ns)    +1.281/+2.015/+2.306 +0.101/+0.835/+1.126 +0.609/+2.151/+2.385
   setup with the fill, slow (ns)  -                    +0.082               +0.584
   hold slow / typ / fast (ns)     +0.208/+0.124/+0.024 as at 8.68 ns       +0.254/+0.143/+0.058
   peak power (mW)                 80.44                93.02                57.28
   with the fill (mW)              80.57                93.16                57.36
   macros/registers/clock/logic    45.50/18.33/7.65/8.97 52.63/21.19/8.83/10.37 35.87/13.15/5.08/3.17
   static drop, worst rail         0.41% (VSS)          0.47% (VSS)          0.29% (VDD)
   EM worst / clock trunk worst    -                    47.4% / 56.6%        43.9% / 42.4%
   placed cells (spare field)      35,056 (560)         the same             20,336 (460)
   utilization                     52.41%               the same             51.75%
   clock slew at the registers     107.6 ps typical     the same             99.9 ps typical
   coverage lines / branches       98.8% / 98.6%        99.0% / 98.8%        98.8% / 98.6%
   mutants all / control           25 of 30 / 18 of 20  25 of 30 / 18 of 20  28 of 30 / 18 of 20
   TopVia2 arrays, TopMetal2 pieces 996, 44             the same             996, 44
   recommended rules, markers      0                    the same             0

Against release 4.1 the supply EM's worst piece at the 133 MHz grade's
currents fell from 49.4% to 47.4% (``VDD`` Metal1, a 0.26 um piece at
(916.61, 18.90) near the south edge); the other figures moved by less than
the digits shown, but hold at the fast corner, +0.0241 ns against +0.0239.

Release run
-----------

Release 4.2 is commit ``22cb5fd``. The release run went from a fresh clone
with an empty build folder and an empty HOME, on this project's 15-core
machine, while CI ran on the same commit beside it for its first 14 minutes
(CI passed, 863 s):

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release    85 min, both levels, exit 2 (mutants)
   make handoff NUM_CORES=8                             1 min, exit 2 (view values)
   make LEVEL=1l handoff NUM_CORES=8                    1 min, exit 2 (view values)
   make check-antenna-strict NUM_CORES=8                12 min, 0 markers in 31 rules
   make LEVEL=1l check-antenna-strict NUM_CORES=8       9 min, 0 markers in 31 rules
   make power-figures NUM_CORES=8                       4 min
   make LEVEL=1l power-figures NUM_CORES=8              2 min
   total                                                117 min

The DEFs equal those of the development build (block sha256
``2864f732f157...``, derivative ``bb156d89894b...``), and the record check
passed against the records of the record run (19 of 19 at each grade of the
block, 20 of 20 on the derivative). The verdicts are those of the record
run, with the block's open mutants row failing under ``--release``; the
mutants check was run again and drew the same five survivors:

.. code-block:: text

   SIGNOFF FAIL batken_tpr (not signed off): 29 passed; failed: mutants; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL batken_tpr_133 (not signed off): 29 passed; failed: mutants; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS batken_tpr_1l: 30 passed; not applicable: lock, rebuilt, levels, faults

``make check-recommended`` found 0 markers at each level, and the frozen
check passed 5 of 5 items in each configuration. The hand-off of each level
stopped at its view value check with release 4.1's faults, within 0.1 ps:
``scan_in[7]`` hold 6.8 and 11.6 ps better in the block's models at typ and
fast, and ``tdi``, ``tms`` and ``scan_in[7]`` 6.9 to 14.1 ps better in the
derivative's (``runs/release_4_1.rst``, section Release run, gives the
cause). Models, abstracts, SPEFs and constraints were written, the manifest
was not.

The power figures of the project's own runs (typical corner, not
sign-off), with each configuration's added macro power, are release 4.1's:

.. code-block:: text

                          idle      helical
   batken_tpr 8.68 ns     3.11 mW   61.41 mW
   batken_tpr 7.5 ns      3.57 mW   71.03 mW
   batken_tpr_1l          4.03 mW   39.45 mW

Not run
-------

- The derivative's DEF was not compared with release 4.1's.
- The hand-off's open miss of release 4.1 (the ``tck`` inputs' hold arcs in
  the timing models) was not worked on in this release.
- The kit's recommended rules were run on the filled GDS of each level, not
  on the unfilled stream of the routed database that the sign-off's DRC
  also reads.
