Macro power of the derivative's peak window
===========================================

The specification estimated the derivative's peak power at about 61 mW, with
26.3 mW in the four 512x32 banks (four words read and two written a cycle at
36.0 and 42.3 pJ) and about 8 mW in the channel tables (one read a cycle). The
release 3.0 run read 49.76 mW, of which 26.97 mW in the macros, against about
34 mW estimated. We counted every macro access in the peak window and priced
the counts with the kit's typical Liberty to find where the difference lies.

The estimate was right. The peak case makes exactly the accesses that the
estimate assumed, and the Liberty's energies are the ones it used. The
sign-off's figure is low, because its power analysis weighs the Liberty's
state-dependent macro energy as if the enables of a port were independent of
each other.

Method
------

``tb/macro_access_probe.sv`` is bound into each macro wrapper for this run only.
At every edge of the macro clock it writes the enables, address and data of
each port as the kit's Verilog model names them (``A_MEN``, ``A_WEN``,
``A_REN``, the BIST pins, and the same for port B), sampled before the edge's
updates as the macro samples them. ``tools/macro_access.sh`` runs ``+test=peak``
in the simulator at the design file's core period, takes the window from the
bench's ``FIGURE peak_start_ns`` and ``peak_end_ns``, and counts each edge of the
window by the datasheet's operation table. A read is ``MEN`` and ``REN`` without
``WEN``, and a write is ``MEN`` and ``WEN``. In the banks port A is the writer's
and port B the lane's.

Every energy in these Liberty files is a scalar, so the bench's slew and load
do not enter. The script reads the ``internal_power`` groups of every pin of
the typical Liberty (1.2 V, 25 C) and prices the window in two ways:

- Joint states. At each edge the clock pin is charged the energy of the state
  that its port's pins are in, and each address or data bit that toggled is
  charged its own energy in that state. This is the energy that the counts
  give.
- Independent pins. Each state is weighted by the product of the shares of
  time that its pins are high, and each input by its toggle rate times the
  mean of its rise and fall energy.

The script fails unless every ray of the window reads four bank words, the
banks take one beat a cycle (two words in the derivative, four in the block)
and every ray reads one channel table word. ``tests/cases/macro_access`` holds a
window of four edges in which one edge reads three bank words, and
``tools/macro_access.sh --self-test`` fails it::

   FAIL macro access: 15 bank reads for 4 rays, 4 a ray expected

Accesses
--------

Every lane is granted at every edge of the window, so an edge carries one ray
a lane. Both levels give a window of 1,271 edges at 8.68 ns, and the block
also at 7.5 ns.

================================  =================  ==============
Accesses a cycle in the window    ``batken_tpr_1l``  ``batken_tpr``
================================  =================  ==============
Bank words read (port B)          4.000              8.000
Bank words read a ray             4.000              4.000
Bank words written (port A)       2.000              4.000
Share of cycles each bank writes  0.497 to 0.503     0.497 to 0.503
Channel table reads               1.000              2.000
Share of cycles each table reads  0.500              1.000
Coefficient table reads           0.031              0.124
================================  =================  ==============

No edge of either window was a write-through or an enable without an
operation. The revision-2 RTL (``design_1l_r2.json``) gives the same counts
and energies as the released RTL.

Energy per access
-----------------

The clock pin's energy by state, from the typical Liberty, against the figures
that the estimate used:

===============================  =========  ==========  =============  ==========================
Macro                            Read (pJ)  Write (pJ)  Estimate (pJ)  Disabled, ``WEN`` high (pJ)
===============================  =========  ==========  =============  ==========================
RM_IHPSG13_2P_512x32_c2_bm_bist  36.010     42.317      36.0 / 42.3    0.539
RM_IHPSG13_2P_512x16_c2_bm_bist  19.566     23.467      19.6 / 23.5    0.532
RM_IHPSG13_1P_512x64_c2_bm_bist  68.897     80.016      about 69 read  0.554
RM_IHPSG13_1P_64x64_c2_bm_bist   39.051     50.498      none           2.588
===============================  =========  ==========  =============  ==========================

A disabled port with ``WEN`` and ``REN`` low costs nothing. The kit's datasheets
give a single figure for each macro (47.61 pJ for the 512x32), which is the
Liberty's write-through state, so no datasheet figure lies below the Liberty.
The address and data pins add about 1 pJ a cycle a bank.

Power
-----

Macro power in the peak window at the typical corner, in mW:

==============================  =================  ===================  ==================
Pricing                         ``batken_tpr_1l``  ``batken_tpr`` 8.68  ``batken_tpr`` 7.5
==============================  =================  ===================  ==================
Counts x estimate's figures     34.34              44.90                51.96
Counts x Liberty, joint states  35.83              46.99                54.38
Liberty with independent pins   26.93              41.21                47.70
Sign-off, release 3.0           26.97              41.27                47.76
==============================  =================  ===================  ==================

The independent pricing of our counts falls within 0.06 mW of the sign-off at
all three, and gives 3.1 mW a bank in the block, the figure that the
specification's budget for the derivative took from the block. The joint
pricing lies 1.5 mW above the estimate's figures in the derivative, because
the estimate left out the BIST clock pins (0.92 mW, below), the address and
data pins (0.49 mW) and the coefficient table's reads (0.14 mW).

Cause
-----

