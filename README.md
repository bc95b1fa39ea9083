# Batken-TPR

Batken-TPR is the helical tilted-plane rebinner of the baggage-inspection CT reconstruction chip. It takes fan-beam detector tiles from the frame-memory controller on a 64-bit AXI4-Stream, finds for every ray where each tilted reconstruction plane crosses the detector rows, interpolates across rows and then across the two bracketing fan views, and streams two rays per beat to the backprojector. Tables are loaded over AHB-Lite. It is one flat hardened level, `batken_tpr`, in IHP SG13G2, with two lanes and 11 SRAM macros on a 2,598 by 1,299 um outline. One layout serves two grades: the specification's 115.2 MHz and a 133 MHz grade (slow corner, 1.08 V, 125 C). It ships filled: its GDS passes the kit's density rules as delivered.

![Routed layout](doc/layout.png)

## Grades

| Grade | Core clock | Sign-off configuration | Power goal in the peak window | Setup, `func` and `mbist`, slow / typical / fast | Hold, every mode | Power | Static drop, VDD / VSS | Verdict |
|---|---|---|---|---|---|---|---|---|
| Specification's | 8.68 ns (115.2 MHz) | `signoff/batken_tpr.toml`, design file `design.json` | 82.0 mW | +1.641 / +2.083 / +2.309 ns; with the fill +1.627 / +2.079 / +2.307 ns | +0.120 / +0.090 / +0.040 ns; with the fill +0.122 / +0.091 / +0.040 ns | 81.55 mW; with the fill 81.72 mW | 0.43% / 0.45% | SIGNOFF PASS (`--release`) |
| 133 MHz | 7.5 ns (133.3 MHz) | `signoff/batken_tpr_133.toml`, design file `design_133.json` | 94.9 mW | +0.461 / +0.903 / +1.129 ns; with the fill +0.447 / +0.899 / +1.127 ns | +0.120 / +0.090 / +0.040 ns; with the fill +0.122 / +0.091 / +0.040 ns | 94.33 mW; with the fill 94.53 mW | 0.50% / 0.52% | SIGNOFF PASS (`--release`) |

Both configurations include the layout's shared settings (`signoff/batken_tpr_layout.toml`) and read the same constraint files, with the core period as the mode variable `CORE_PERIOD`; the crossing and reset bounds follow it. The 133 MHz grade has its own locked limits (`signoff/batken_tpr_133.limits.toml`) and its own design file with `core_clk` at 7.5 ns, so that the sign-off runs the bench at that period. Uncertainties, derates and the port budgets in nanoseconds are the same in both. The layout is closed at 7.5 ns.

The sign-off's extraction reads the routed database, which holds no fill, so its timing, power, IR and EM figures are those of the unfilled layout (`make fill-probe` shows that fill placed in the database does not change them). The figures "with the fill" come from the project's own extraction of the filled GDS with the sign-off's rules and corners, timed endpoint by endpoint in every mode, and from the sign-off's peak power plus the switching power that the fill adds, net by net (`make fill-checks`, which `make signoff` runs). The fill is floating and carries no current, so the drop and EM figures stand.

## Releases

| Release | Commit | What it is | How to rebuild |
|---|---|---|---|
| 2.1 | `1f9193d` | Release 2.0's layout with Activ and metal fill and no-fill markers, passing the kit's density rules at both grades; the hand-off's parasitics and timing models are those of the filled layout | `make final fill NUM_CORES=8` at that commit or at main |
| 2.0 | `75b7968` | The 133 MHz grade: one new layout from the whole flow of release 1.2's RTL, closed at 7.5 ns and signed off at both grades, with release 1.2's outline, pin shapes and pin order | `make final NUM_CORES=8` at that commit or at main, or `make base` at main (in `build/base/`) |
| 1.2 | `dabe1d8` | `STATUS.TLAST_ERR`, made as a metal-only patch from the spare field on the routed database of release 1.1 | `make final NUM_CORES=8` in a checkout of `dabe1d8` |
| 1.1 | `b61d309` | Clock gating throughout, the spare field, timing models with the sign-off's derates | `make frozen-start` at main (in `build/frozen_start/`), or `make final` in a checkout of `b61d309` |
| 1.0 | `d58e06d` | First release | `make final` in a checkout of `d58e06d` |

