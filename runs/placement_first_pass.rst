First placement of the full netlist
===================================

This is the first pass of the layout flow on the synthesized netlist of the
whole block (29,700 cells, 5,500 flops, 11 macros, netlist SHA-256
``158e35495111``), on the first floorplan of 2,520 by 1,260 um. The flow ran
floorplan, scan flop swap, power grid, timing-driven global placement, scan
stitching, design repair and detailed placement. Timing is at the slow corner
in mode ``func`` with the constraints of the repository, 5% OCV on cells and
nets and ideal clocks, from placement parasitics.

.. image:: placed_first_pass.png
   :width: 100%

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed instances
     - 34,519
   * - Utilization (cells and macros over the core)
     - 54.5%, target 52%
   * - Global placement overflow
     - 0.099
   * - Buffers from design repair
     - 477 in 458 nets, and 1,059 tie cells split
   * - Scan chains
     - 6 of 893 flops on ``core_clk``, 88 on ``hclk``, 54 on ``tck``
   * - Setup WNS, ``core_clk``
     - +0.258 ns
   * - Setup WNS / TNS, all groups
     - -1.231 / -1.231 ns
   * - Hold WNS (ideal clocks, before the tree)
     - -0.678 ns

We made three placements of the same netlist while bringing the stage up. The
first placed the stitched design again incrementally, which pulled flops along
their chains, away from their logic. Without it the remaining misses were the
macro read paths, where the read-data flops sat up to 1 mm from their pins.
The third moves each read register, and the buffers in front of it, beside its
data pin before stitching.

.. list-table::
   :header-rows: 1

   * - Placement
     - ``core_clk`` WNS (ns)
     - TNS, all groups (ns)
   * - Incremental placement after stitching
     - -1.429
     - -13.859
   * - Stitched flops left in place
     - -0.161
     - -1.392
   * - Read registers beside their pins
     - +0.258
     - -1.231

Worst paths
-----------

The worst path in ``core_clk`` now runs from a read register of the odd
channel table into the geometry multiplier of lane 1. The read register drives
the long wire itself (slew 1.18 ns), which timing repair after the clock tree
is expected to buffer::

  Startpoint: u_table_odd.dout_q[37]$_DFF_P_
  Endpoint: gen_lane_1.u_lane_1.u_geometry.product_d_1[28]$_DFF_P_
     4    0.188    1.180    1.067    1.067 ^ u_table_odd.dout_q[37]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     3    0.149    0.481    0.920    1.987 ^ rebuffer3100/X (sg13g2_buf_2)
                                     7.744   data arrival time
                           -0.260    8.420   clock uncertainty
                                     8.053   data required time
                                     0.308   slack (MET)

The only failing path crosses from the BIST controller into the test clock.
It is timed as a synchronous path between ``core_clk`` and ``tck`` (1249.92
against 1250.00 ns), because no crossing bound covers the BIST active flag
yet. That is a matter of the constraints, not of placement::

  Startpoint: u_mbist.active$_DFFE_PP0P_ (clocked by core_clk)
  Endpoint: u_tap.u_active_sync.meta$_DFF_PP0_ (clocked by tck)
                                  1250.636   data arrival time
                                  1249.022   data required time
                                    -1.231   slack (VIOLATED)

Floorplan check
---------------

The floorplan check passes every item except utilization, which is 54.5%
against 52 +/- 2%. It reports that this placed area would fill a 2:1 outline of
2,579 um width to 52%. We keep 2,520 um until the first full pass, because the
clock tree and hold cells are still to come, and fix the outline from that
pass.

We saw the check fail on hand-made bad inputs, each a copy of this DEF with one
fault:

.. list-table::
   :header-rows: 1

   * - Fault
     - Item that failed
   * - ``u_bank_4`` turned to R0
     - macro bank_4 (N, pins south)
   * - A cell moved onto bank 2
     - keep-outs (1 cell within 20 um of a macro)
   * - ``fm_tdata[5]`` moved to the south edge
     - pin edges (on south Metal2, planned west)
   * - One scan input disconnected
     - scan chain 3, scan coverage, scan balance
   * - DEF cut short
     - could not run (no COMPONENTS section), exit 1
   * - ``MAX_ROUTING_LAYER`` set to TopMetal1
     - routing layers

Not done
--------

- No clock tree, routing, hold repair or extraction. Hold is shown with ideal
  clocks only.
- The power grid is the first grid (TopMetal1 straps 4 um wide at 84 um
  pitch, TopMetal2 straps 4 um at 75.6 um, taps 20 by 10 um). It passes the
  connectivity check. No IR or EM analysis has been run on it.
- The lanes are not fenced. Lane 1's registers lie around x = 1,200 um, west of
  the odd channel table rather than over it. We tried an inclusive region for
  each lane's registers east of the banks (lane 0 between the channel and the
  even table, lane 1 between the channel and the odd table). It gave a
  ``core_clk`` WNS of -2.452 ns, a TNS of -164.7 ns and slew and capacitance
  misses on the channel tables' pins, so the flow leaves the lanes to the
  timing-driven placer.
- The early sign-off run on this DEF passed the constrained and exceptions
  checks and failed the sdc check on ports that the sign-off configuration does
  not yet list (scan ports in ``func``, every port in ``scan_shift``).
