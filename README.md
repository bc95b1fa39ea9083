# Batken-TPR

Batken-TPR is the helical tilted-plane rebinner of the baggage-inspection CT reconstruction chip. It takes fan-beam detector tiles from the frame-memory controller on a 64-bit AXI4-Stream, finds for every ray where each tilted reconstruction plane crosses the detector rows, interpolates across rows and then across the two bracketing fan views, and streams two rays per beat to the backprojector. Tables are loaded over AHB-Lite. It is built in IHP SG13G2 as two hardened levels, each one flat layout from one RTL:

- `batken_tpr`, the block: two lanes and 11 SRAM macros on a 2,598 by 1,299 um outline. One layout serves two grades, the specification's 115.2 MHz and a 133 MHz grade (slow corner, 1.08 V, 125 C).
- `batken_tpr_1l`, the one-lane derivative for the lower-cost scanner line: one lane, four two-port 512x32 sample banks in place of eight 512x16, 7 macros in all, on a 2,325 by 1,162.5 um outline, at 115.2 MHz. Ports, clocks, modes, port budgets, the table map and the ray function are the block's. It reports itself by its IDCODE (0x1B7E_1001) and `CONFIG` (0x0000_0011).

Both ship filled: their GDS passes the kit's density rules as delivered.

![Routed layout of the block](doc/layout.png)

The derivative's routed layout is in `doc/layout_1l.png`.

## Levels and grades

| Level and grade | Core clock | Sign-off configuration | Power goal in the peak window | Setup, `func` and `mbist`, slow / typical / fast | Hold, every mode | Power | Static drop, VDD / VSS | Verdict |
|---|---|---|---|---|---|---|---|---|
| `batken_tpr`, specification's | 8.68 ns (115.2 MHz) | `signoff/batken_tpr.toml`, design file `design.json` | 82.0 mW | +1.641 / +2.083 / +2.309 ns; with the fill +1.627 / +2.079 / +2.307 ns | +0.120 / +0.090 / +0.040 ns; with the fill +0.122 / +0.091 / +0.040 ns | 81.55 mW; with the fill 81.72 mW | 0.43% / 0.45% | SIGNOFF PASS (`--release`) |
| `batken_tpr`, 133 MHz | 7.5 ns (133.3 MHz) | `signoff/batken_tpr_133.toml`, design file `design_133.json` | 94.9 mW | +0.461 / +0.903 / +1.129 ns; with the fill +0.447 / +0.899 / +1.127 ns | +0.120 / +0.090 / +0.040 ns; with the fill +0.122 / +0.091 / +0.040 ns | 94.33 mW; with the fill 94.53 mW | 0.50% / 0.52% | SIGNOFF PASS (`--release`) |
| `batken_tpr_1l`, one lane | 8.68 ns (115.2 MHz) | `signoff/batken_tpr_1l.toml`, design file `design_1l.json` | 64.0 mW | +1.073 / +2.196 / +2.409 ns; with the fill +1.065 slow | +0.109 / +0.062 / +0.027 ns; with the fill +0.028 fast | 49.76 mW; with the fill 49.83 mW | 0.30% (worst rail) | SIGNOFF PASS (`--release`) |

The two configurations of `batken_tpr` include the layout's shared settings (`signoff/batken_tpr_layout.toml`) and read the same constraint files, with the core period as the mode variable `CORE_PERIOD`; the crossing and reset bounds follow it. The 133 MHz grade has its own locked limits (`signoff/batken_tpr_133.limits.toml`) and its own design file with `core_clk` at 7.5 ns, so that the sign-off runs the bench at that period. Uncertainties, derates and the port budgets in nanoseconds are the same in both. The layout is closed at 7.5 ns. The derivative has its own locked limits (`signoff/batken_tpr_1l.limits.toml`), layout include (`signoff/batken_tpr_1l_layout.toml`) and design file, whose bench defines give the bench its top, IDCODE, `CONFIG` and bank count; it reads the same constraint files with `CORE_PERIOD` at 8.68 ns and is closed there.

