Release 1.2
===========

Release 1.2 is commit ``dabe1d8``. It adds ``STATUS.TLAST_ERR`` and is made
on the routed database of release 1.1 with new metal and via masks only. The
base is rebuilt from release 1.1's own commit (``b61d309``) at 8 threads and
gives the DEF of its release run (sha256 ``b3a3924b820d...``). The sequence
ran from a fresh clone with an empty build folder on a machine of 15 cores:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release    13.1 min, base rebuild, synthesis, patch, sign-off and own checks
   make handoff NUM_CORES=8                             0.8 min
   make check-antenna-strict NUM_CORES=8                7.8 min
   make power-figures                                   1.1 min

The sequence took 22.8 minutes in all. The base rule printed ``base: release
1.1 rebuilt, DEF sha256 b3a3924b820d...``.

The change
----------

An early or late ``fm_tlast`` now sets ``STATUS[3]``, ``TLAST_ERR``, beside
``FRAME_ERR`` and in the same cycle. It is sticky, cleared by writing 1 to
bit 3, and a set wins over a clear in the same cycle. ``FRAME_ERR`` keeps its
meaning, the reset value of ``STATUS`` stays 0x0000_0001, and no port, other
register or stream timing changes (specification, sections Framing and
resynchronization and Change list).

In the RTL the writer registers a second pulse, ``tlast_error``, beside
``frame_error``, and the register file keeps the sticky bit and reads it at
bit 3. The bit needs both registers: ``FRAME_ERR`` sets from the registered
``frame_error``, and nothing else that the layout holds one cycle after the
beat tells an early or late ``fm_tlast`` from the other framing errors, so a
single new register would set ``TLAST_ERR`` a cycle before ``FRAME_ERR``.

The patch
---------

``flow/eco_patch.py`` compares the routed netlist of release 1.1 with a
synthesis of the new RTL (24,572 cells), register by register:

- It simulates both netlists bit-parallel with the same values on every
  flop, port and macro output, and proves each suspect register's next state
  equal or not with z3. Two registers are new and one has changed:
  ``u_bridge_core.bridge_rdata[3]``, the response register's bit 3.
- It walks each changed register's cone in the new netlist back to nets that
  the base already has, proving each cut point (18 proved, 14 candidates
  refuted). For ``bridge_rdata[3]`` it keeps the base's data net and adds
  one product term, which the proof shows to equal the new data.
- It maps the cones onto the spare types with the fewest cells and takes,
  for each cell, the nearest unused spare of its type to the logic it serves.
- Each new register takes its clock from the nearest ungated clock net of
  ``core_clk`` that can take another load within the fanout limit of 8, its
  reset from the nearest core reset net, proved equal to the new
  netlist's, and ``scan_en`` from the nearest scan-enable net. It goes onto
  the nearest core chain, just ahead of a flop on the same clock net.

``flow/eco.tcl`` loads the base database, applies the connections, unroutes
the 48 touched nets and reroutes them with the global router in incremental
mode and the detailed router. The stage took under a minute. The router's
first pass left 15 violations (shorts and spacing on Metal1 to Metal5), its
second none, and the global router moved two nets to another layer for
their antenna ratio:

.. code-block:: text

   eco: 2 registers added, 1 changed: ['u_regs.tlast_err$_DFFE_PP0P_', 'u_tile_writer.tlast_error$_DFF_PP0_', 'u_bridge_core.bridge_rdata[3]$_DFFE_PP_']
   eco: u_bridge_core.bridge_rdata[3] is its old data or a cube of 3
   eco: cut points 18 proved, 14 candidates refuted
   eco: 14 gates: 5 inv, 3 nand2, 4 nor2, 2 aoi, 0 mux, 0 buf
   eco: 16 spares taken, 48 nets touched
   eco: 48 nets unrouted, 54 pins connected

The router's own lines from this stage are in ``tools/README.rst``.