A fresh clone of main may hold no tags, so the commits above name the releases (tags `v1.0`, `v1.1`, `v1.2`, `v2.0` and `v2.1` were set on them in the working repository). Every release layout is built with `NUM_CORES=8`, since the tools repeat a layout exactly at a fixed thread count. Release 1.1's DEF has sha256 `b3a3924b820d...` at that count, release 1.2's `4433dd19ad43...`, and releases 2.0 and 2.1 share `ee72533ae335...`; release 2.1's release run rebuilt release 1.1 (`make frozen-start`) and release 2.0 (`make base`) from their commits and found those hashes.

## Targets and results

Release 2.1's figures come from its release run in a fresh clone of `1f9193d` (`runs/release_2_1.rst`): `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` with both configurations, the own checks and the fill checks, `make handoff`, `make check-antenna-strict` and `make power-figures`. Its routed database is release 2.0's, so every sign-off figure but those of the GDS equals release 2.0's (`runs/release_2_0.rst`); the rows marked "with the fill" are the fill checks'. Release 1.2's come from its own release run (`runs/release_1_2.rst`); releases 1.1 and 1.0 are recorded in `runs/release_1_1.rst` and `runs/release_1_0.rst`. `runs/signoff.csv` holds a record for each grade (`batken_tpr` and `batken_tpr_133`), from whole runs with `--record` on the same DEF, started on `ecf4f39` (8.68 ns) and `f64e630` (7.5 ns), which the release run compared and passed.

