Grid at the peak window
=======================

The first full pass measured power over the whole ``+test=peak`` run, which
spends most of its 90 us in resets, configuration and table loads. The power
figure (19.3 mW) was therefore a run average, and the IR and EM results taken
from it were understated. The bench now marks the peak window, the longest run
of cycles in which both lanes are granted and the tile writer takes a beat, and
the power check averages over that window alone.

Peak window
-----------

The bench finds the window at the ports. The tile writer takes a beat one cycle
after the input port passes it, and a granted ray leaves in the output beat 11
cycles after its grant. The probe ``tb/peak_probe.sv``, bound into the top for
this purpose only, finds the window from the crossbar's grants and the writer's
pop, and the CI step ``ci-peak-window`` compares the two. Both give 1,271
cycles (11,024 ns), from 75,685.3 ns to 86,708.9 ns in the simulator. The
sign-off's own build of the bench places it 504 ns later, at 76,189 to
87,212 ns, because its reset and AHB phases take a little longer there.

Power in the window, from the run ``signoff run --only power,ir`` on the layout
of the first full pass rebuilt from ``a38ec29``:

===================  =======  =====================================================
Figure               mW       Note
===================  =======  =====================================================
``power_mw``         90.3     Before: 19.3, averaged over the whole run
``macro_power_mw``   41.3     Hand estimate 44.8 (8 x 19.6 + 4 x 23.5 + 2 x 68.9 pJ a cycle)
Sequential           31.1
Clock                10.0
Combinational        7.9
Leakage              0.01
===================  =======  =====================================================

The macro power lies 8% below the hand estimate, inside the fifth that we
allowed. In the window every cycle has the eight bank reads, four bank writes and
two channel-table reads of the estimate, so we did not look further.

First result
------------

At 90.3 mW the static drop was 1.18%, within the limit of 1.6%, but supply EM
failed on the Metal1 rails at the taps:

.. code-block:: text

   VSS Metal1     worst  151.8% of the derated limit, 0.228 mA scaled, 0.25 um wide at (824.07, 1232.70)
   VDD Metal1     worst   93.7% of the derated limit, 0.146 mA scaled, 0.26 um wide at (1636.84, 78.64)
   VDD TopVia1    worst   80.6% of the derated limit, 2.708 mA scaled, 4 cuts at (1295.00, 1249.48)

The voltage map showed a common drop of 5 to 6 mV next to the taps and 13 mV at
most, so most of the drop lay between a tap and the mesh, not across the die.
Three causes were found in the grid:

- TopMetal2 straps sat at a 75.6 um pitch with VDD and VSS alternating. The VSS
  taps on the north edge were 43 um from the nearest VSS strap, and the band
  between them spread its current sideways through the Metal1 rails.
- TopMetal1 straps 4 um wide took the whole tap current (17 mA) vertically and
  crossed each TopMetal2 strap with only four TopVia2 cuts (0.55 ohm).
- Each TopMetal1 strap fed the SRAMs' Metal5 straps through four TopVia1 cuts.

Fix
---

- TopMetal2 straps come in VSS/VDD pairs at a 77.14 um pitch, with a pair at
  each core edge, so every tap has a strap of its rail within 31 um.
- TopMetal1 and TopMetal2 straps are 10 um wide. A crossing has 25 TopVia2 cuts,
  and a SRAM strap has 11 TopVia1 cuts.
- The rail stacks stay at ten cuts, as before.
- The taps are 24 um wide, so that each covers the whole of both straps of its
  pair.

The last point mends the analysis, not the silicon. With 20 um taps the tap's
TopVia2 array stood 0.5 um off the strap's centre line, and the IR solver did
not join the two at the south edge. The south VDD taps then carried 2.3 mA
against 21 to 25 mA at the north, and the drop map showed it. With 24 um taps
the five taps of a rail carry 13 to 17 mA each.