.. table:: Spares taken

   ====================  =====  =============================================================  =============
   Spare                 Type   Function                                                       Place (um)
   ====================  =====  =============================================================  =============
   ``spare_nand2_11_4``  NAND2  write to ``STATUS`` with data bit 3, first half                1499.5, 601.0
   ``spare_inv_11_4``    INV    the same, inverted                                             1497.6, 601.0
   ``spare_nand2_11_5``  NAND2  clear of ``TLAST_ERR``, active low                             1433.8, 665.3
   ``spare_aoi_10_4``    AOI21  next ``TLAST_ERR`` inverted, held unless cleared or set        1375.7, 604.8
   ``spare_inv_11_5``    INV    next ``TLAST_ERR``, to the D pin                               1431.8, 665.3
   ``spare_nor2_4_4``    NOR2   early or late ``fm_tlast``, first term                         587.5, 597.2
   ``spare_inv_5_4``     INV    early or late ``fm_tlast``, inverted input                     716.6, 597.2
   ``spare_nor2_5_4``    NOR2   early or late ``fm_tlast``, second term                        720.0, 604.8
   ``spare_nor2_6_4``    NOR2   early or late ``fm_tlast``, the two terms                      851.0, 597.2
   ``spare_nor2_5_5``    NOR2   with an accepted beat outside resynchronization, to the D pin  659.5, 665.3
   ``spare_nand2_12_1``  NAND2  ``STATUS`` read and the response loading, active low           1628.2, 215.5
   ``spare_inv_12_1``    INV    the same, active high                                          1626.2, 215.5
   ``spare_aoi_12_1``    AOI21  old bit 3, or ``TLAST_ERR`` on a ``STATUS`` read, inverted     1632.0, 215.5
   ``spare_inv_13_0``    INV    new bit 3, to the D pin of ``bridge_rdata[3]``                 1692.0, 143.6
   ``spare_flop_11_4``   flop   register ``u_regs.tlast_err``, the sticky bit                  1513.4, 604.8
   ``spare_flop_6_4``    flop   register ``u_tile_writer.tlast_error``, the pulse              864.0, 601.0
   ====================  =====  =============================================================  =============

.. table:: New registers

   =============================  ===================  ======================================  ===========  ==========================================
   Register                       Spare                Clock net                               Reset net    Scan chain
   =============================  ===================  ======================================  ===========  ==========================================
   ``u_regs.tlast_err``           ``spare_flop_11_4``  ``clknet_leaf_25_core_clk_branch8536``  ``net4692``  3, after ``u_tile_writer.tile_index_q[4]``
   ``u_tile_writer.tlast_error``  ``spare_flop_6_4``   ``clknet_leaf_38_core_clk_branch8534``  ``net7359``  0, after ``u_lane_0.u_interp.view1_3[10]``
   =============================  ===================  ======================================  ===========  ==========================================

Chains 0 and 3 now hold 897 flops each, and the sign-off's crossing check
passed with the new chain order.

.. figure:: ../doc/eco_1_2.png

   The patch on the routed layout: taken spare gates (yellow), the two spare
   flops that became registers (red) and the patch's nets (green), over the
   cells, the macros and the spares left (grey). Generated by ``make
   picture-eco``.

Masks
-----

The sign-off's frozen check compared the patched DEF with the base DEF and
holds ports, base layers (every cell and fill in its place), pins, pin order,
outline and the layers TopMetal1, TopMetal2, TopVia1 and TopVia2. The command's
``layers`` key names the layers that must not change, so it lists the grid's
layers, and Metal1 to Metal5 with Via1 to Via4 are the ones left free:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
           pass ports: 0 changes
           pass base_layers: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass layer/TopVia1: 0 changes
           pass layer/TopMetal1: 0 changes
           pass layer/TopVia2: 0 changes
           pass layer/TopMetal2: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=53

The rerouted nets are the 48 nets that the patch touched and 5 neighbours that
the detailed router moved. The wires changed on Metal1 to Metal5 and Via1 to
Via4 only.

Sign-off
--------

