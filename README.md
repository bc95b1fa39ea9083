# Batken-TPR

Batken-TPR is the helical tilted-plane rebinner of the baggage-inspection CT reconstruction chip. It takes fan-beam detector tiles from the frame-memory controller on a 64-bit AXI4-Stream, finds for every ray where each tilted reconstruction plane crosses the detector rows, interpolates across rows and then across the two bracketing fan views, and streams two rays per beat to the backprojector. Tables are loaded over AHB-Lite. It is one flat hardened level, `batken_tpr`, in IHP SG13G2 at 115.2 MHz (slow corner, 1.08 V, 125 C), with two lanes and 11 SRAM macros on a 2,598 by 1,299 um outline.

![Routed layout](doc/layout.png)

## Releases

| Release | Commit | What it is | How to rebuild |
|---|---|---|---|
| 1.2 | `dabe1d8` | `STATUS.TLAST_ERR`, made as a metal-only patch from the spare field on the routed database of release 1.1 | `make final` at that commit or at main |
| 1.1 | `b61d309` | Clock gating throughout, the spare field, timing models with the sign-off's derates | `make base` at main (in `build/base/`), or `make final` in a checkout of `b61d309` |
| 1.0 | `d58e06d` | First release | `make final` in a checkout of `d58e06d` |

A fresh clone of main may hold no tags, so the commits above name the releases (tags `v1.0`, `v1.1` and `v1.2` were set on them in the working repository). Every release layout is built with `NUM_CORES=8`, since the tools repeat a layout exactly at a fixed thread count; release 1.1's DEF has sha256 `b3a3924b820d...` at that count.