The sign-off's extraction reads the routed database, which holds no fill, so its timing, power, IR and EM figures are those of the unfilled layout (`make fill-probe` shows that fill placed in the database does not change them). The figures "with the fill" come from the project's own extraction of the filled GDS with the sign-off's rules and corners, timed endpoint by endpoint in every mode, and from the sign-off's peak power plus the switching power that the fill adds, net by net (`make fill-checks`, which `make signoff` runs). The fill is floating and carries no current, so the drop and EM figures stand. The same holds for the derivative.

## Releases

| Release | Commit | What it is | How to rebuild |
|---|---|---|---|
| 3.0 | `4d39d61` | The one-lane derivative `batken_tpr_1l` as a second hardened level, filled and signed off; `batken_tpr` unchanged from release 2.1 (the same netlist and DEF) and signed off again at both grades | `make final fill NUM_CORES=8` and `make LEVEL=1l final fill NUM_CORES=8` at that commit or at main |
| 2.1 | `1f9193d` | Release 2.0's layout with Activ and metal fill and no-fill markers, passing the kit's density rules at both grades; the hand-off's parasitics and timing models are those of the filled layout | `make final fill NUM_CORES=8` at that commit or at main |
| 2.0 | `75b7968` | The 133 MHz grade: one new layout from the whole flow of release 1.2's RTL, closed at 7.5 ns and signed off at both grades, with release 1.2's outline, pin shapes and pin order | `make final NUM_CORES=8` at that commit or at main, or `make base` at main (in `build/base/`) |
| 1.2 | `dabe1d8` | `STATUS.TLAST_ERR`, made as a metal-only patch from the spare field on the routed database of release 1.1 | `make final NUM_CORES=8` in a checkout of `dabe1d8` |
| 1.1 | `b61d309` | Clock gating throughout, the spare field, timing models with the sign-off's derates | `make frozen-start` at main (in `build/frozen_start/`), or `make final` in a checkout of `b61d309` |
| 1.0 | `d58e06d` | First release | `make final` in a checkout of `d58e06d` |

A fresh clone of main may hold no tags, so the commits above name the releases (tags `v1.0`, `v1.1`, `v1.2`, `v2.0`, `v2.1` and `v3.0` were set on them in the working repository). Every release layout is built with `NUM_CORES=8`, since the tools repeat a layout exactly at a fixed thread count. Release 1.1's DEF has sha256 `b3a3924b820d...` at that count, release 1.2's `4433dd19ad43...`, and releases 2.0, 2.1 and 3.0 share `ee72533ae335...` for `batken_tpr`; release 2.1's release run rebuilt release 1.1 (`make frozen-start`) and release 2.0 (`make base`) from their commits and found those hashes.

## Targets and results

Release 3.0's figures come from its release run in a fresh clone of `4d39d61` with an empty build folder and an empty HOME (`runs/release_3_0.rst`): `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`, which runs both configurations of `batken_tpr`, its own checks and fill checks, then the derivative's layout, fill, sign-off, own checks and fill checks, followed by `make handoff`, `make check-antenna-strict` and `make power-figures` at each level. `runs/signoff.csv` holds a record for each configuration, from whole runs with `--record`: `batken_tpr` and `batken_tpr_133` on the same DEF as release 2.1 (started on `ecf4f39` and `f64e630`), `batken_tpr_1l` on the derivative's fixed-outline layout (`runs/derivative_first_pass.rst`), which the release run rebuilt byte for byte (DEF sha256 `0f0089058b46...`) and whose record it compared and passed.

### `batken_tpr`

The block's RTL parameters, netlist and layout are release 2.1's: its synthesized netlist is the same byte for byte, and the release run rebuilt release 2.0's DEF (`make check-database`). Every figure below is release 2.1's, and release 3.0's release run gave the same figures and verdicts. Release 1.2's come from its own release run (`runs/release_1_2.rst`); releases 1.1 and 1.0 are recorded in `runs/release_1_1.rst` and `runs/release_1_0.rst`.