Metal5 straps over the standard cells, which the plan allowed for, were not
needed. The rails now carry at most half of their limit, and Metal5 is a
signal layer whose tracks the trunk and the bank channel use.

Result
------

Runs ``signoff run --only power,ir`` and ``make check-em`` on each layout, at
the same peak window. EM figures are at 1.25 times the solved currents, against
60% of the LEF DC limits.

===============================  ==========  ==========  ==========  ==========
Layout                           Base        Pairs       Wide        Wide taps
===============================  ==========  ==========  ==========  ==========
TopMetal2 pairs at the edges     no          yes         yes         yes
TopMetal1, TopMetal2 width (um)  4, 4        4, 4        10, 10      10, 10
Tap width (um)                   20          20          20          24
Static drop                      1.18%       1.11%       0.84%       0.48%
Worst EM, layer                  151.8% M1   133.8% M1   96.6% M1    48.4% M1
Tap current (mA, unscaled)       13.5-17.2   not kept    2.2-25.1    13.2-17.2
===============================  ==========  ==========  ==========  ==========

In the last layout the worst drop is 5.36 mV on VDD and 5.73 mV on VSS, both at
the west edge at mid-height, which lies furthest from every tap. Worst EM by
layer, at 1.25 times peak:

=========  ======  ======  =============================================
Layer      VDD     VSS     Worst element
=========  ======  ======  =============================================
Metal1     37.4%   48.4%   VSS rail where a cell's pin joins it
Via1-Via3  4.6%    6.8%    rail stack beside the south VSS tap at 1,299 um
Via4       6.1%    6.8%    SRAM pin to its Metal5 strap (VDD), rail stack (VSS)
Metal4     19.2%   15.3%   SRAM supply pin
Metal5     26.9%   26.4%   SRAM strap
TopVia1    15.9%   13.6%   11 cuts to an SRAM strap
TopMetal1  20.2%   23.7%   strap leaving a tap
TopVia2    14.3%   14.2%   25 cuts at a tap
TopMetal2  13.1%   13.0%   tap
=========  ======  ======  =============================================

The drop over the die at peak, in mV, as the worst pin in each square of
433 um (north at the top, west at the left):

.. code-block:: text

   VDD                                   VSS
   4.02  4.32  4.46  4.34  4.65  4.39    4.67  4.71  4.80  4.88  5.06  5.27
   5.36  4.91  4.88  4.97  4.98  5.27    5.73  5.04  4.94  4.97  5.13  5.11
   4.57  4.56  4.61  4.71  5.01  5.22    4.54  4.56  4.62  4.63  4.69  4.75

Routing and timing held. The flow's own reports gave no overflow at global
route (16 edges over the adjusted capacity, all with free tracks). The whole
sign-off run on ``433b0b7`` (``make signoff``, the last layout above) passed
every check but the record, which still held the figures of the first full
pass. Its slack:

==============  =========  =========  =========  =========  =========  =========
Mode            Setup      Setup      Setup      Hold       Hold       Hold
                slow (ns)  typ (ns)   fast (ns)  slow (ns)  typ (ns)   fast (ns)
==============  =========  =========  =========  =========  =========  =========
``func``        +1.373     +2.049     +2.294     +0.300     +0.157     +0.048
``scan_shift``  +6.483     +7.412     +7.897     +0.300     +0.157     +0.048
``mbist``       +1.373     +2.049     +2.294     +0.300     +0.157     +0.048
==============  =========  =========  =========  =========  =========  =========

Before the grid change the first full pass had +1.303 ns of setup and
+0.068 ns of hold at worst.

.. image:: ../doc/grid.png

The picture (``make picture-grid``) shows the Metal5 SRAM straps and the
TopMetal1 and TopMetal2 straps with the ten taps as pin markers.

Not checked here
----------------

- Dynamic drop was not analyzed; the limit is static.
- The solver's currents on short Metal1 pieces inside a cell's supply pin are
  noisy, and the EM check judges each at the width of the pin there, which is
  the pessimistic reading.