| Target | Specification | Release 2.1 at 8.68 ns | Release 2.1 at 7.5 ns | Release 1.2 (8.68 ns) | Source |
|---|---|---|---|---|---|
| Throughput, helical workload | at least 0.6 rays per lane per cycle | 0.918 | 0.918 | 0.918 | bench `+test=helical` |
| Setup, `func` and `mbist`, slow / typical / fast | slack >= 0 | +1.641 / +2.083 / +2.309 ns; with the fill +1.627 / +2.079 / +2.307 ns | +0.461 / +0.903 / +1.129 ns; with the fill +0.447 / +0.899 / +1.127 ns | +0.857 / +2.060 / +2.317 ns (-0.323 ns slow at 7.5 ns) | sign-off slack |
| Setup, `scan_shift`, slow / typical / fast | slack >= 0 | +7.083 / +7.727 / +8.074 ns; with the fill +7.057 / +7.721 / +8.071 ns | +5.903 / +6.547 / +6.894 ns; with the fill +5.877 / +6.541 / +6.891 ns | +7.169 / +7.736 / +8.074 ns | sign-off slack |
| Hold, every mode, slow / typical / fast | slack >= 0 | +0.120 / +0.090 / +0.040 ns; with the fill +0.122 / +0.091 / +0.040 ns | the same | +0.167 / +0.107 / +0.048 ns | sign-off slack |
| Power in the peak window | at most 82.0 mW (8.68 ns), 94.9 mW (7.5 ns) | 81.55 mW; with the fill 81.72 mW | 94.33 mW; with the fill 94.53 mW | 81.21 mW (93.94 mW at 7.5 ns) | sign-off power, `+test=peak`, 1,271 cycles |
| of which macros / registers / clock network / logic | | 41.27 / 22.99 / 9.52 / 7.77 mW | 47.76 / 26.58 / 11.00 / 8.99 mW | 41.27 / 22.93 / 9.43 / 7.59 mW | sign-off power |
| Capacitance that the fill adds, typical corner | within the energy left (about 2.7 pF switched a cycle) | clock nets +0.148 pF (0.76%), data nets +12.50 pF (4.17%), 1.09 pF switched a cycle | the same | no fill | `make fill-rc` |
| Density, over the die and in every 800 um window | the kit's rules, as delivered | every layer passes; Metal1 to Metal5 39.1 to 41.2%, Activ 39.7%, TopMetal 32.0%; tightest window Metal2 26.7% | the same GDS | not filled (Metal5 9.5%) | sign-off drc, `make density` |
| Power, idle / helical (project figures, not sign-off) | | 5.12 / 61.12 mW | 5.90 / 70.69 mW | 5.03 / 60.84 mW | `make power-figures` |
| Static IR drop at peak power | 1.6% a rail | VDD 0.43% (5.21 mV), VSS 0.45% (5.37 mV) | VDD 0.50% (6.03 mV), VSS 0.52% (6.22 mV) | VDD 0.41%, VSS 0.44% | sign-off ir |
| Supply EM at 1.25 times peak | within 60% of the LEF DC limits, at the 133 MHz grade's currents | | worst 51.6% (VDD Metal1) | worst 38.9% (VSS Metal1), at 115.2 MHz | `make check-em` |
| Core clock trunk | twice minimum width, current within the derated limit, at 133.3 MHz | | passes, worst 22.2% | passes, worst 19.4%, at 115.2 MHz | `make check-clock-trunk` |
| Drop-in for releases 1.2 and 2.0 | ports, pins, pin order and outline unchanged | | 0 changes in each (against release 1.1's DEF); the DEF is release 2.0's byte for byte | metal-only patch | sign-off frozen, `make check-database` |
| Clock gates and the flops behind them | clock gating throughout | 414 gates (410 inferred), 4,978 of 5,521 flops | the same | the same | `make check-clock-gates` |
| Utilization | 52% +/- 1 | 51.8% | 51.8% | 51.8% | `make check-utilization` |
| Cells | about 31,000 placed (ceiling 62,000) | 33,054 placed, 530 of them the spare field (24,575 synthesized) | the same | 33,463 placed | routed database |
| Spare cells | every type within 320 um of every row | 371 in 53 clusters, 159 tie cells, within 291 um | the same | 16 taken, 327 left | `make check-spares` |
| Scan chains | full scan, 8 chains, balanced | 897 flops on chains 1, 3 and 5, 896 on 0, 2 and 4, 88 and 54 | the same | 897 on chains 0, 3 and 5 | `make check-scan-shift` |
| Timing models against sign-off, each grade | no port better than sign-off by more than 5 ps | worst 1.4 ps better (hold of `hresetn`, slow); setup arcs from the filled layout, hold arcs from the unfilled one | the same | worst 2.1 ps better | `make handoff` view check |
| Memory BIST and every bench run on the final netlist | passes | passes, all 11 macros | passes at 7.5 ns | passes | sign-off gatesim |
| DRC, LVS, antennas, routing | clean | 0 markers, on the filled GDS | 0 markers | 0 markers | sign-off |
| Strict antenna deck | clean | 0 markers in 31 rules | the same GDS | 0 markers | `make check-antenna-strict` |
| Coverage | 90% lines and branches | 98.8% / 98.6% | 98.8% / 98.6% | 98.8% / 98.6% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | sign-off mutants |

The design is one flat level, so the sign-off timing is already flat across it. Power is averaged over the peak window that the bench marks (both lanes granted and the tile writer taking a beat in every cycle), with the bench run at the grade's period. The grid was sized at release 1.0's peak and is kept (`runs/peak_grid.rst`). The idle and helical figures come from the layout tool's power report with the activity of gate-level runs, at the typical corner; on the peak window that report reads less than the sign-off, all of the difference in the registers' internal power (`runs/power_1_0.rst`).

## Status

- Signed off: release 2.1, commit `1f9193d`, SIGNOFF PASS at the release bars in both configurations, the lock, the record of each grade, the frozen check and the kit's density rules included, with the own checks and the fill checks passing. The hand-off (filled GDS, netlist, LEF, the filled and the unfilled layout's SPEF at three corners, and for each grade Liberty at three corners, with setup arcs from the filled SPEF and hold arcs from the unfilled one, and the SDC of each mode, with the pin order, IR, EM, trunk, density, fill timing and fill power reports and a manifest) comes from that one clean rebuild, and its view checks pass at both grades. Releases 2.0, 1.2, 1.1 and 1.0 stay buildable from their commits.
- Closed in release 2.1: the fill. Activ and metal fill with no-fill markers, set from a capacitance budget and checked on one 800 um window, bring every layer within the kit's density rules, which the sign-off's drc check now runs at both grades. The sign-off's extraction does not read fill in the database (`make fill-probe`), so the project extracts the filled layout and times every endpoint and the peak power on it at both grades: all slacks stay positive and both power goals hold, with no recovery. The database is release 2.0's byte for byte. Closed before: the 133 MHz grade (release 2.0), `STATUS.TLAST_ERR` (release 1.2), clock gating throughout, the spare field, timing models no better than sign-off and the power goal (release 1.1); specification and interface (`doc/`), reference model and cases, RTL, testbench, constraints by mode, the flow to GDS, own checks, hand-off, run records and CI (`.ci/run`, 13 steps, all passing in 4.5 min on `c668e9c` in a fresh clone with an empty HOME; the commits after it change only the run index and this README).
- Open:
  - The fill's figures count its capacitance to ground. The extraction rules couple no fill piece to a wire 1 um or more away, so the floating fill can only be bounded: its true cost lies between release 2.0's figures and those with the fill. Coupling from the fill to the cells' own Metal1 is not extracted.
  - With the fill, the energy left under the bound of the two power goals is 2.4 pJ a cycle at 8.68 ns (81.72 of 82.0 mW) and 2.8 pJ at 7.5 ns (94.53 of 94.9 mW). A later change has little power to spend.
  - The fill's parasitics were timed for slack only. Slew, capacitance and fanout limits, clock slew and port skew were judged by the sign-off on the unfilled extraction.
  - Counted to ground, the fill slows the input paths from the ports, by up to 165 ps at `scan_in[0]` (slow corner), which reads as more hold slack. The timing models therefore take their hold arcs from the unfilled parasitics; a chip that times the block flat with the filled SPEFs must take hold from the unfilled ones too.
  - The sign-off's frozen check refuses release 2.0's DEF as its start, since it is the final layout itself. It keeps ports, pins, pin order and outline against release 1.1's DEF, and `make check-database` stands in for the other items by requiring release 2.0's DEF byte for byte.
  - The worst path at 7.5 ns is the direct `bp_tready` into the result FIFO's head, +0.461 ns (+0.447 ns with the fill). The registered ready behind a skid buffer was not needed and was not built.
  - `make base` now rebuilds release 2.0, the base of a later metal-only patch, but no patch on it has been tried.
  - The sign-off's `rtl` check leaves 258 of 18,984 compare points to random cycles (products of lane 1's geometry unit), and reports it as not a full proof; `equiv` proves the routed netlist against its synthesis.
  - Five mutants of the sign-off draw survive (8, 14, 20, 104 and 106). No port shows them, and 106 fails the SRAM pin probe in CI (`doc/verification.rst`).
  - Some enable groups keep their multiplexer: the intake skid buffer and the writer's slots (late enables), the bridge payload and response registers, the TAP registers and sets of one or two flops (specification, section Clocks and crossings).
  - The project's power report reads the registers about 2.5 uW a clocked flop lower than sign-off does, and the cause was not found.
  - The SRAMs are black boxes in DRC and LVS. Dynamic drop was not analyzed.

