Release 4.3
===========

Release 4.3 puts a root buffer at the ``hclk`` and ``tck`` pins of both
levels, so that the hand-off's timing models agree with sign-off at every
port, and lays both levels out again from the clock tree stage on. The RTL,
function and identification are release 4.1's and 4.2's: the block
``batken_tpr`` at revision 3 (IDCODE 0x3B7E_0001, ``CONFIG`` 0x0000_0302),
the one-lane derivative ``batken_tpr_1l`` at revision 2 (IDCODE
0x2B7E_1001, ``CONFIG`` 0x0000_0211). Floorplan, grid and placement stage
are release 4.2's. The release also adds a probe of three interface bounds
to CI (``make check-bounds``).

Cause
-----

Since release 4.1 ``make handoff`` stopped at its view value check at both
levels, with the hold arcs of the inputs captured on ``tck`` reading 6.8 to
14.1 ps better in the models than at sign-off. The ``tck`` pin drove the
first inverters of its tree directly, across the south half of the core:
173 fF at the fast corner on the block and 245 fF on the derivative. The
``hclk`` pin drove a net of 99 fF (96 fF on the derivative).

We timed ``scan_in[7]`` at the fast corner on release 4.2's block, in one
session with sign-off's extraction and constraints. The clock arrival at the output of the first
inverter is the same as sign-off's within 0.3 ps (0.1545 against 0.1548 ns),
but the two timers split it differently between the port and the inverter:

.. code-block:: text

   sign-off        0.1142 ^ tck (in)    0.0406 v clkbuf_1_0_0_tck/Y
   model session   0.0446 ^ tck (in)    0.1099 v clkbuf_1_0_0_tck/Y

The model starts at the pin with an ideal source of the given slew and
carries the wire to the inverters in its arcs. The view check adds the
driver delay that the model session reports at the port (0.040 to
0.045 ns). We take the 7 to 14 ps that the sum falls short of sign-off's to
be the part of the wire's delay that depends on the real driver, which a
model with a lumped pin capacitance cannot carry; this was inferred from the
two reports and not measured apart. Setting each of the timer's delay
calculators in turn in the same session gave the same split.

Fix
---

``flow/cts.tcl`` now inserts a ``sg13g2_buf_8`` just inside the core at the
``hclk`` and at the ``tck`` pin, two rows above the core's south edge, and
hands the buffer's output net to the tree builder in place of the port's
net. Each pin now drives one buffer input over a short wire:

.. code-block:: text

                  release 4.2            release 4.3
   core_clk       20.6 fF                20.6 fF
   hclk           98.8 fF (96.2 fF 1l)   11.3 fF
   tck            173.2 fF (245.0 fF 1l) 11.3 fF

The trees of ``hclk`` and ``tck`` are shorter (``tck`` mean arrival 0.546
against 0.693 ns at the slow corner on the block), and their port budgets
follow the new trees as the constraints resolve them. Every later stage ran
again at ``NUM_CORES=8``: the hold repair after routing, the fill, the
views. Before the sign-off run, a trial sign-off of the slack, electrical,
clocks and frozen checks and the view check on its extraction passed at
both levels.

