Release 1.0
===========

Release 1.0 is commit ``d58e06d``. It was built from a fresh clone with an
empty build folder, in one sequence on a machine of 15 cores:

.. code-block:: text

   make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release    10.0 min, synthesis to sign-off and own checks
   make handoff NUM_CORES=12                             0.7 min
   make check-antenna-strict                             8.8 min

The sequence took 19.6 minutes in all.

The sign-off command ended in **SIGNOFF PASS** with nothing open:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        63 of 63 items passed, 119 s
   PASS  ir           2 of 2 items passed, 330 s
   PASS  drc          3 of 3 items passed, 543 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS batken_tpr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The command does not write the record in a release run, so ``runs/signoff.csv``
was written by a whole run with ``--record`` on ``e82118b`` in a fresh clone
(SIGNOFF PASS, 28 passed, committed as ``1b00731``). The release run compared
all 19 recorded figures with its own and passed. Between ``e82118b`` and
``d58e06d`` the mbist run's messages, the record, the trunk report's piece list,
the strict antenna target and run records changed. The layout came out the same
(the DEF's sha256 is ``da838895...`` in both).

A first release run on ``1b00731`` passed the sign-off and the hand-off, but the
strict antenna target lost its report: the deck resolves a relative report path
from the folder of the GDS. Commit ``d58e06d`` gives it full paths, and the
whole sequence was run again from a fresh clone.

Every own check passed after the command:

.. code-block:: text

   PASS utilization 52.15% of the core, target 52% +/- 1, 36480 cells
   PASS supply EM: worst 48.4% of 60% of the LEF DC limit at 1.25 times the sign-off current (VSS Metal1)
   PASS clock trunk: 2 nets, 0 segments under 2 times minimum width (10 pin accesses of at most 1.5 um left out), worst current 19.2% of 60% of the LEF DC limit (core_clk_root9258 Metal4 0.2 um)
   PASS table inputs: 0 faults in 840 input bits of 3 table macros
   PASS xcheck: no unknown control output in 2281 samples over 4 reset phases (RTL)
   PASS xcheck: no unknown control output in 2281 samples over 4 reset phases (routed netlist)
   PASS scan shift: 8 chains, longest 893 flops, 128 bits each came out in order (routed netlist)
   PASS strict antenna: 0 markers in 31 rules

Figures
-------

==================================  =================================================
Figure                              Release
==================================  =================================================
Setup, ``func`` and ``mbist``       +1.373 (slow), +2.049 (typical), +2.294 ns (fast)
Setup, ``scan_shift``               +6.483 (slow), +7.412 (typical), +7.897 ns (fast)
Hold, every mode                    +0.300 (slow), +0.157 (typical), +0.048 ns (fast)
Power in the peak window            90.28 mW, macros 41.27 mW, over 11,023.6 ns
Static drop                         VDD 5.36 mV (0.45%), VSS 5.73 mV (0.48%)
Supply EM at 1.25 times peak        worst 48.4% of the derated limit (VSS Metal1)
Tap current at 1.25 times peak      16.5 to 21.5 mA
Clock trunk                         worst 19.2% of the derated limit
Helical rate                        0.9181 rays per lane per cycle
Peak window                         1,271 cycles
Cells                               29,465 synthesized, 36,480 placed
Utilization                         52.15%
Wire length                         2,389,132 um, 276,061 vias
DRC, LVS, antennas, router          0 markers
Coverage                            98.7% of lines, 98.5% of branches
Mutants                             27 of 30, 19 of 20 in control logic
==================================  =================================================

The placed count of the sign-off (36,480) includes the one antenna diode; the
specification's count of 36,479 leaves it out.

Memory BIST on the final netlist
--------------------------------

The sign-off's gatesim check ran ``+test=mbist`` on the routed netlist from
three random starts and from all ones. All four runs passed. Each printed the
state of every macro from MBIST_STATUS after a whole run:

.. code-block:: text

   BIST_ACTIVE for 16014 core cycles
   BIST bank 0: pass
   BIST bank 1: pass
   BIST bank 2: pass
   BIST bank 3: pass
   BIST bank 4: pass
   BIST bank 5: pass
   BIST bank 6: pass
   BIST bank 7: pass
   BIST even channel table: pass
   BIST odd channel table: pass
   BIST coefficient table: pass
   BENCH PASS

The run takes 16,006 core cycles. The bench sees both ends through STATUS polls
of 40 cycles, and read 16,007 to 16,014 in the four runs. A pass bit says that
the macro's compares did not fail. That each macro was accessed is shown on the
RTL by the pin probe of ``ci-macro-pins``, not on the netlist.

Clock trunk
-----------

The trunk report of the hand-off lists every routed piece of the two trunk
nets. The trunk runs on Metal5 at 0.4 um, twice the minimum width, for
2,169 um. It carries 0.046 mA on average, 9.6% of the derated limit at its
width. The ten pieces of 0.2 um are where the wire drops to a pin, each at most
0.63 um long, and are listed apart as pin access. The worst of them carries
19.2% of the derated limit.

.. code-block:: text

   core_clk_root9258: 302.8 fF, 0.046 mA average, Metal3 1 um, Metal4 37 um, Metal5 2169 um
   first branch: 8 loads of core_clk_root9258
   piece: core_clk_root9258 Metal5 0.4 um wide, 132.00 um from (1536.00, 648.90), 0.046 mA, 9.6% of the derated limit
   pin access: core_clk_root9258 Metal4 0.2 um from (1536.00, 647.85), 0.63 um

Hand-off
--------

``make handoff`` wrote ``build/handoff/`` with this manifest:

.. code-block:: text

   # commit   d58e06d30037b5678f325ce3c9545c028fac3efb
   # tree     clean
   # sign-off verdict PASS on build/flow/final/batken_tpr.def (sha256 da838895d96cd9e71c22d0a87552efec63ce0e346ec12371745def6dfdde1dbf)
   batken_tpr.gds             7fd8473953396cffe74915e48c38911c55adb667825d82bb836eac5b6f186750
   batken_tpr.lef             015a39c51a3a23b5845a729909b8f1b64d75e81662bfdd0f72c07e06ea1b85a4
   batken_tpr.v               bd156446dfa4b63e562e43f50932f35303107ec37107bf9f84662801b3d65e99
   batken_tpr_slow.lib        ea58820375ec0389ce593149a3c3e472fec9f4f661952abd2889cb20b4eb9f0b
   batken_tpr_typ.lib         c103bb982ad73dd6afef635bd47873b55899ecf027323370b1c1b86cae3ac600
   batken_tpr_fast.lib        28762523f0bd7c01f167bda53874245ee64f7e630bd7f7e478232d5fd8ab8ade
   batken_tpr_slow.spef       19efc0f644954c42b0a1ce330e174f84223006ec647c27b533cd347f6ae81473
   batken_tpr_typ.spef        2c66c2c1ca5e668359209952e7ea12adcde776df113ec187482c162f5fe293a8
   batken_tpr_fast.spef       23d6e78e27406c1e4bcfe8a8d6e6dd556698e0d2487bf5bce32417828a630e02
   batken_tpr_func.sdc        d48ccc261b40786d4f4e3e1cb5275e105f83dea3511842cfd86145148802dad4
   batken_tpr_scan_shift.sdc  57d6f9f4627e2f1db7f3f6e9cc6e5373db66dc34ad0e1c942d0e24f13f4423d9
   batken_tpr_mbist.sdc       d48ccc261b40786d4f4e3e1cb5275e105f83dea3511842cfd86145148802dad4
   pin_order.txt              79760d569549f0dffa2b9a22fcfcdbf83c11e15fdde4da46087956169cf2c077
   ir_report.txt              b2b7765fb5c114fc164c2634b1a67dea7c3b1e08f88c796be8b6a257171af931
   em_report.txt              258741d362dea06d6683d4a0eca63c29ef82febfd49dc345ba0a524745e162a6
   clock_trunk_report.txt     2f916c06b85d163f9dcdb3b1a3ecdc5163947527afc42bd3906bb2f87e62491d
   views_check.txt            3476038b201d161f58d71ba18e85db91a9efa6c664e566a1f9bf8f1f2b133d0d

The GDS and SPEF carry time stamps, so their checksums change from build to
build. The netlist, abstract, timing models and constraints came out the same
as in the first release run on ``1b00731``. The ``mbist`` constraints equal the
``func`` ones, because the mode adds nothing to them.

The view checks passed:

.. code-block:: text

   PASS views pins: 253 signal pins on their edges, layers and positions
   PASS views obstructions: Metal1, Metal2, Metal3, Metal4, Metal5 obstructed over the whole block
   PASS views supply: 10 taps of 24 by 10 um at the sign-off's sources
   PASS views arcs: clocks marked and 1137 arcs present at the budgeted ports of slow, typ, fast
   PASS views values: slow 459 compared, least 0.426 ns (scan_in[7] hold); typ 459 compared, least 0.245 ns (scan_in[7] hold); fast 461 compared, least 0.114 ns (scan_in[1] hold)
   PASS views sdc: 3 modes resolved, with the specification's clock periods

Open at the release
-------------------

- Three mutants of the sign-off draw survive and no port shows them (numbers
  12, 13 and 18). A fourth (105) survives the sign-off's check but fails the
  pin probe in CI. The verification note gives each.
- The block ships without metal fill, and density was not checked.
- The SRAMs are black boxes in DRC and LVS.
- Dynamic drop was not analyzed.
- The timing models have no OCV derate on their clock-to-output arcs, so they
  can read a port slightly better than sign-off. The view check holds the
  difference within 17% of the path inside the block plus 50 ps.