`make final` at main builds release 1.2: it rebuilds release 1.1's routed database from that commit's own files (`make base`, which fails unless the DEF has release 1.1's sha256), synthesizes the RTL of main, finds the registers whose next state changed, maps their cones onto the spare cells and routes the changed nets on Metal1 to Metal5 (`make eco`, `flow/eco.mk`). No cell is added, removed, moved or resized. The whole flow of main's RTL through placement, tree and routing (`make route`, into `build/flow/route/`) is what a base-layer change would build; it is not a release and CI runs it only through placement.

## Targets and results

Release 1.2's figures come from its release run in a fresh clone of `dabe1d8`: `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` (verdict **SIGNOFF PASS**), the own checks, `make handoff`, `make check-antenna-strict` and `make power-figures` on the same database (`runs/release_1_2.rst`). The record in `runs/signoff.csv` comes from a whole run with `--record` on `406b65c`, which built the same layout. Releases 1.1 and 1.0 are recorded in `runs/release_1_1.rst` and `runs/release_1_0.rst`.

| Target | Specification | Release 1.2 | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|---|
| Throughput, helical workload | at least 0.6 rays per lane per cycle | 0.918 | 0.918 | 0.918 | bench `+test=helical` |
| Setup, `func` and `mbist`, slow / typical / fast | slack >= 0 | +0.857 / +2.060 / +2.317 ns | +0.857 / +2.060 / +2.317 ns | +1.373 / +2.049 / +2.294 ns | sign-off slack |
| Setup, `scan_shift`, slow / typical / fast | slack >= 0 | +7.169 / +7.736 / +8.074 ns | +7.168 / +7.736 / +8.073 ns | +6.483 / +7.412 / +7.897 ns | sign-off slack |
| Hold, every mode, slow / typical / fast | slack >= 0 | +0.167 / +0.107 / +0.048 ns | +0.167 / +0.107 / +0.048 ns | +0.300 / +0.157 / +0.048 ns | sign-off slack |
| Hold at the two new registers, slow / typical / fast | slack >= 0 | +0.562 / +0.333 / +0.197 ns | | | sign-off timing tables |
| Power in the peak window | goal at most 82.0 mW | 81.21 mW | 81.20 mW | 90.28 mW | sign-off power, `+test=peak`, 1,271 cycles |
| of which macros / registers / clock network / logic | | 41.27 / 22.93 / 9.43 / 7.59 mW | 41.27 / 22.92 / 9.42 / 7.58 mW | 41.27 / 31.13 / 10.04 / 7.84 mW | sign-off power |
| Power, idle / helical (project figures, not sign-off) | | 5.03 / 60.84 mW | 5.02 / 60.83 mW | 8.43 / 66.24 mW | `make power-figures` |
| Clock gates and the flops behind them | clock gating throughout | 414 gates (410 inferred), 4,978 of 5,521 flops | 414 gates (410 inferred), 4,978 of 5,519 flops | 11 gates (7 inferred), 4,037 of 5,500 flops | `make check-clock-gates` |
| Static IR drop at peak power | 1.6% a rail | VDD 0.41% (4.92 mV), VSS 0.44% (5.23 mV) | VDD 0.41% (4.91 mV), VSS 0.44% (5.23 mV) | VDD 0.45% (5.36 mV), VSS 0.48% (5.73 mV) | sign-off ir |
| Supply EM at 1.25 times peak | within 60% of the LEF DC limits | worst 38.9% (VSS Metal1) | worst 38.9% (VSS Metal1) | worst 48.4% (VSS Metal1) | `make check-em` |
| Core clock trunk | twice minimum width, current within the derated limit | passes, worst 19.4% | passes, worst 19.4% | passes, worst 19.2% | `make check-clock-trunk` |
| Metal-only change | no cell added, removed, resized or moved; grid, pins and outline held | 0 / 0 / 0 / 0 cells, 53 nets rerouted, TopMetal1, TopMetal2 and their vias unchanged | | | sign-off frozen |
| Utilization | 52% | 51.8% | 51.8% | 52.2% | `make check-utilization` |
| Cells | about 31,000 placed (ceiling 62,000) | 33,463 placed, as 1.1 (24,572 synthesized from the changed RTL) | 33,463 placed, 490 of them spare field (24,632 synthesized) | 36,479 placed (29,465 synthesized) | routed database |
| Spare cells | | 16 taken, 327 left, 147 tie cells | 343 in 49 clusters, 147 tie cells | none | `make check-spares` |
| Scan chains | full scan | 8 chains, 897 flops on chains 0, 3 and 5 | 8 chains, 897 flops on chain 5 | 8 chains | `make check-scan-shift` |
| Timing models against sign-off | no port better than sign-off by more than 5 ps | worst 2.1 ps better (hold of `hresetn`, slow) | worst 2.1 ps better (hold of `hresetn`, slow) | up to 33.7 ps better (clock to output, slow) | `make handoff` view check |
| Memory BIST and every bench run on the final netlist | passes | passes, all 11 macros, and `+test=tlast` | passes, all 11 macros | passes, all 11 macros | sign-off gatesim |
| DRC, LVS, antennas, routing | clean | 0 markers | 0 markers | 0 markers | sign-off |
| Strict antenna deck | clean | 0 markers | 0 markers | 0 markers | `make check-antenna-strict` |
| Coverage | 90% lines and branches | 98.8% / 98.6% | 98.8% / 98.6% | 98.7% / 98.5% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 19 of 20 | sign-off mutants |

The design is one flat level, so the sign-off timing is already flat across it. Power is averaged over the peak window that the bench marks (both lanes granted and the tile writer taking a beat in every cycle). The grid was sized at release 1.0's peak and is kept (`runs/peak_grid.rst`). The idle and helical figures come from the layout tool's power report with the activity of gate-level runs, at the typical corner; on the peak window that report reads less than the sign-off, all of the difference in the registers' internal power (`runs/power_1_0.rst`). How the gates were found is in `runs/clock_gating.rst`; the patch, its spares and its nets are in `runs/release_1_2.rst`.

![Patch of release 1.2](doc/eco_1_2.png)

The patch of release 1.2 on the routed layout: the 14 spare gates it took in yellow, the two spare flops that became registers in red and its 48 nets in green (`make picture-eco`).

## Status

- Signed off: release 1.2, commit `dabe1d8`, SIGNOFF PASS at the release bars with the lock compared, the frozen check included. The hand-off (GDS, netlist, LEF, Liberty at three corners, SPEF at three corners, SDC for each mode, pin order, IR, EM and trunk reports, manifest) comes from that one clean rebuild, and its view checks pass. Releases 1.1 and 1.0 stay buildable from their commits.
- Closed in release 1.2: `STATUS.TLAST_ERR` in the RTL, the specification, the interface's register map and the bench (`+test=tlast`), and the metal-only patch on release 1.1's routed database with its record. The bit takes two spare flops, the writer's pulse beside `frame_error` and the sticky bit, so that it sets in the same cycle as `FRAME_ERR` (`runs/release_1_2.rst`). Closed before: clock gating throughout, the spare field, timing models no better than sign-off and the power goal (release 1.1); specification and interface (`doc/`), reference model and cases, RTL, testbench, constraints by mode, the flow to GDS, own checks, hand-off, run records and CI (`.ci/run`, 11 steps, all passing in 4.5 min on `cd581c7` in a fresh clone with an empty HOME; the commits after it change only this README).
- Open:
  - After the patch the nearest spare inverter can be 447 um from a point of the rows, and the nearest NOR2 327 um, against the field's 320 um as placed.
  - The project's own equivalence job ended inconclusive on the patched netlist (`doc/verification.rst`); the sign-off's `equiv` and `rtl` checks prove it.
  - None of the sign-off's drawn mutants falls in the new logic. Ten faulty copies of the RTL, made by hand in that logic, each fail `+test=tlast` (`doc/verification.rst`).
  - Five mutants of the sign-off draw survive (8, 14, 20, 104 and 106). No port shows them, and 106 fails the SRAM pin probe in CI (`doc/verification.rst`).
  - Some enable groups keep their multiplexer: the intake skid buffer and the writer's slots (late enables), the bridge payload and response registers, the TAP registers and sets of one or two flops (specification, section Clocks and crossings).
  - The project's power report reads the registers about 2.5 uW a clocked flop lower than sign-off does, and the cause was not found.
  - The block ships without metal fill, and density was not checked. The SRAMs are black boxes in DRC and LVS. Dynamic drop was not analyzed.

## Use

- `make final` builds release 1.2 under `build/`: the base (`build/base/`), the synthesis of main's RTL, the patch and its routing, GDS, the abstract and the constraints of each mode (`build/flow/final/`, `build/flow/views/`). Each stage is redone only when the content of its inputs changes. Give `NUM_CORES=8` for the release layout.
- `make signoff` runs the sign-off command and then the own checks. A release runs `make signoff SIGNOFF_FLAGS=--release`, then `make handoff`, which gathers the hand-off views and reports into `build/handoff/` with a manifest (`doc/integration.rst`, section Hand-off), then `make check-antenna-strict` and `make power-figures`.
- `bash .ci/run` (which calls `make ci`) is the test command of CI.
- Required tools: the sign-off command `signoff`, the four tools listed with their versions and steps in `tools/README.rst`, and OpenROAD, KLayout, z3 and Verilator.
- Documents: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the integration notes (`doc/integration.rst`), the verification note (`doc/verification.rst`), the review table (`doc/design_review.rst`) and the run records (`runs/`).
