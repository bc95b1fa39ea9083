Rerun at the fixed outline
==========================

The flow was run again from the floorplan at the outline fixed by the first
full pass, 2,598 by 1,299 um, on the netlist of 29,476 cells. Macro sites,
pins, grid and taps follow from the outline in the floorplan and grid
scripts, so the settings changed in ``DIE_WIDTH`` alone. Timing is in mode
``func`` with 5% OCV at both corners, on extracted parasitics.

The first rerun routed clean and met timing, but the macros were not clocked
evenly ahead of the flops. The single macro root stood at the centre of its
seven leaf buffers, and the wires to the table leaves at the east end ran over
1 mm, so the tables came 0.3 ns ahead of the flops where the banks came
0.55 ns. The tree stage could only delay the early leaves, not bring the late
ones forward::

  cts: tree below core_clk_macro_leaf9242, 2 clock pins, mean arrival 1.220 to 1.220 ns with 0 delay cells
  cts: tree below gen_lane_1.u_lane_1.u_clock_gate.u_cell, 1921 clock pins, mean arrival 1.485 to 1.485 ns with 0 delay cells

A west and an east buffer now share the leaves out below the macro root, so
that no wire to a leaf runs half the width. The extra level is taken from the
lead by the balance step, which then pads the banks' leaves less.

.. list-table::
   :header-rows: 1

   * - Figure
     - One macro root
     - West and east macro buffers
   * - Setup WNS / TNS, slow (ns)
     - +1.100 / 0
     - +1.196 / 0
   * - Setup WNS, fast (ns)
     - +2.440
     - +2.320
   * - Hold WNS, slow / fast (ns)
     - +0.126 / +0.066
     - +0.240 / +0.095
   * - Core clock at the flops, slow (ns)
     - 1.349 to 1.495
     - 1.352 to 1.508
   * - Core clock at the macros, slow (ns)
     - 0.767 to 0.974
     - 0.801 to 0.879
   * - Macro lead, slow / fast (ns, means)
     - 0.60 / 0.24
     - 0.59 / 0.23
   * - Hold cells (tree, global routes)
     - 676, 161
     - 633, 173
   * - Global route overflow
     - 0
     - 0 (3 gcell edges over the reduced capacity, all with free tracks)
   * - Router and antenna violations
     - 0, 0
     - 0, 0
   * - Cells and macros (um2)
     - 1,693,227
     - 1,694,521, 52.1% of the core

The second layout went on to the record "Hold in scan shift and the scan
enable buffer". Its worst setup path at the slow
corner runs inside the view blend of lane 0, and its worst hold at the fast
corner in ``core_clk`` from the lane 1 sequencer into the register stage::

  Startpoint: u_lane_0.u_interp.fraction_1[3]$_DFF_P_
  Endpoint: u_lane_0.u_interp.view0_product_2[25]$_DFF_P_
                                       1.196   slack (MET)
  Startpoint: gen_lane_1.u_lane_1.u_sequencer.pending_planes_q[4]$_DFFE_PP1P_
  Endpoint: u_regs.stage_low[3]$_DFF_P_
              0.099   slack (MET)

The trunk runs on Metal5 at y = 648.5 um from the root at the west edge to
the branch over the lanes at x = 2,185 um (2,165 um of Metal5), 0.4 um wide, with Metal4 at the loads. The trunk check passes
its current, 16.5% of the derated limit, and fails on ten pieces of pin access
under 0.63 um long, where the router narrows the trunk to the width of a pin
(``TAPER``).

Not checked
-----------

- The flow repaired and reported mode ``func`` only. Hold in ``scan_shift``
  failed at sign-off, which the next record takes up.
- The macro lead at the fast corner is 0.23 ns, not 0.5: the tree's delay
  scales with the corner and the macros' own hold (about 0.4 ns at fast) is
  covered by hold cells.
- The trunk check's narrow pieces are not mended.
