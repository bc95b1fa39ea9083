Batken-TPR integration notes
============================

Batken-TPR is a hard block of 2,520 by 1,260 um in the first floorplan. Its
outline is fixed at RTL freeze. It sits between the frame-memory controller on
its west edge and the backprojector on its east edge, with the AHB-Lite fabric
and the test signals on its south edge. The ports and registers are specified
in the Batken-TPR interface.

Clocks
------

- ``core_clk`` runs at 115.2 MHz and is the frame-memory read clock. The
  memory controller and the backprojector must use the same clock, balanced at
  their registers against the block's. Port delays count from the mean clock
  arrival at the block's registers, and the block's insertion delay is in its
  Liberty views.
- ``hclk`` runs at 50 MHz, asynchronous to ``core_clk``.
- ``tck`` runs at up to 20 MHz, asynchronous to both.
- In scan shift all three clocks run at 20 MHz from their pins.
- The block generates and divides no clock. Clock gates inside it are
  transparent in test mode.

Resets
------

- ``hresetn`` is applied directly to the fabric side. It may be asserted at any
  time, but it must be released synchronously to ``hclk``, on the same edge as
  the AHB master's HRESETn, as AMBA requires. The release must arrive within the
  AHB input budget of 8.0 ns. A release out of step with the master can lose the
  master's first transfer.
- ``core_rst_n`` may be asserted and released at any time. It is synchronized
  inside and must stay low for at least 60 ns.
- ``trst_n`` may be asserted and released at any time. The TAP stays in
  Test-Logic-Reset for two ``tck`` edges after the release.
- With ``test_mode`` at 1 every reset comes straight from its pin, so the tester
  controls it.
- The three resets are independent. A reset of one domain leaves the others
  running, with the outcomes given in the Batken-TPR interface, section Resets
  at the ports.

Port timing and drive
---------------------

=========================  =================  ===========  ======================================================
Interface                  External share     Left inside  Note
=========================  =================  ===========  ======================================================
``fm_*``                   5.6 ns in and out  2.8 ns       Every pin goes straight to or from a flop
``bp_*``                   3.9 ns in and out  4.5 ns       ``bp_tready`` drives the output register's load enable
``ahb_*``                  8.0 ns in and out  11.4 ns      Timed against ``hclk``
``tms``, ``tdi``, ``tdo``  25 ns in and out   24.4 ns      Half the shift period, in every mode
``scan_*``                 25 ns in and out   24.4 ns      In ``scan_shift`` only
=========================  =================  ===========  ======================================================

The views are timed with every input driven by ``sg13g2_buf_4`` and every
output loaded with 10 fF. A weaker driver or a heavier load must be timed again
with the Liberty views. Because ``bp_tready`` feeds logic inside the block, the
backprojector should drive it from a register. ``tdo`` changes on the rising
edge of ``tck``, and the chip's TAP must retime it.

Pins
----

The ``fm_*`` pins, ``core_clk`` and ``core_rst_n`` are on the west edge at the
height of the bank channel. The ``bp_*`` pins are on the east edge at mid-height.
The AHB-Lite, fabric clock and reset, scan and TAP pins are on the south edge,
west of the odd channel table. The pin order file in the hand-off gives the
order, layer and position of every pin. The chip floorplan should place the
memory controller against the west edge and the backprojector against the east
edge, because the stream budgets leave little room for wire outside the block.

Supply
------

Supply enters at five TopMetal2 taps per rail on the north and south edges.

=======  =======================  =======================
Rail     North edge               South edge
=======  =======================  =======================
``VDD``  ``x = W/6, W/2, 5W/6``   ``x = W/3, 2W/3``
``VSS``  ``x = W/3, 2W/3``        ``x = W/6, W/2, 5W/6``
=======  =======================  =======================

- The chip grid must connect every tap. The block is signed off with all five
  taps of each rail connected.
- Each rail carries about 115 mA at 1.25 times peak power. The taps at ``5W/6``
  carry the most, about 31 mA, and the chip's straps and vias to each tap must
  carry its current within 60% of the LEF DC limits.
- The block's static IR drop is measured from its taps (24 mV at 1.25 times
  peak, 1.6% at peak). The drop of the chip grid up to the taps adds to it and
  is the chip's share of the supply budget.
- The block uses Metal1 to Metal5 for signals and Metal5, TopMetal1 and
  TopMetal2 for its grid. Chip signals must not route over the block.

Test
----

- Scan has 8 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 5 are
  on ``core_clk``, chain 6 on ``hclk`` and chain 7 on ``tck``. The hand-off
  netlist has the chains stitched. ``test_mode`` and ``scan_en`` must be 0 in
  functional use.