The sign-off command ended in **SIGNOFF PASS** with nothing open:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  slack        63 of 63 items passed, 129 s
   PASS  frozen       9 of 9 items passed, 149 s
   PASS  gatesim      22 of 22 items passed, 190 s
   PASS  power        5 of 5 items passed, 263 s
   PASS  ir           2 of 2 items passed, 346 s
   PASS  rtl          7 of 7 items passed, 391 s
   PASS  lvs          12 of 12 items passed, 521 s
   PASS  drc          3 of 3 items passed, 538 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS batken_tpr: 31 passed; not applicable: rebuilt, levels, faults

The lock now holds the limits and the four cases; the testbench left it,
since its function changed. ``equiv`` proved the patched netlist equal to the
synthesis of the changed RTL and ``rtl`` matched it to the RTL, and
``gatesim`` ran every bench run, ``+test=tlast`` and ``+test=mbist`` among
them, on the patched netlist from three random starts and from all ones.

The record in ``runs/signoff.csv`` comes from a whole run with ``--record`` on
``406b65c`` (SIGNOFF PASS, 30 passed), which built the same DEF. The release run
compared its figures with it and passed.

Every own check passed after the command:

.. code-block:: text

   PASS utilization 51.83% of the core, target 52% +/- 1, 33463 cells, 490 of them in the spare field
   PASS supply EM: worst 38.9% of 60% of the LEF DC limit at 1.25 times the sign-off current (VSS Metal1)
   PASS clock trunk: 2 nets, 0 segments under 2 times minimum width (9 pin accesses of at most 1.5 um left out), worst current 19.4% of 60% of the LEF DC limit (core_clk_root8539 Metal4 0.2 um)
   PASS table inputs: 0 faults in 840 input bits of 3 table macros (447 from flops without reset, 387 from tie cells, 6 from gates on such flops, 6 clock pins left out)
   PASS clock gates: 414 gates, 4978 of 5521 flops behind one
   PASS xcheck: no unknown control output in 2281 samples over 4 reset phases (RTL)
   PASS xcheck: no unknown control output in 2281 samples over 4 reset phases (routed netlist)
   PASS scan shift: 8 chains, longest 897 flops, 128 bits each came out in order (routed netlist)
   PASS spares: 343 cells of 7 types in 49 clusters, 16 taken as listed, every other input tied and output open, each type within 291 um of every row (limit 320)
   PASS strict antenna: 0 markers in 31 rules

The spare check lists the 16 spares it found in use, which are those that the
patch wrote out, and holds the other 327 to their ties.

Figures
-------

=============================  ===========================================  =================================
Figure                         Release 1.2                                  Release 1.1
=============================  ===========================================  =================================
Setup, ``func`` and ``mbist``  +0.857 / +2.060 / +2.317 ns                  +0.857 / +2.060 / +2.317 ns
Setup, ``scan_shift``          +7.169 / +7.736 / +8.074 ns                  +7.168 / +7.736 / +8.073 ns
Hold, every mode               +0.167 / +0.107 / +0.048 ns                  +0.167 / +0.107 / +0.048 ns
Hold at the new registers      +0.562 / +0.333 / +0.197 ns                  (none)
Power in the peak window       81.21 mW                                     81.20 mW
Macros                         41.27 mW                                     41.27 mW
Registers                      22.93 mW                                     22.92 mW
Clock network with the gates   9.43 mW                                      9.42 mW
Logic                          7.59 mW                                      7.58 mW
Static drop, VDD / VSS         4.92 / 5.23 mV (0.41 / 0.44%)                4.91 / 5.23 mV (0.41 / 0.44%)
Supply EM at 1.25 times peak   38.9% (VSS Metal1)                           38.9% (VSS Metal1)
Clock trunk                    worst 19.4%                                  worst 19.4%, 9.7% on the trunk
Clock gates                    4 of the RTL, 410 inferred                   4 of the RTL, 410 inferred
Flops behind a gate            4,978 of 5,521                               4,978 of 5,519
Scan chains                    897 on chains 0, 3 and 5, 896 on 1, 2 and 4  897 on chain 5, 896 on 0 to 4
Helical rate                   0.9181 rays per lane per cycle               0.9181
Peak window                    1,271 cycles                                 1,271 cycles
Cells                          24,572 synthesized, 33,463 placed            24,632 synthesized, 33,463 placed
Spare field                    16 taken, 327 left, 147 tie cells            343 spares and 147 tie cells
Utilization                    51.83%                                       51.83%
Wire length                    2,274,537 um, 247,997 vias                   2,269,183 um, 247,767 vias
DRC, LVS, antennas, router     0 markers                                    0 markers
Coverage                       98.8% of lines, 98.6% of branches            98.8% of lines, 98.6% of branches
Mutants                        27 of 30, 18 of 20 in control                27 of 30, 18 of 20 in control
=============================  ===========================================  =================================

