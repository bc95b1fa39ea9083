Revision 3: power by lever
==========================

Revision 3 brings the block's peak power under its goals of 82.0 mW at
8.68 ns and 94.9 mW at 7.5 ns. We added the levers of the plan one at a time
and took each layout through the whole flow to the routed database, then ran
the sign-off's power check on it (``signoff run ... --only power``, the locked
peak window of 1,271 cycles, typical corner, macros with their counted
accesses). Measuring on the routed layout rather than at placement was cheap
here (about 6 minutes a flow at 8 threads and 1.5 minutes a power run) and
reads the tree's real wires.

Power by group
--------------

The groups are the sign-off's: macros (with ``[power] macro_mw``), registers
(sequential), clock network (tree cells and gates) and logic (combinational).
Area is the standard-cell area of the routed database, without the macros.

.. table:: At 8.68 ns (115.2 MHz)

   ====  ================================================  ======  ======  =========  =====  =====  =========  ======  ===========
   Step  Layout                                            Total   Macros  Registers  Clock  Logic  Cells      Area    Utilization
                                                           mW      mW      mW         mW     mW     placed     um2
   ====  ================================================  ======  ======  =========  =====  =====  =========  ======  ===========
   0     Revision 2's function, release 3.1's flow         87.33   47.05   23.04      9.44   7.80   33,183     626,011  51.81%
   1     + clock tree (lever 3)                            85.50   47.05   22.85      7.83   7.77   32,641     613,570  51.43%
   2     + pins at rest and loads only when needed         83.59   45.51   21.77      8.27   8.04   33,570     631,229  51.97%
         (levers 1, 2a, 2b)
   3     + tag queues (lever 2c), revision 3               80.43   45.50   18.47      7.72   8.74   35,051     645,848  52.42%
   ====  ================================================  ======  ======  =========  =====  =====  =========  ======  ===========

.. table:: At 7.5 ns (133.3 MHz), the same layouts

   ====  ======  ======  =========  =====  =====
   Step  Total   Macros  Registers  Clock  Logic
         mW      mW      mW         mW     mW
   ====  ======  ======  =========  =====  =====
   0     101.06  54.49   26.64      10.90  9.02
   1     98.95   54.49   26.42      9.05   8.99
   2     96.73   52.71   25.17      9.55   9.30
   3     93.01   52.63   21.35      8.92   10.11
   ====  ======  ======  =========  =====  =====

With the fill (``make fill-power``) step 3 reads 80.60 mW and 93.21 mW.
Step 0 reproduces release 3.1's figure (87.36 mW) within 0.03 mW. Steps 0
and 1 share the placement of step 0; step 1 was routed at 4 threads, the
others at 8. Step 3 is the layout that ``make signoff NUM_CORES=8`` builds.

Per lever at 8.68 ns, power saved against area:

.. table::

   ==================================================  =========  ===========  ==============
   Lever                                               Saved, mW  Area, um2    uW per um2
   ==================================================  =========  ===========  ==============
   Clock tree                                          1.83       -12,441      (area freed)
   Pins at rest, table write data, skid, tile tags     1.91       +17,659      0.11
   Tag queues                                          3.16       +14,619      0.22
   ==================================================  =========  ===========  ==============

The second lever's area is mostly the port A registers split by view (73
flops and their gates, about 1,400 um2 in synthesis) and the repair and tree
cells that follow a new netlist; synthesis alone added 1,438 um2. The tag
queues add 26 pointer flops, 130 gates and their read multiplexers (13,600 um2
in synthesis). Utilization stays within 51.2 to 53%.

Macro pins at rest saved 1.54 mW of macro power at 8.68 ns (1.86 mW at
7.5 ns), close to the plan's 1.4 mW and the count's 1.55 mW. The registers
fell by 1.27 mW, against about 1.5 mW estimated, and the clock rose by
0.44 mW: the new RTL gates (the skid entries, the tile tags) and the split
port A registers add 17 gates and their trees. The tag queues took 3.3 mW
off the registers, more than the helper estimate of 2.9 mW, and added
0.7 mW of logic in their read multiplexers.

Clock tree
----------

The tree builder had put a pair of inverters below each of the 410 gates
that synthesis inferred and built every tree at its stock slew aim of 84 ps
with drive-16 cells. A gate alone cannot drive its 3 to 8 flops: a trial with
the gates driving their flops directly failed the sign-off's clock slew limit
on 1,787 clock pins (up to 679 ps at the typical corner, against 150 ps). Each
small gate now drives one buffer at the centre of its flops (drive 2 up to a
foretold 42 fF, drive 4 up to 70 fF), drives them itself on the shortest nets,
and keeps a tree where its flops lie too far apart. The trees are built of
inverters of drive 2 to 8 at a 150 ps aim at the slow corner (about 100 ps
typical). The tree builder can then leave a gate branch over the fanout
limit near the root (55 loads in one trial); the clock-tree script shares
such loads out among buffers of their own.

.. table:: Core clock tree, routed, the flow's extraction (``make clock-report``)

   ===================================  =================  =================
   Figure                               Step 0             Revision 3
   ===================================  =================  =================
   Tree cells                           1,428 (21,414 um2)  1,215 (13,882 um2)
   Clock gates in the tree              410                557
   Clock nets, largest fanout           1,839, 9           1,773, 8
   Wire capacitance                     20.9 pF            24.7 pF
   Insertion delay, min / mean / max    1.17 / 1.56 / 2.20  2.12 / 2.42 / 3.33 ns
   Spread at the registers              1.03 ns            1.21 ns
   Lane trees, cells and power          401, 4.22 mW       348, 2.91 mW
   Small gates' cells and power         834, 1.85 mW       645, 1.36 mW
   ===================================  =================  =================

The tree is later and has more wire, because each small gate's buffer and
the spread gates' trees add a level, and the trees are balanced to the
latest. The sign-off's clock checks pass: slew at the registers 139 ps at
the typical corner (at most 150), port skew within its bounds, and no clock
driver with more than 8 loads at either grade.

Buffers and sizing
------------------

Of the routed step 2 database's buffers, 2,410 came from setup repair
(rebuffering), 1,779 from hold repair and 725 from fanout repair; the
sign-off's instance report gives them 0.71, 0.53 and 0.54 mW including the
wires that they drive, of which removing a buffer saves only its own share.
With the goals met by 1.4 mW at 8.68 ns and 1.7 mW at 7.5 ns with the fill,
we did not add a power recovery stage on the routed database. It stays the
lever for a later revision.

What was not run
----------------

- No power recovery stage (lever 4), see above.
- The levers were measured cumulatively in one order. No lever was measured
  alone on top of revision 3.
- The 7.5 ns figures of step 1 come from the same layout as those at 8.68 ns;
  no layout was closed at 8.68 ns alone.