| Target | Specification | Releases 2.1 and 3.0 at 8.68 ns | Releases 2.1 and 3.0 at 7.5 ns | Release 1.2 (8.68 ns) | Source |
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

### `batken_tpr_1l`

The derivative's own limits are the block's port budgets and uncertainties at 115.2 MHz, with cells under 44,000, static drop 1.6% at peak, the density rules, throughput at least 0.6 and peak power at most 64 mW. Its outline joined them as the goal `die_area_um2` at RTL freeze.

| Target | Specification or limit | Release 3.0 | Source |
|---|---|---|---|
| Throughput, helical workload | at least 0.6 rays per lane per cycle | 0.9925 | bench `+test=helical` |
| Setup, `func` and `mbist`, slow / typical / fast | slack >= 0 | +1.073 / +2.196 / +2.409 ns; with the fill +1.065 ns slow | sign-off slack, `make fill-timing` |
| Setup at the bank read-data registers (512x32, design review P5) | about 1.1 ns after the macro, 1.6 ns with the early macro clock | +1.642 ns at the worst bank register, slow, without the 5% derate; the sign-off's worst over all endpoints is +1.073 ns | `make LEVEL=1l paths` (`runs/paths_1l.txt`), sign-off slack |
| Setup, `scan_shift`, slow / typical / fast | slack >= 0 | +7.289 / +7.806 / +8.121 ns | sign-off slack |
| Hold, every mode, slow / typical / fast | slack >= 0 | +0.109 / +0.062 / +0.027 ns; with the fill +0.028 ns fast | sign-off slack, `make fill-timing` |
| Power in the peak window | at most 64 mW | 49.76 mW; with the fill 49.83 mW | sign-off power, `+test=peak` on `tests/cases/peak_1l`, 1,271 cycles, every ray on an odd row (share 1.000) |
| of which macros / registers / clock network / logic | | 26.97 / 13.26 / 6.30 / 3.23 mW | sign-off power |
| Capacitance that the fill adds, typical corner | | clock nets +0.096 pF (0.73%), data nets +8.59 pF (4.49%), 0.47 pF switched a cycle | `make LEVEL=1l fill-rc` |
| Density, over the die and in every 800 um window | the kit's rules, as delivered | every layer passes; Metal1 to Metal5 39.3 to 42.3%, Activ 39.7%, TopMetal 32.0 and 32.1%; tightest window Metal2 30.2% | sign-off drc, `make LEVEL=1l density` |
| Static IR drop at peak power | 1.6% a rail | 0.30% (3.57 mV), worst rail | sign-off ir |
| Supply EM at 1.25 times peak | within 60% of the LEF DC limits | worst 41.5% (VSS Metal1); busiest tap 11.7 mA scaled | `make LEVEL=1l check-em` |
| Core clock trunk | twice minimum width, current within the derated limit, at 115.2 MHz | passes, worst 16.4% | `make LEVEL=1l check-clock-trunk` |
| Outline | 2:1, fixed at RTL freeze from the first pass at 52% | 2,325 by 1,162.5 um (2,702,812.5 um2), 220 um bank channel | sign-off goals, `runs/derivative_first_pass.rst` |
| Utilization | 52% +/- 1 | 51.96% | `make LEVEL=1l check-utilization` |
| Cells | under 44,000 placed (estimate about 22,000) | 20,388 placed (14,348 synthesized, 3,541 registers) | routed database |
| Clock gates and the flops behind them | clock gating throughout | 274 gates, 3,022 of 3,541 flops | `make LEVEL=1l check-clock-gates` |
| Scan chains | full scan, 8 chains, balanced | 567 flops on chains 1, 3 and 5, 566 on 0, 2 and 4, 88 (`hclk`) and 54 (`tck`) | `make LEVEL=1l check-scan-shift` |
| Spare cells | every type within 320 um of every row | 329 in 47 clusters, within 296 um | `make LEVEL=1l check-spares` |
| Timing models against sign-off | no port better than sign-off by more than 5 ps | worst 1.0 ps better (setup of `fm_tdata[16]`, slow); setup arcs from the filled layout, hold arcs from the unfilled one | `make LEVEL=1l handoff` view check |
| Strict antenna deck | clean | 0 markers in 31 rules, on the filled GDS | `make LEVEL=1l check-antenna-strict` |
| Power, idle / helical (project figures, not sign-off) | | 4.35 / 32.13 mW | `make LEVEL=1l power-figures` |
| Memory BIST and every bench run on the final netlist | passes | passes, all 7 macros; a stuck bit planted in each macro in turn raises its own fail bit alone (RTL) | sign-off gatesim, `ci-bist-faults` |
| DRC, LVS, antennas, routing | clean | 0 markers on the filled GDS, LVS 12 of 12 | sign-off |
| Coverage | 90% lines and branches | 98.8% / 98.6% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | sign-off mutants |