Timing is given at the slow, typical and fast corner. The synthesized count is
that of the changed RTL, which the sign-off's ``equiv`` check compares with
the patched netlist; the placed cells are release 1.1's, since no cell was
added. The flops behind a gate count the two new registers, which are on the
free clock.

Power at idle and on the helical workload
-----------------------------------------

These are project figures, not the sign-off's, from ``make power-figures`` on
the release database (layout tool's power report with the activity of
gate-level runs, typical corner), in mW:

==============  =======  =======  ======  =========  =============  =====
Workload        Release  Total    Macros  Registers  Clock network  Logic
==============  =======  =======  ======  =========  =============  =====
Idle            1.2      5.03     1.54    1.16       2.31           0.01
\               1.1      5.02     1.54    1.16       2.31           0.01
Helical         1.2      60.84    30.88   14.26      9.23           6.48
\               1.1      60.83    30.88   14.26      9.23           6.47
Peak window     1.2      73.72    41.27   15.48      9.43           7.54
\               1.1      73.71    41.27   15.48      9.42           7.54
==============  =======  =======  ======  =========  =============  =====

Timing at the new registers
---------------------------

From the sign-off's per-endpoint timing tables (``sta.tsv``) of the release
run, the least slack at the pins of the two new registers, of the changed
response bit and of the flops that now follow the new registers on their
chains, in ns, in ``func`` (``mbist`` gives the same values):

.. code-block:: text

   pin                                           setup, slow / typ / fast    hold, slow / typ / fast
   spare_flop_11_4/D    (TLAST_ERR)              +2.095 / +4.732 / +6.177    +1.169 / +0.657 / +0.389
   spare_flop_11_4/SCD                           +7.658 / +7.947 / +8.115    +0.562 / +0.333 / +0.197
   spare_flop_6_4/D     (pulse)                  +3.875 / +5.788 / +6.794    +1.148 / +0.662 / +0.384
   spare_flop_6_4/SCD                            +6.884 / +7.492 / +7.841    +0.976 / +0.550 / +0.311
   u_bridge_core.bridge_rdata[3]/D               +1.549 / +4.414 / +5.964    +1.107 / +0.639 / +0.388
   u_tile_writer.tile_index_q[3]/SCD (from 11_4) +6.980 / +7.577 / +7.917    +1.117 / +0.620 / +0.351
   u_core_reset_sync.release_q/SCD (from 6_4)    +7.223 / +7.730 / +7.995    +0.914 / +0.508 / +0.291

The least hold at a new register is +0.197 ns, on the scan input of
``spare_flop_11_4`` at the fast corner; its functional inputs hold by
+0.384 ns or more. In ``scan_shift`` the hold figures are the same and setup
has 43 ns or more.

Hand-off
--------

``make handoff`` wrote 17 files with the manifest below (commit ``dabe1d8``,
tree clean, sign-off PASS on the DEF with sha256 ``4433dd19ad43...``):

