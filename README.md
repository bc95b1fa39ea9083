# Batken-TPR

Batken-TPR is the helical tilted-plane rebinner of the baggage-inspection CT reconstruction chip. It takes fan-beam detector tiles from the frame-memory controller on a 64-bit AXI4-Stream, finds for every ray where each tilted reconstruction plane crosses the detector rows, interpolates across rows and then across the two bracketing fan views, and streams two rays per beat to the backprojector. Tables are loaded over AHB-Lite. It is one flat hardened level, `batken_tpr`, in IHP SG13G2 at 115.2 MHz (slow corner, 1.08 V, 125 C), with two lanes and 11 SRAM macros on a 2,598 by 1,299 um outline.

![Routed layout](doc/layout.png)

## Targets and results

Figures come from the whole sign-off run `signoff run signoff/batken_tpr.toml --record` on commit `127ac6c` (verdict **SIGNOFF PASS**, 29 checks passed, figures in `runs/signoff.csv`) and from the own checks on the same database.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, helical workload | at least 0.6 rays per lane per cycle | 0.918 | bench `+test=helical` |
| Setup, every mode, slow and fast corner | slack >= 0 | +1.303 ns | sign-off slack |
| Hold, every mode, slow and fast corner | slack >= 0 | +0.068 ns | sign-off slack |
| Static IR drop at peak power | 1.6% (24 mV at 1.25 times peak) | VDD 0.33%, VSS 0.36% | sign-off ir, `+test=peak` |
| Supply EM at 1.25 times peak | within 60% of the LEF DC limits | worst 33.6% of the derated limit (VSS Metal1) | `make check-em` |
| Core clock trunk | twice minimum width, current within the derated limit | passes, worst 18.7% | `make check-clock-trunk` |
| Utilization | 52% | 52.2% | `make check-utilization` |
| Cells | about 31,000 placed (ceiling 62,000) | 29,465 synthesized | sign-off size |
| Power at peak | estimate 110 mW in the plan | 19.3 mW | sign-off power |
| Memory BIST on the final netlist | passes | passes (`+test=mbist` in gatesim) | sign-off gatesim |
| DRC, LVS, antennas, routing | clean | clean, 0 markers (main and extra rules) | sign-off |
| Coverage | 90% lines and branches | 98.7% / 98.5% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | sign-off mutants |

The design is one flat level, so the sign-off timing is already flat across it. The power figure is far below the plan's estimate because the plan counted macro power from a rough per-access figure; the IR and EM results rest on the simulated peak workload scaled by 1.25.

## Status

- Closed: specification and interface (`doc/`), review table (`doc/design_review.rst`), reference model and cases (`model/`, `tests/cases/`), RTL (`rtl/`), testbench (`tb/`), constraints by mode (`constraints/`), the flow to GDS and hand-off views (`flow/`, `make final`), own checks (`checks/`, `tools/xcheck.sh`, `tools/scan_shift.sh`), run records (`runs/`).
- RTL freeze is declared at commit `127ac6c`, with the outline fixed at 2,598 by 1,299 um from the placed area of the first full pass (`runs/first_full_pass.rst`). From here an RTL change needs a reason from a report, a review or a failing test.
- A clean rebuild in a fresh clone (`make final NUM_CORES=4`) gave the same DEF and netlist byte for byte and a GDS equal but for its time stamps.
- Open: four mutant survivors that no port shows (coefficient reader priority, a coefficient address bit inverted on every access, lane 1's clock gate held open, BIST port-B enable stuck at 1). Metal fill and density were not checked. The SRAMs are black boxes in DRC and LVS. The stricter SRAM antenna deck of the closing notes was not run.

## Use

- `make final` builds synthesis, floorplan, grid, placement with scan, clock trees, routing, GDS and the hand-off views (LEF, Liberty per corner, SDC per mode, netlist, SPEF) under `build/flow/`.
- `make signoff` runs the sign-off command and the own checks. `bash .ci/run` (which calls `make ci`) is the test command of CI.
- Required tools: the sign-off command `signoff`, and the four tools listed with their versions and steps in `tools/README.rst`, plus OpenROAD, KLayout and Verilator.