Verdicts of the record run
--------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on the development build
of ``1361afb`` (with this release's documents uncommitted) renewed
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN batken_tpr (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN batken_tpr_133 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   PASS fill power: batken_tpr 80.538 mW with the fill (80.410 mW signed off), goal at most 82 mW
   PASS fill power: batken_tpr_133 93.131 mW with the fill (92.984 mW signed off), goal at most 94.9 mW
   PASS fill timing: 18 sessions, worst setup +0.2001 ns (batken_tpr_133 func slow_1p08V_125C), worst hold +0.0157 ns (batken_tpr scan_shift fast_1p32V_m40C)
   SIGNOFF PASS batken_tpr_1l: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS fill power: batken_tpr_1l 57.384 mW with the fill (57.307 mW signed off), goal at most 64 mW
   PASS fill timing: 9 sessions, worst setup +0.5528 ns (batken_tpr_1l func slow_1p08V_125C), worst hold +0.0649 ns (batken_tpr_1l func fast_1p32V_m40C)

The frozen check passed 5 of 5 items in each configuration, and ``make
check-recommended`` found 0 markers at each level. The block's mutants check
drew the same five survivors as releases 4.0 to 4.2 (25 of 30 against 26,
control 18 of 20), so its rows stay in ``signoff/pending`` with their
``tool:`` reason.

``make handoff`` and ``make LEVEL=1l handoff`` then completed at both levels
and wrote their manifests:

.. code-block:: text

   batken_tpr     PASS views values: slow 458, typ 461, fast 461 port checks against sign-off, none better than it by more than 5 ps
   batken_tpr_133 PASS views values: slow 458, typ 461, fast 461 port checks against sign-off, none better than it by more than 5 ps
   batken_tpr_1l  PASS views values: slow 460, typ 462, fast 462 port checks against sign-off, none better than it by more than 5 ps
   handoff: 29 files in build/handoff/MANIFEST.tsv, commit 1361afbdd313, tree modified, sign-off batken_tpr OPEN, batken_tpr_133 OPEN
   handoff: 23 files in build/handoff_1l/MANIFEST.tsv, commit 1361afbdd313, tree modified, sign-off batken_tpr_1l PASS

The least margins of the models against sign-off are -1.0 ps (input setup)
and +0.4 ps (input hold) on the block, and -1.1 and +0.2 ps on the
derivative. The ``tck`` inputs no longer set the least hold margin.

Figures
-------

From the record run; the sign-off's figures are of the routed database, the
"with the fill" ones from the fill checks.

.. code-block:: text

                                   batken_tpr 8.68 ns   batken_tpr 7.5 ns    batken_tpr_1l
   setup slow / typ / fast (ns)    +1.396/+2.013/+2.287 +0.216/+0.833/+1.107 +0.580/+2.135/+2.376
   setup with the fill, slow (ns)  +1.380               +0.200               +0.553
   hold slow / typ / fast (ns)     +0.222/+0.131/+0.015 as at 8.68 ns       +0.229/+0.131/+0.065
   hold with the fill, fast (ns)   +0.016               as at 8.68 ns       +0.065
   peak power (mW)                 80.41                92.98                57.31
   with the fill (mW)              80.54                93.13                57.38
   macros/registers/clock/logic    45.50/18.31/7.63/8.97 52.63/21.16/8.81/10.38 35.87/13.15/5.10/3.18
   static drop, worst rail         0.41% (VSS)          0.47% (VSS)          0.29% (VDD)
   EM worst / clock trunk worst    -                    47.2% / 56.1%        43.1% / 42.2%
   placed cells (spare field)      34,953 (560)         the same             20,332 (460)
   utilization                     52.38%               the same             51.76%
   clock slew at the registers     106.0 ps typical     the same             104.2 ps typical
   coverage lines / branches       98.8% / 98.6%        99.0% / 98.8%        98.8% / 98.6%
   mutants all / control           25 of 30 / 18 of 20  25 of 30 / 18 of 20  28 of 30 / 18 of 20
   hclk / tck insertion, slow (ns) 0.698 / 0.546        the same             0.988 / 0.501

Against release 4.2, setup at 7.5 ns gained 0.115 ns and hold at the fast
corner lost 0.009 ns on the block (+0.0148 against +0.0241 ns, on a scan
path into ``u_table_odd.dout_q[4]``); on the derivative setup lost 0.029 ns
and hold gained 0.007 ns. Power moved by less than 0.05 mW at every level.

Release run
-----------

Release 4.3 is commit ``d0501f7``. The release run went from a fresh clone
with an empty build folder and an empty HOME, on this project's 15-core
machine, while CI ran on the same commit beside it for its first 13 minutes
(CI passed, 738 s):

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release    70 min, both levels, exit 2 (mutants)
   make handoff NUM_CORES=8                             1 min, exit 0
   make LEVEL=1l handoff NUM_CORES=8                    1 min, exit 0
   make check-antenna-strict NUM_CORES=8                9 min, 0 markers in 31 rules
   make LEVEL=1l check-antenna-strict NUM_CORES=8       5 min, 0 markers in 31 rules
   make power-figures NUM_CORES=8                       3 min
   make LEVEL=1l power-figures NUM_CORES=8              1 min
   total                                                92 min

The DEFs equal those of the development build (block sha256
``ca62680affda...``, derivative ``a1d6a16d16e1...``), and the record check
passed against the records of the record run (19 of 19 at each grade of the
block, 20 of 20 on the derivative). The verdicts are those of the record
run, with the block's open mutants row failing under ``--release``; the
mutants check was run again and drew the same five survivors:

.. code-block:: text

   SIGNOFF FAIL batken_tpr (not signed off): 29 passed; failed: mutants; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL batken_tpr_133 (not signed off): 29 passed; failed: mutants; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS batken_tpr_1l: 30 passed; not applicable: lock, rebuilt, levels, faults
   handoff: 29 files in build/handoff/MANIFEST.tsv, commit d0501f7c098a, tree clean, sign-off batken_tpr FAIL, batken_tpr_133 FAIL
   handoff: 23 files in build/handoff_1l/MANIFEST.tsv, commit d0501f7c098a, tree clean, sign-off batken_tpr_1l PASS

The ``lock`` check is not applicable in a clone outside the working
repository's folder; it passed in the record run. The view value check
passed at every grade with the counts of the record run.

The power figures of the project's own runs (typical corner, not
sign-off), with each configuration's added macro power:

.. code-block:: text

                          idle      helical
   batken_tpr 8.68 ns     3.09 mW   61.39 mW
   batken_tpr 7.5 ns      3.55 mW   71.01 mW
   batken_tpr_1l          4.04 mW   39.48 mW

Not run
-------

- The derivative's ``hclk`` tree is later than the block's (0.988 against
  0.698 ns at the slow corner); its port skew passes, and it was not
  looked into further.
- The trial view check before the sign-off run used the unfilled
  extraction for setup as well as hold; the hand-off's own check uses the
  filled one for setup.