.. code-block:: text

   batken_tpr.gds             e68aea903089b9dbdce3863f8dd87cd6acf5632a20e6eabba8db3672e3046a87
   batken_tpr.lef             e91a31b075137ceaee795627254a7e2b8c647f80696391cae191f9073a711707
   batken_tpr.v               ed9d0e1a187960d7743c824c937779870cecb71172214160e405d7d8687896a2
   batken_tpr_fast.lib        389594dda76b735233ebf0e5e0f4f0e438cda64f5eaf059a85664a4606d3f435
   batken_tpr_fast.spef       f7570b34b0bb8a0cf6da894ec66e66b23964a5ef120f13d04b40ace3bcf3ae9d
   batken_tpr_func.sdc        fcff4b837c93f50f91a8878417e1841f0fd63cffc2ee36c45c5cf7c85e8e3c60
   batken_tpr_mbist.sdc       fcff4b837c93f50f91a8878417e1841f0fd63cffc2ee36c45c5cf7c85e8e3c60
   batken_tpr_scan_shift.sdc  9a2de759788eb3d11bb386fbc8f44cd0c1cc2a7879c16c1aba217db8cfcf6f49
   batken_tpr_slow.lib        9363e8ea958340ddd011f2b15f3adfd64ea2e37a07ff58f563fb4830f0980fe3
   batken_tpr_slow.spef       00e75de20fb954bd8250074e35e5aa489baee2bcf7e4246507c03251d88f8c68
   batken_tpr_typ.lib         50ca9d7e986147e92f30b7726e3693c1c7f39e06d9b9db1b67352438067cdf43
   batken_tpr_typ.spef        e28e512b79d375d727106690aa4b4ec9fd52f9c3f2646c6be6abe19d223e2c2b
   clock_trunk_report.txt     9f031140e35a380b1df599c8cb97248be636ba1051869df1cf8b824bc29ce007
   em_report.txt              1031538b4c9100e8f8ae9d8051a7d7ed171fe4bf0eaefc7d6d1e494334675dd9
   ir_report.txt              a582d7c29544d7e78dbda6ea9fbb4e459a08518daa65e8219688028189372103
   pin_order.txt              79760d569549f0dffa2b9a22fcfcdbf83c11e15fdde4da46087956169cf2c077
   views_check.txt            e6ab5adb434cf953ac82538ace5fb2cb348e50d77af2683a65f6d7931a6eb455

Against release 1.1's manifest, these views are unchanged: the abstract
(``batken_tpr.lef``), the three SDC files, ``pin_order.txt`` and
``views_check.txt``. The patch moved no pin and no obstruction, and the
constraints did not change. These changed:

- ``batken_tpr.gds``: new wires and vias on Metal1 to Metal5 and Via1 to
  Via4. The GDS is also written with a new date in each run.
- ``batken_tpr.v``: the 16 spares on functional nets, the two new registers
  on their chains and the new data net of ``bridge_rdata[3]``.
- The SPEF of each corner: the sign-off's extraction of the patched layout,
  in which the 53 rerouted nets changed. The SPEF also carries the run's
  date.
- The three timing models: written from that extraction and the patched
  database. The view check wrote the same report as for release 1.1,
  so the least margins against sign-off are unchanged.
- ``ir_report.txt``, ``em_report.txt`` and ``clock_trunk_report.txt``: from
  the sign-off currents of the patched netlist, 0.02 mW above release 1.1's
  in the peak window.

What was not run or stays open
------------------------------

- The project's equivalence job (``make equivalence``) on the patched
  netlist ended inconclusive within its budget of 1,800 s, with the hints of
  the new synthesis and with those of release 1.1's. The sign-off's ``equiv``
  and ``rtl`` checks proved the patched netlist.
- The patch took the nearest inverters and NOR2 gates around the writer and
  the register file, so the spares left reach every point of the rows within
  447 um for inverters and 327 um for NOR2, against the 320 um that the field
  gave as placed.
- Five mutants survive: 8, 14, 20, 104 and 106 (``doc/verification.rst``).
- The block has no metal fill, and density was not checked. The SRAMs are
  black boxes in DRC and LVS. Dynamic drop was not analyzed.
- The layout tool's power report and the sign-off differ in the registers'
  internal power, and the cause was not found.