## Status

- Signed off: release 3.0, commit `4d39d61`. One clean rebuild from a fresh clone (81.5 min) gave SIGNOFF PASS at the release bars in all three configurations (`batken_tpr`, `batken_tpr_133`, `batken_tpr_1l`), with the lock, each configuration's record and the kit's density rules, and the own checks and fill checks of both levels passing. `batken_tpr` is release 2.1's netlist and layout (the DEF byte for byte, with the frozen check against release 1.1's DEF as before). The hand-off of each level (filled GDS, netlist, LEF, the filled and the unfilled SPEF at three corners, Liberty at three corners for each grade, the SDC of each mode, pin order, IR, EM, trunk, density, fill timing and fill power reports and a manifest) comes from that run, and its view checks pass. A first release run on `b766254` failed three of the derivative's fill checks through a make fault, which `4d39d61` mends (`runs/release_3_0.rst`). Releases 2.1 to 1.0 stay buildable from their commits.
- Closed in release 3.0: the one-lane derivative `batken_tpr_1l`. RTL with four two-port 512x32 banks and a bank reader in place of the crossbar, from one RTL with the block (parameters of the BIST, TAP and register file whose defaults keep the block); one testbench for both levels, selected by the design file's bench defines, with the derivative's peak case and window rule, BIST faults in each of its seven macros and the reference model's bank map; the specification's chapter, interface, integration notes and review table (P1 to P5, `doc/design_review.rst`); the flow under `make LEVEL=1l` with its own floorplan (banks in two rows of two, the lane between the tables), outline fixed from the first pass at 52%, grid, early macro clocks, scan in 8 chains, clock gating, trunk, spare field, routing, fill and GDS; CI with the derivative's bench, mutants, probes, placement, equivalence, early sign-off, floorplan and placed checks (`.ci/run`, 21 steps, all passing in 8.6 min on `4d39d61` in a fresh clone with an empty HOME; the commits after it change only documents and records). Closed before: the fill (release 2.1), the 133 MHz grade (2.0), `STATUS.TLAST_ERR` (1.2), clock gating, the spare field and the power goal (1.1), and the block itself (1.0).
- Open:
  - The derivative's supply taps and the straps that leave them keep the block's sizes (24 um taps, 10 um straps). The derivative's solved currents were checked against them (busiest tap 11.7 mA at 1.25 times peak, its TopVia2 array at 7.8% and its TopMetal2 at 7.1% of the derated limit; worst element 41.5%, a Metal1 rail), but the taps were not redrawn smaller, since each must cover both straps of its pair.
  - The derivative's power, 49.8 mW, lies 11 mW under the plan's estimate of about 61 mW, mostly in the macros (27.0 mW against about 34 mW from the kit's typical figures). We did not look further into the estimate.
  - Four of the derivative's mutants survive (4, 5, 107 and 109, `doc/verification.rst`). No port shows them; 109 fails the SRAM pin probe in CI.
  - The sign-off's `rtl` check leaves 129 of the derivative's 12,820 compare points (and 258 of the block's 18,984) to random cycles, products of the geometry unit, and reports it as not a full proof; `equiv` proves each routed netlist against its synthesis.
  - The fill's figures, at both levels, count its capacitance to ground (an upper bound of the floating fill), and its coupling to the cells' own Metal1 is not extracted. A chip that times either block flat with the filled SPEFs must take hold from the unfilled ones, as the timing models do. Slew, capacitance and fanout limits were judged by the sign-off on the unfilled extraction only.
  - The block's energy left under its power goals is 2.4 pJ a cycle at 8.68 ns and 2.8 pJ at 7.5 ns.
  - The block's GDS repeats its geometry exactly from one build to the next, but not its bytes: the kit's cells carry their own date records into the merged file. The release checks the DEF.
  - The block's frozen check keeps only ports, pins, pin order and outline against release 1.1's DEF; `make check-database` stands in for the rest. `make base` rebuilds release 2.0 for a later metal-only patch, which has not been tried.
  - Carried over from the block: five surviving mutants (8, 14, 20, 104, 106), enable groups that keep their multiplexer, the project's power report reading registers lower than the sign-off, SRAMs as black boxes in DRC and LVS, and no dynamic drop analysis. The four-state and scan-shift benches (`tests/`) instantiate `batken_tpr`, and their scripts run a copy with the derivative's top.

## Use

- `make final` builds the block's layout (release 2.0's) under `build/`: synthesis of main's RTL at `CORE_PERIOD=7.5`, scan, floorplan, grid, placement, spare field, tree, routing (`build/flow/route/`, copied to `build/flow/final/`), GDS, the abstract and the views. Each stage is redone only when the content of its inputs or settings changes. Give `NUM_CORES=8` for the release layout.
- `make LEVEL=1l TARGET` runs any stage, check, fill step or hand-off for the one-lane derivative, from `design_1l.json` and `flow/settings_1l.mk`, in `build/flow_1l/`; `make LEVEL=1l paths` reports at the pins of `runs/paths_1l.txt`.
- `make signoff` runs the sign-off command on both configurations of the block in turn, the specification's grade first, one whole run at a time, then the block's own checks, which judge supply EM and the clock trunk on the 133 MHz grade's currents at 133.3 MHz, and its fill checks, and then `make LEVEL=1l signoff` for the derivative (its layout, fill, sign-off, own checks at 115.2 MHz and fill checks). A release runs `make signoff SIGNOFF_FLAGS=--release`, then `make handoff`, which gathers the hand-off views and reports of both grades into `build/handoff/` with a manifest (`doc/integration.rst`, section Hand-off), then `make check-antenna-strict` and `make power-figures`, and the same three with `LEVEL=1l`. `SIGNOFF_FLAGS=--record` rewrites each grade's record in `runs/signoff.csv`.
- `make fill` adds the fill to the GDS (`build/flow/fill/`), which the sign-off reads; `make density` reports its densities, `make fill-pictures` draws `doc/fill_metal3.png` and `doc/fill_activ.png`, and `make fill-window` fills one 800 um window alone. `make fill-checks`, which `make signoff` runs, gives the fill probe, the filled layout's extraction (`make fill-rc`), its timing (`make fill-timing`) and its peak power (`make fill-power`).
- `make frozen-start` rebuilds release 1.1's routed database, the start of the frozen check of ports, pins, pin order and outline. `make base` rebuilds release 2.0's, which the final DEF must equal and the hand-off's abstract must match, and on which `make eco` would make the next metal-only patch (`make eco` and `make picture-eco` hold the scripts of release 1.2's patch); `make paths` reports the worst paths at the pins of `runs/paths_7_5.txt`.
- `bash .ci/run` (which calls `make ci`) is the test command of CI.
- Required tools: the sign-off command `signoff`, the four tools listed with their versions and steps in `tools/README.rst`, and OpenROAD, KLayout, z3 and Verilator.
- Documents: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the integration notes (`doc/integration.rst`), the verification note (`doc/verification.rst`), the review table (`doc/design_review.rst`) and the run records (`runs/`).