## Use

- `make final` builds release 2.0's layout under `build/`: synthesis of main's RTL at `CORE_PERIOD=7.5`, scan, floorplan, grid, placement, spare field, tree, routing (`build/flow/route/`, copied to `build/flow/final/`), GDS, the abstract and the views. Each stage is redone only when the content of its inputs or settings changes. Give `NUM_CORES=8` for the release layout.
- `make signoff` runs the sign-off command on both configurations in turn, the specification's grade first, one whole run at a time, and then the own checks, which judge supply EM and the clock trunk on the 133 MHz grade's currents at 133.3 MHz. A release runs `make signoff SIGNOFF_FLAGS=--release`, then `make handoff`, which gathers the hand-off views and reports of both grades into `build/handoff/` with a manifest (`doc/integration.rst`, section Hand-off), then `make check-antenna-strict` and `make power-figures`. `SIGNOFF_FLAGS=--record` rewrites each grade's record in `runs/signoff.csv`.
- `make fill` adds the fill to the GDS (`build/flow/fill/`), which the sign-off reads; `make density` reports its densities, `make fill-pictures` draws `doc/fill_metal3.png` and `doc/fill_activ.png`, and `make fill-window` fills one 800 um window alone. `make fill-checks`, which `make signoff` runs, gives the fill probe, the filled layout's extraction (`make fill-rc`), its timing (`make fill-timing`) and its peak power (`make fill-power`).
- `make frozen-start` rebuilds release 1.1's routed database, the start of the frozen check of ports, pins, pin order and outline. `make base` rebuilds release 2.0's, which the final DEF must equal and the hand-off's abstract must match, and on which `make eco` would make the next metal-only patch (`make eco` and `make picture-eco` hold the scripts of release 1.2's patch); `make paths` reports the worst paths at the pins of `runs/paths_7_5.txt`.
- `bash .ci/run` (which calls `make ci`) is the test command of CI.
- Required tools: the sign-off command `signoff`, the four tools listed with their versions and steps in `tools/README.rst`, and OpenROAD, KLayout, z3 and Verilator.
- Documents: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the integration notes (`doc/integration.rst`), the verification note (`doc/verification.rst`), the review table (`doc/design_review.rst`) and the run records (`runs/`).
