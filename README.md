# Batken-TPR

Batken-TPR is the helical tilted-plane rebinner of the baggage-inspection CT reconstruction chip. It takes fan-beam detector tiles from the frame-memory controller on a 64-bit AXI4-Stream, finds for every ray where each tilted reconstruction plane crosses the detector rows, interpolates across rows and then across the two bracketing fan views, and streams two rays per beat to the backprojector. Tables are loaded over AHB-Lite. It is one flat hardened level, `batken_tpr`, in IHP SG13G2 at 115.2 MHz (slow corner, 1.08 V, 125 C), with two lanes and 11 SRAM macros on a 2,598 by 1,299 um outline.

![Routed layout](doc/layout.png)

## Targets and results

Release 1.1 is commit `b61d309` (tag `v1.1`). It adds clock gating throughout, a spare-cell field and timing models that carry the sign-off's derates and uncertainty. Its figures come from its release run in a fresh clone: `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` (verdict **SIGNOFF PASS**), the own checks, `make handoff`, `make check-antenna-strict` and `make power-figures` on the same database (`runs/release_1_1.rst`). The record in `runs/signoff.csv` comes from a whole run with `--record` on `3b3080b`, which built the same layout. Release 1.0 is commit `d58e06d` (tag `v1.0`, `runs/release_1_0.rst`).

| Target | Specification | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|
| Throughput, helical workload | at least 0.6 rays per lane per cycle | 0.918 | 0.918 | bench `+test=helical` |
| Setup, `func` and `mbist`, slow / typical / fast | slack >= 0 | +0.857 / +2.060 / +2.317 ns | +1.373 / +2.049 / +2.294 ns | sign-off slack |
| Setup, `scan_shift`, slow / typical / fast | slack >= 0 | +7.168 / +7.736 / +8.073 ns | +6.483 / +7.412 / +7.897 ns | sign-off slack |
| Hold, every mode, slow / typical / fast | slack >= 0 | +0.167 / +0.107 / +0.048 ns | +0.300 / +0.157 / +0.048 ns | sign-off slack |
| Power in the peak window | goal at most 82.0 mW | 81.20 mW | 90.28 mW | sign-off power, `+test=peak`, 1,271 cycles |
| of which macros / registers / clock network / logic | | 41.27 / 22.92 / 9.42 / 7.58 mW | 41.27 / 31.13 / 10.04 / 7.84 mW | sign-off power |
| Power, idle / helical (project figures, not sign-off) | | 5.02 / 60.83 mW | 8.43 / 66.24 mW | `make power-figures` |
| Clock gates and the flops behind them | clock gating throughout | 414 gates (410 inferred), 4,978 of 5,519 flops | 11 gates (7 inferred), 4,037 of 5,500 flops | `make check-clock-gates` |
| Static IR drop at peak power | 1.6% a rail | VDD 0.41% (4.91 mV), VSS 0.44% (5.23 mV) | VDD 0.45% (5.36 mV), VSS 0.48% (5.73 mV) | sign-off ir |
| Supply EM at 1.25 times peak | within 60% of the LEF DC limits | worst 38.9% (VSS Metal1) | worst 48.4% (VSS Metal1) | `make check-em` |
| Core clock trunk | twice minimum width, current within the derated limit | passes, worst 19.4% | passes, worst 19.2% | `make check-clock-trunk` |
| Utilization | 52% | 51.8% | 52.2% | `make check-utilization` |
| Cells | about 31,000 placed (ceiling 62,000) | 33,463 placed, 490 of them spare field (24,632 synthesized) | 36,479 placed (29,465 synthesized) | routed database |
| Spare cells | | 343 in 49 clusters, 147 tie cells | none | `make check-spares` |
| Timing models against sign-off | no port better than sign-off by more than 5 ps | worst 2.1 ps better (hold of `hresetn`, slow) | up to 33.7 ps better (clock to output, slow) | `make handoff` view check |
| Memory BIST on the final netlist | passes | passes, all 11 macros | passes, all 11 macros | sign-off gatesim |
| DRC, LVS, antennas, routing | clean | 0 markers | 0 markers | sign-off |
| Strict antenna deck | clean | 0 markers | 0 markers | `make check-antenna-strict` |
| Coverage | 90% lines and branches | 98.8% / 98.6% | 98.7% / 98.5% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | 27 of 30, 19 of 20 | sign-off mutants |

The design is one flat level, so the sign-off timing is already flat across it. Power is averaged over the peak window that the bench marks (both lanes granted and the tile writer taking a beat in every cycle). The grid was sized at release 1.0's peak and is kept (`runs/peak_grid.rst`). The idle and helical figures come from the layout tool's power report with the activity of gate-level runs, at the typical corner; on the peak window that report reads 73.71 mW where sign-off reads 81.20 mW, all of the difference in the registers' internal power (`runs/power_1_0.rst`). How the gates were found and what each step gained is in `runs/clock_gating.rst`.

## Status

- Signed off: release 1.1, commit `b61d309`, SIGNOFF PASS at the release bars with the lock compared. The hand-off (GDS, netlist, LEF, Liberty at three corners with the sign-off's derates and uncertainty, SPEF at three corners, SDC for each mode, pin order, IR, EM and trunk reports, manifest) comes from that one clean rebuild, and its view checks pass. Release 1.0 stays buildable from tag `v1.0`.
- Closed: clock gating throughout (synthesis constraints that let synthesis gate the core's enables, the macros' request and read registers written with enables, one gate per enable group, inferred gates on `scan_en`), the spare field with its check and map, timing models no better than sign-off, and the power goal of 82.0 mW. Also closed as in release 1.0: specification and interface (`doc/`), reference model and cases, RTL, testbench, constraints by mode, the flow to GDS, own checks, hand-off, run records and CI (`.ci/run`, 11 steps, all passing on `fcb052d` in a fresh clone with an empty HOME).
- Open:
  - Five mutants of the sign-off draw survive (8, 14, 20, 104 and 106). No port shows them, and 106 fails the SRAM pin probe in CI (`doc/verification.rst`).
  - Some enable groups keep their multiplexer: the intake skid buffer and the writer's slots (late enables), the bridge payload and response registers, the TAP registers and sets of one or two flops (specification, section Clocks and crossings).
  - The project's power report reads the registers about 2.5 uW a clocked flop lower than sign-off does, and the cause was not found.
  - The block ships without metal fill, and density was not checked. The SRAMs are black boxes in DRC and LVS. Dynamic drop was not analyzed.

## Use

- `make final` builds synthesis, floorplan, grid, placement with scan and the spare field, clock trees, routing, GDS, the abstract and the constraints of each mode under `build/flow/`. Each stage is redone only when the content of its inputs changes. The release layouts were built with `NUM_CORES=8`; the tools repeat a layout exactly at a fixed thread count.
- `make signoff` runs the sign-off command and then the own checks. A release runs `make signoff SIGNOFF_FLAGS=--release`, then `make handoff`, which gathers the hand-off views and reports into `build/handoff/` with a manifest (`doc/integration.rst`, section Hand-off), then `make check-antenna-strict` and `make power-figures`.
- `bash .ci/run` (which calls `make ci`) is the test command of CI.
- Required tools: the sign-off command `signoff`, the four tools listed with their versions and steps in `tools/README.rst`, and OpenROAD, KLayout and Verilator.
- Documents: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the integration notes (`doc/integration.rst`), the verification note (`doc/verification.rst`), the review table (`doc/design_review.rst`) and the run records (`runs/`).