The writer drives ``A_WEN`` from ``A_MEN``, and the wrapper ties ``A_REN`` to
``A_MEN & !A_WEN``. A bank of the derivative writes in half the cycles, so the
state ``A_MEN & A_WEN & !A_REN`` holds in half of them. Taken as independent
pins, it holds in 0.5 x 0.5 x 1, a quarter. The channel tables behave the same
way on their read state (``A_MEN`` and ``A_REN`` each high half the time, read
in turn by the one lane). The bank reads and the block's table reads have an
enable that is high in every cycle of the window, where the product equals the
share, so nothing is lost there.

================================  =================  ======================
Left out by the independent pins  ``batken_tpr_1l``  ``batken_tpr`` 8.68 ns
================================  =================  ======================
Bank writes                       4.81 mW            5.29 mW
Channel table reads               3.95 mW            none
Coefficient table and pins        0.14 mW            0.49 mW
Total                             8.90 mW            5.78 mW
================================  =================  ======================

We inferred the weighting from these figures. We did not read or test the
sign-off's power analysis. The router's power report read the same 41.27 mW
of macros on release 1.0 (record Power figures of release 1.0), so the
project's own figures (``make power-figures``) carry the same weighting.

Effect on the goals
-------------------

With the macros at the joint pricing the derivative's peak is about 58.7 mW,
with or without the fill, under its goal of 64 mW. The specification's 61 mW
estimate was 2.3 mW high, in the registers, clock and logic (22.8 mW against about
26 mW).

The block carries 5.78 mW more at 8.68 ns and 6.68 mW more at 7.5 ns. That puts
release 2.1's peak at about 87.3 mW (87.5 mW with the fill) against 82.0 mW, and
about 101.0 mW (101.2 mW) against 94.9 mW at the 133 MHz grade. Its supply
EM, judged at the 133 MHz grade, would rise from 51.6% to at most 58.8% if
every segment were scaled by the macros' ratio (54.44 over 47.76 mW); the
solved figure follows below.

The BIST write enables of every macro rest at 1 outside a BIST run, so each
BIST clock pin is charged its disabled state with ``WEN`` high at every edge.
The BIST controller's write-enable register holds the write of the first
March element outside a run. That costs about 0.9 mW in the derivative and
1.4 mW in the block under either pricing, and holding the pins low outside a
run would save it.

Supply EM at the counted macro power
------------------------------------

``make LEVEL=1l check-em`` multiplies the current of every grid segment and
via in the sign-off's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` by one
factor (``EM_SCALE``, 1.25), and those files hold no share by source, so the
macros' share cannot be scaled alone. A first bound scaled every segment by
the ratio of the macros' power (35.87 over 26.97 mW, 1.330): release 3.0's
worst element, 41.5% of the derated limit on a VSS Metal1 rail, would become
at most 55.2% (``EM_SCALE=1.663``), and 52.8% at the estimate's figures.

The sign-off's own setting ``[power] macro_mw`` adds a given power to each
instance of a macro, in its power, its supply currents and its drop. Each
configuration now adds the power that the independent pricing leaves out of
its counted accesses, at its own period:

====================================  =================  ===================  ===================
Added to each instance (mW)           ``batken_tpr_1l``  ``batken_tpr`` 8.68  ``batken_tpr`` 7.5
====================================  =================  ===================  ===================
Bank (512x32 or 512x16)               1.20               0.66                 0.77
Channel table (512x64)                1.98               none                 none
Coefficient table (64x64)             0.14               0.50                 0.57
====================================  =================  ===================  ===================

A power run of release 3.0's derivative layout with these figures read
58.66 mW, against 49.76 mW without, and one of the block's base layout at
8.68 ns read 87.33 mW, against 81.55 mW. On revision 2's layouts the
sign-off runs read 58.69 mW for the derivative and 87.36 and 101.09 mW for
the block at 8.68 and 7.5 ns (records of revision 2, ``runs/signoff.csv``).
The derivative stays under its goal of 64 mW. The block misses its goals of
82.0 and 94.9 mW, which it had met only under the independent pricing; both
misses stand in ``signoff/pending``, since a metal-only revision has no
lever on the power of the macros, registers or clock.

At these currents the project's EM check reads 42.1% on the derivative
(VSS Metal1, against 41.5% before) and 53.2% on the block at 7.5 ns (VDD
Metal1, against 51.6%), each at 1.25 times the sign-off's currents, in the
whole sign-off runs on revision 2's layouts that preceded the release run.
The worst elements are Metal1 rails, which feed cells and carry little macro
current, so the bounds above were far from the solved figures.

What was run
------------

- ``tools/macro_access.sh`` on ``design_1l.json``, ``design_1l_r2.json``,
  ``design.json`` and ``design_133.json``, on the RTL, each at its design
  file's core period, with the bench as committed at ``b037622``
  (``BENCH_FILE``, because the working copy of the bench was being edited).
  Each took a few seconds and passed. CI runs it on both levels
  (``ci-macro-access``).
- ``tools/macro_access.sh --self-test``, which fails the case in
  ``tests/cases/macro_access`` as shown above.
- The sign-off's power check, with and without the added macro power, on
  release 3.0's layouts (``--only power``), and whole sign-off runs with it on
  revision 2's layouts.

Not run:

- The counts come from the RTL, and the sign-off simulates the routed netlist.
  The sign-off's macro figures agree with the independent pricing of these
  counts within 0.15%, so the macro pins see the same activity.
- The 1,271 edges of the window are divided by 1,271 periods. The sign-off
  averages over 1,270 periods, 0.08% more power.
- The added power is a constant a cycle for each instance, right for the
  peak window that the power goal judges; the idle and helical figures of
  ``make power-figures`` come from the router's power report, which keeps
  the independent pricing.
