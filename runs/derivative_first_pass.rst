One-lane derivative: first full pass and the fixed outline
===========================================================

The first full pass of ``batken_tpr_1l`` took the derivative's RTL through the
whole flow (``make LEVEL=1l final`` with ``NUM_CORES=8``) on a trial outline of
2,400 by 1,200 um with the 220 um bank channel. Synthesis gave 14,348 cells and
3,541 registers. The placed timing at the slow corner, with scan flops, clock
gates, 5% OCV and uncertainty in, was +0.721 ns, so no long path needed an RTL
change before routing.

The sign-off on that pass (a snapshot of the routed layout and its unfilled GDS,
``signoff run`` of the derivative's configuration in every mode) passed every
check but two:

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 948 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/M5Fil.h: 10 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio ...'
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL batken_tpr_1l (not signed off): 28 passed; failed: drc, record

The drc failures were the density rules alone, since the fill stage had not yet
run on the derivative. The record needs a run with ``--record``.

Outline
-------

The routed database held 395,853 um2 of standard cells and 953,294 um2 of
macros, 1,349,147 um2 in all, which at 52% asks for a core of 2,594,514 um2. With
the 15 um margin snapped to the site and row grid, that is a width of about
2,326 um. We took 2,325 by 1,162.5 um, because the TopMetal1 strap pitch (a
thirtieth of the width) must lie on the 5 nm grid. Its core is 2,294 by 1,130 um.

That core is shorter than the 1,162 um that banks stacked under the channel
tables would need (design review, P4), but the banks do not stack there: the two
bank columns end at 1,447 um and the tables begin at 1,505 um, 58 um apart
against the 40 um needed. The channel therefore stays at 220 um. The supply
taps moved with the outline to the sixths of 2,325 um.

Second pass
-----------

The flow was run again from synthesis with ``DIE_WIDTH = 2325`` alone changed.
The whole sign-off on it, with the fill stage's GDS, passed every check but the
record (29 passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass, 2,400 um
     - Fixed outline, 2,325 um
   * - Placed cells
     - 20,650
     - 20,388
   * - Utilization (cells and macros over the core)
     - 48.75%
     - 51.96%
   * - Setup, func, slow / typical / fast (ns)
     - +1.052 / +2.130 / +2.366
     - +1.073 / +2.196 / +2.409
   * - Setup, scan_shift, slow (ns)
     - +7.245
     - +7.289
   * - Hold, every mode, slow / typical / fast (ns)
     - +0.199 / +0.100 / +0.043
     - +0.109 / +0.062 / +0.027
   * - Clock skew / port skew (ns)
     - 0.776 / 0.415
     - 0.591 / 0.318
   * - Power in the peak window (mW)
     - 49.46
     - 49.76
   * - of which macros / registers / clock / logic (mW)
     - 26.97 / 13.19 / 6.05 / 3.25
     - 26.97 / 13.26 / 6.30 / 3.23
   * - Static drop at peak
     - 0.29% (3.50 mV)
     - 0.30% (3.57 mV)
   * - DRC markers
     - 53 (density, unfilled)
     - 0 (filled)

Power came out at 49.8 mW against the estimate of about 61 mW and the goal of
64 mW. The banks and tables together drew 27.0 mW where the estimate from the
kit's typical figures gave about 34 mW, and registers, clock and logic 22.8 mW
where about 26 mW was scaled from the two-lane block.

Not done in these passes: the record run, the fill checks (the filled layout's
own extraction, timing and power), supply EM, the clock trunk check and the
hand-off. They are part of the release run.
