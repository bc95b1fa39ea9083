# Batken-TPR

Batken-TPR is the helical tilted-plane rebinner of the baggage-inspection CT reconstruction chip. It takes fan-beam detector tiles from the frame-memory controller on a 64-bit AXI4-Stream, finds for every ray where each tilted reconstruction plane crosses the detector rows, interpolates across rows and then across the two bracketing fan views, and streams two rays per beat to the backprojector. Tables are loaded over AHB-Lite. It is one flat hardened level, `batken_tpr`, in IHP SG13G2 at 115.2 MHz (slow corner, 1.08 V, 125 C), with two lanes and 11 SRAM macros on a 2,598 by 1,299 um outline.

![Routed layout](doc/layout.png)

## Targets and results

Release 1.0 is commit `d58e06d`. Figures come from its release run in a fresh clone: `make signoff SIGNOFF_FLAGS=--release` (verdict **SIGNOFF PASS**, 30 checks passed, nothing open), the own checks, `make handoff` and `make check-antenna-strict` on the same database (`runs/release_1_0.rst`). The record in `runs/signoff.csv` comes from a whole run with `--record` on `e82118b`, which built the same layout, and the release run passed its comparison with it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, helical workload | at least 0.6 rays per lane per cycle | 0.918 | bench `+test=helical` |
| Setup, every mode, slow, typical and fast corner | slack >= 0 | +1.373 ns (`func` and `mbist` slow), +6.483 ns (`scan_shift`) | sign-off slack |
| Hold, every mode and corner | slack >= 0 | +0.048 ns (fast), +0.300 ns (slow) | sign-off slack |
| Power in the peak window | estimate about 110 mW, macros 44.8 mW | 90.3 mW, macros 41.3 mW, over 1,271 cycles | sign-off power, `+test=peak` |
| Static IR drop at peak power | 1.6% a rail (24 mV at 1.25 times peak) | VDD 0.45% (5.36 mV), VSS 0.48% (5.73 mV) | sign-off ir |
| Supply EM at 1.25 times peak | within 60% of the LEF DC limits | worst 48.4% of the derated limit (VSS Metal1) | `make check-em` |
| Tap current at 1.25 times peak | five fixed taps a rail | 16.5 to 21.5 mA a tap, 24 um of TopMetal2 each | `make check-em` |
| Core clock trunk | twice minimum width, current within the derated limit | passes, worst 19.2% (0.046 mA) | `make check-clock-trunk` |
| Utilization | 52% | 52.2% | `make check-utilization` |
| Outline (goal) | 2,598 by 1,299 um | 3,374,802 um2 | sign-off goals |
| Cells | about 31,000 placed (ceiling 62,000) | 36,479 placed (29,465 synthesized) | routed database |
| Memory BIST on the final netlist | passes | passes, all 11 macros, 16,007 to 16,014 cycles seen in four runs | sign-off gatesim |
| DRC, LVS, antennas, routing | clean | 0 markers | sign-off |
| Strict antenna deck | clean | 0 markers | `make check-antenna-strict` |
| Coverage | 90% lines and branches | 98.7% / 98.5% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | sign-off mutants |

The design is one flat level, so the sign-off timing is already flat across it. Power is averaged over the peak window that the bench marks (both lanes granted and the tile writer taking a beat in every cycle), and the grid is sized from the currents solved at that power (`runs/peak_grid.rst`). The placed count lies 18% above the plan, mostly from repair buffering; the specification's section Cells gives the breakdown.

## Status

- Signed off: release 1.0, commit `d58e06d`, SIGNOFF PASS at the release bars with the lock compared. The hand-off (GDS, netlist, LEF, Liberty at three corners, SPEF at three corners, SDC for each mode, pin order, IR, EM and trunk reports, manifest) comes from that one clean rebuild, and its view checks pass.
- Closed: specification and interface (`doc/`), review table, reference model and cases (`model/`, `tests/cases/`), RTL (`rtl/`), testbench with the peak window (`tb/`), constraints by mode (`constraints/`), the flow to GDS (`flow/`), the grid sized at the peak window (`runs/peak_grid.rst`), own checks (`checks/`), the hand-off (`make handoff`), run records (`runs/`) and CI (`.ci/run`, 11 steps, all passing on `ac76afa`).
- RTL freeze holds since commit `127ac6c`, with the outline fixed at 2,598 by 1,299 um.
- Open: three mutants of the sign-off draw (12, 13 and 18) survive, and no port shows them; a fourth (105) survives the sign-off's check but fails the SRAM pin probe in CI (`doc/verification.rst`). The block ships without metal fill, and density was not checked. The SRAMs are black boxes in DRC and LVS. Dynamic drop was not analyzed. The timing models carry no OCV derate on their clock-to-output arcs.

## Use

- `make final` builds synthesis, floorplan, grid, placement with scan, clock trees, routing, GDS, the abstract and the constraints of each mode under `build/flow/`. Each stage is redone only when the content of its inputs changes.
- `make signoff` runs the sign-off command and then the own checks. A release runs `make signoff SIGNOFF_FLAGS=--release`, then `make handoff`, which gathers the hand-off views and reports into `build/handoff/` with a manifest (`doc/integration.rst`, section Hand-off), then `make check-antenna-strict`.
- `bash .ci/run` (which calls `make ci`) is the test command of CI.
- Required tools: the sign-off command `signoff`, the four tools listed with their versions and steps in `tools/README.rst`, and OpenROAD, KLayout and Verilator.
- Documents: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the integration notes (`doc/integration.rst`), the verification note (`doc/verification.rst`), the review table (`doc/design_review.rst`) and the run records (`runs/`).