- Memory BIST is started and read through the TAP (IDCODE 0x1B7E_0001). The
  tables must be reloaded after a BIST run and after scan test.

Hand-off views
--------------

All views come from one clean rebuild of the block.

===============  ===================================================================
View             Content
===============  ===================================================================
GDS              Final layout with pins
LEF              Abstract with pins, obstructions and supply taps
Liberty          Timing views at the slow (1.08 V, 125 C) and fast (1.32 V) corners
Netlist          Routed gate-level netlist with stitched scan chains
SPEF             Extracted parasitics for each corner
SDC              Constraints for each mode (``func``, ``scan_shift``, ``mbist``)
Pin order        Order, layer and position of every pin
EM report        Grid currents at 1.25 times peak power against 60% of the LEF limits
IR report        Static IR drop of each rail at peak power
===============  ===================================================================

Hand-off
--------

``make handoff`` gathers the hand-off into ``build/handoff/`` from the routed
database that sign-off judged. It builds nothing. It stops when an input is
missing, when the DEF is not the one in the sign-off report, when a layout
stage was built from other sources than the tree's, when a view is older than
its sources, or when a report or view check fails.

=============================  ==========================================================
File                           Content
=============================  ==========================================================
``batken_tpr.gds``             Layout of the routed database
``batken_tpr.v``               Routed netlist with the scan chains stitched
``batken_tpr.lef``             Abstract with the signal pins, obstructions over the whole
                               outline from Metal1 to TopMetal2, and the ten supply taps
``batken_tpr_slow.lib``        Timing model at the slow corner (1.08 V, 125 C)
``batken_tpr_typ.lib``         Timing model at the typical corner (1.2 V, 25 C)
``batken_tpr_fast.lib``        Timing model at the fast corner (1.32 V, -40 C)
``batken_tpr_slow.spef``       Parasitics that sign-off extracted and timed at the slow
                               corner (maximum RC)
``batken_tpr_typ.spef``        Parasitics that sign-off extracted and timed at the
                               typical corner
``batken_tpr_fast.spef``       Parasitics that sign-off extracted and timed at the fast
                               corner (minimum RC)
``batken_tpr_func.sdc``        Constraints of the functional mode
``batken_tpr_scan_shift.sdc``  Constraints of scan shift
``batken_tpr_mbist.sdc``       Constraints of the memory BIST mode
``pin_order.txt``              Edge, span and order of every signal pin, as the floorplan
                               reads it
``ir_report.txt``              Static drop of each rail, its worst points and the current
                               of each tap, at the peak workload and at 1.25 times it
``em_report.txt``              Supply EM of each layer at 1.25 times peak against 60% of
                               the LEF DC limits, with the current and width of each tap
``clock_trunk_report.txt``     Width and current of the core clock trunk
``views_check.txt``            Checks of the abstract, timing models and constraints
                               above
``MANIFEST.tsv``               SHA-256 of every file, the commit, whether the tree was
                               clean, and the sign-off verdict
=============================  ==========================================================

- The block ships without metal fill. Its GDS holds filler cells but no fill
  shapes, so the chip's fill and density check must cover the block's area.
- The constraints have every port delay resolved against a register clock
  pin near the mean clock arrival, at the slow corner.
- The timing models are written from the flow's nominal extraction, without
  port drivers and with no OCV derate on the clock-to-output arcs. The level
  above applies its own drivers and derates. ``views_check.txt`` gives, for each
  corner, how far the models lie from sign-off's slack at the ports.
- The check of the timing models fails when a model reads better than sign-off
  at a port by more than 17% of the path inside the block and 50 ps, which
  covers the RC corners, derates and the port driver that sign-off adds.

What the block does not check
-----------------------------

- The AXI4-Stream rules of the frame-memory controller (``fm_tvalid`` held until
  ready, payload stable) and the sample values.
- The AHB-Lite rules of the master beyond the ERROR cases of the interface.
- That ``hresetn`` is released synchronously and that ``core_rst_n`` is low for
  at least 60 ns.
- The table contents. A plane numbering that does not pair compatible planes
  makes the block slower, but the results stay correct.
- That ``PLANES`` is changed only while ``IDLE`` is 1.
- That the tables were reloaded after BIST or scan test.
- A view with fewer tiles than ``TILES`` before the next ``fm_tuser``. It is
  accepted without error.
- The backprojector's handling of a tile cut short by a core reset. The next
  beat after the reset carries ``bp_tuser``, where it can realign.
