Hold in scan shift and the scan enable buffer
=============================================

The layout of the record "Rerun at the fixed outline" met timing in the
flow, which times mode ``func`` alone. The first sign-off run on it
(``--only slack,electrical,clocks``) passed the clocks and every functional
and memory BIST item, and failed hold in scan shift and one port::

  FAIL  electrical   27 of 28 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
  FAIL  slack        60 of 63 items passed
        fail hold/scan_shift/slow_1p08V_125C: -0.56786 ns (at least 0), scan_en to u_lane_0.u_interp.view0_row0_1[2]$_DFF_P_/SCE; 47 of 17639 endpoints miss
        fail hold/scan_shift/fast_1p32V_m40C: -0.38432 ns (at least 0), scan_en to u_lane_0.u_interp.view0_row0_1[2]$_DFF_P_/SCE; 211 of 17639 endpoints miss

Both have one cause. In ``func`` the constraints hold ``scan_en`` and
``test_mode`` at 0 by case analysis, so the port buffers leave them out and
hold repair never sees a path from ``scan_en`` or through a scan input. In
shift, ``scan_en`` counts from the mean clock arrival, 1.4 ns before the
flops see their clock edge, and reaches the nearest scan multiplexers in
under 1 ns.

Placement now puts a buffer on every input port that the port buffers left
out (``scan_en`` and ``test_mode``). From the clock tree on, the flow times
``scan_shift`` as a second mode with a scene at each corner, and hold repair
and the reports cover all four scenes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Hold in ``scan_shift``, slow / fast (ns, sign-off before, flow after)
     - -0.568 / -0.384
     - +0.192 / +0.075
   * - Hold in ``func``, slow / fast (ns, flow)
     - +0.240 / +0.095
     - +0.192 / +0.075
   * - Setup in ``func``, slow / fast (ns, flow)
     - +1.196 / +2.320
     - +1.380 / +2.354
   * - Hold cells (tree, global routes)
     - 633, 173
     - 634, 165
   * - Sign-off slack, electrical and clocks
     - 60 of 63, 27 of 28, 33 of 33
     - 63 of 63, 28 of 28, 33 of 33
   * - Sign-off setup and hold slack (ns, worst of modes and corners)
     - +1.150, -0.568
     - +1.303, +0.068
   * - Global route overflow, router and antenna violations
     - 0, 0, 0
     - 0 (11 gcell edges over the reduced capacity, all with free tracks), 0, 0
   * - Cells and macros (um2)
     - 1,694,521
     - 1,696,348, 52.18% of the core

The worst setup path at the slow corner now runs from the lane 1 sequencer
into the geometry multiplier, and the worst hold at the fast corner is the
frame-memory input ``fm_tvalid`` into its input register::

  Startpoint: gen_lane_1.u_lane_1.u_sequencer.token_q[82]$_DFF_P_
  Endpoint: gen_lane_1.u_lane_1.u_geometry.product_c_1[29]$_DFF_P_
                                       1.380   slack (MET)
  Startpoint: fm_tvalid (input port clocked by core_clk)
  Endpoint: u_stream_in.pin_valid_q$_DFF_PP0_
              0.075   slack (MET)

The core clock reaches the flops at 1.354 to 1.507 ns and the macros at
0.807 to 0.887 ns at the slow corner (0.561 to 0.616 and 0.344 to 0.381 ns
at the fast corner).

A second sign-off run on the same layout, of the layout checks alone, passed
every one of them::

  PASS  placement    3 of 3 items passed, 21 s
  PASS  grid         7 of 7 items passed, 35 s
  PASS  antenna      1 of 1 items passed, 60 s
  PASS  macros       15 of 15 items passed, 118 s
  PASS  routing      6 of 6 items passed, 434 s
  PASS  lvs          12 of 12 items passed, 741 s
  PASS  drc          3 of 3 items passed, 2438 s

Not checked
-----------

- The memory BIST mode is timed by sign-off only. Its constraints are those
  of ``func``, which the flow repairs.
- Power, IR drop and EM were not run on this layout, and DRC left out the
  density rules (no metal fill yet). The stricter antenna deck for the SRAM
  inputs was not run.
- The clock trunk check fails on ten pin-access pieces of the trunk under
  0.63 um long, which the router narrows to the width of the pins.
