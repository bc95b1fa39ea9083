First full pass at 2,520 um
===========================

This is the first pass of the whole layout flow, from the floorplan to the
detailed route, on the first outline of 2,520 by 1,260 um. It decided the
structure of the clock trees and, from its placed area, the outline at RTL
freeze. Timing is in mode ``func`` with 5% OCV, slow corner (1.08 V, 125 C)
and fast corner (1.32 V, -40 C) in one session, on extracted parasitics after
the route.

Clock trees
-----------

The core clock enters at the west edge in the bank channel. A root buffer at
the pin drives the trunk, which runs east along the middle of the channel to
eight loads: three branch buffers (under each pair of bank columns and over
the lanes), the four clock gates of the core clock moved onto the trunk line
beside their flops, and the root of the macro branch. The trunk nets have a
rule of twice the least width and spacing on Metal4 and Metal5 and are held to
those layers. The tree builder works only below the branch buffers and the
gates, with clusters of 8 for the kit's fanout limit.

Our first tree listed the branch nets and the gated nets for the tree builder
with a buffer distance of 200 um, and left the gates where placement had put
them. The builder builds each listed net as a tree of its own, and then delays
earlier trees for hold into later ones (``CTS-0957``) and for the macro hold
windows. It put up to 21 levels under one branch::

  [INFO CTS-0957] A tree is built to end up to 654 ps later than it could: paths into a later tree would miss hold.
  [INFO CTS-0901]  Latency 2574.3 - 2595.1 ps, skew 20.8 ps, largest slew at a register 83.4 ps, wire 11381 um
          3.939 network latency u_mbist.fail[5]$_DFFE_PP0P_/CLK

We tried the fixes at the tree stage only, without routing. Taking off the
buffer distance halved the trees' own latency (the lane trees from 1.96 to
1.11 ns), since the lanes' flops spread over most of the die and the builder
met the distance with repeaters. Moving the gates onto the trunk started every
gated tree with the branches, and the builder then delayed no tree for hold
(with timing or without, ``-no_timing``, alike). The trees ended between 0.8
and 1.6 ns, which ``repair_clock_tree`` left as they were (``This round
changed 0 clock cells``). The flow now
balances them itself: delay cells go in front of each tree's top cell until
its mean arrival is within 40 ps of the latest, and each macro leaf is brought
0.5 ns ahead of that. The figures below are at the slow corner on placement
estimates, after the tree.

.. list-table::
   :header-rows: 1

   * - Tree
     - Core clock at the flops (ns)
     - Core clock at the macros (ns)
     - Setup WNS after the tree (ns)
     - Area after the tree (um2)
   * - Gated nets listed, buffer distance 200 um
     - 0.4 to 3.94
     - from 0.30
     - +0.005
     - 1,740,661
   * - Gates on the trunk, no buffer distance, balanced by delay cells
     - 1.54 to 1.60, mean of each tree
     - 1.03 to 1.17, mean of each leaf
     - +1.376
     - 1,691,440

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Setup WNS / TNS (ns)
     - +1.317 / 0
     - +2.431 / 0
   * - Hold WNS / TNS (ns)
     - +0.139 / 0
     - +0.048 / 0
   * - Global route overflow
     - 0 (223 gcell edges over the reduced capacity, all with free tracks)
     -
   * - Router violations, antenna violations
     - 0, 0
     -
   * - Cells and macros after tree, hold cells and port buffers
     - 1,691,999 um2, 55.3% of the core
     -

Hold repair added 542 cells after the tree and 125 on the global routes, with
0.03 ns in hand at the flops and 0.10 ns at the SRAM inputs. Port buffers
were 134 on inputs and 111 on outputs.

Outline
-------

At 52% of the core, 1,691,999 um2 asks for a 2:1 outline of 2,600 by
1,300 um. At that width the TopMetal1 strap pitch of the grid, a thirtieth of
the width, is 86.667 um and off the 5 nm grid, which stopped the grid
(``PDN-0191``). We took 2,598 by 1,299 um (pitch 86.6 um, taps at multiples of
433 um), which this area fills to 52.04%. The record "Rerun at the fixed
outline" follows from there.

Not checked
-----------

- The netlist changed between this pass and the rerun (29,476 cells, one
  fix to the output framing flags), so the area came from the netlist of the
  day, not from a frozen one.
- No sign-off run on this layout. Scan shift and memory BIST modes were not
  timed by the flow, which repairs hold in ``func`` only.
