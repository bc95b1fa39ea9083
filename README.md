# Batken-TPR

Batken-TPR is the helical tilted-plane rebinner of the baggage-inspection CT reconstruction chip. It takes fan-beam detector tiles from the frame-memory controller on a 64-bit AXI4-Stream, finds for every ray where each tilted reconstruction plane crosses the detector rows, interpolates across rows and then across the two bracketing fan views, and streams two rays per beat to the backprojector. Tables are loaded over AHB-Lite. It is built in IHP SG13G2 as two hardened levels, each one flat layout from one RTL:

- `batken_tpr`, the block: two lanes and 11 SRAM macros on a 2,598 by 1,299 um outline. One layout serves two grades, the specification's 115.2 MHz and a 133 MHz grade (slow corner, 1.08 V, 125 C).
- `batken_tpr_1l`, the one-lane derivative for the lower-cost scanner line: one lane, four two-port 512x32 sample banks in place of eight 512x16, 7 macros in all, on a 2,325 by 1,162.5 um outline, at 115.2 MHz. Ports, clocks, modes, port budgets, the table map and the ray function are the block's.

Both parts are in revision 2, a metal-only change on their released, filled layouts: `STATUS.OUT_WAIT` tells software that a beat waited at the east port, `CONFIG.REVISION` reads 2, and the IDCODE's version is 2 (0x2B7E_0001 on `batken_tpr`, 0x2B7E_1001 on `batken_tpr_1l`; `CONFIG` reads 0x0000_0202 and 0x0000_0211). Only Metal1 to Metal5 and Via1 to Via4 differ from the release, with the metal fill around the patch. Both ship filled: their GDS passes the kit's density rules as delivered.

![Routed layout of the block](doc/layout.png)

The derivative's routed layout is in `doc/layout_1l.png`, and revision 2's patch of each level in `doc/eco_r2.png` and `doc/eco_r2_1l.png` (taken spares yellow, new registers red, patch nets green).

## Levels and grades

Revision 2, release 3.1, from its release run (`runs/release_3_1.rst`):

| Level and grade | Core clock | Sign-off configuration | Power goal in the peak window | Setup, `func` and `mbist`, slow / typical / fast | Hold, every mode | Power | Static drop, VDD / VSS | Verdict |
|---|---|---|---|---|---|---|---|---|
| `batken_tpr`, specification's | 8.68 ns (115.2 MHz) | `signoff/batken_tpr.toml`, design file `design_r2.json` | 82.0 mW | +1.434 / +2.083 / +2.309 ns; with the fill +1.311 / +2.079 / +2.307 ns | +0.120 / +0.090 / +0.040 ns; with the fill +0.122 / +0.091 / +0.040 ns | 87.36 mW; with the fill 87.53 mW | 0.46% / 0.48% | not signed off: power goal missed (pending), every other check passes |
| `batken_tpr`, 133 MHz | 7.5 ns (133.3 MHz) | `signoff/batken_tpr_133.toml`, design file `design_133_r2.json` | 94.9 mW | +0.254 / +0.903 / +1.129 ns; with the fill +0.131 / +0.899 / +1.127 ns | as at 8.68 ns | 101.09 mW; with the fill 101.29 mW | 0.54% / 0.55% | not signed off: power goal missed (pending), every other check passes |
| `batken_tpr_1l`, one lane | 8.68 ns (115.2 MHz) | `signoff/batken_tpr_1l.toml`, design file `design_1l_r2.json` | 64.0 mW | +1.073 / +2.195 / +2.405 ns; with the fill +0.985 ns slow | +0.115 / +0.066 / +0.0295 ns; with the fill +0.030 ns fast | 58.69 mW; with the fill 58.76 mW | 0.32% / 0.33% | SIGNOFF PASS (`--release`) |

The configurations take the design file from the variable `design_file`, revision 2's by default; `-D design_file=design.json` (or `design_133.json`, `design_1l.json`) runs the released RTL, as CI does. The two configurations of `batken_tpr` include the layout's shared settings (`signoff/batken_tpr_layout.toml`) and read the same constraint files, with the core period as the mode variable `CORE_PERIOD`. The derivative has its own layout include (`signoff/batken_tpr_1l_layout.toml`). Each configuration holds base layers, ports, pins, pin order, outline, TopMetal1, TopMetal2, TopVia1 and TopVia2 against its released DEF (`[frozen]`), and adds to each macro instance the power that the sign-off's pricing of independent enables leaves out of the counted accesses (`[power] macro_mw`, `runs/derivative_power_estimate.rst`). With that power the block misses its power goals at both grades, which it had met only under that pricing since release 1.1; both misses stand in `signoff/pending`.

The sign-off's extraction reads the routed database, which holds no fill, so its timing, power, IR and EM figures are those of the unfilled layout. The figures "with the fill" come from the project's own extraction of the filled GDS with the sign-off's rules and corners, timed endpoint by endpoint in every mode, and from the sign-off's peak power plus the switching power that the fill adds (`make fill-checks`, which `make signoff` runs). The fill is floating and carries no current, so the drop and EM figures stand.

## Releases

| Release | Commit | What it is | How to rebuild |
|---|---|---|---|
| 3.1 | `8d8a714` | Revision 2 of both levels (`STATUS.OUT_WAIT`, `CONFIG.REVISION`, IDCODE version 2) as a metal-only patch on the released, filled layouts: Metal1 to Metal5 and Via1 to Via4 and their fill changed, every other layer as released; GDS without dates | `make revision NUM_CORES=8` and `make LEVEL=1l revision NUM_CORES=8` at that commit or at main |
| 3.0 | `4d39d61` | The one-lane derivative `batken_tpr_1l` as a second hardened level, filled and signed off; `batken_tpr` unchanged from release 2.1 (the same netlist and DEF) and signed off again at both grades | `make base` and `make LEVEL=1l base` at main (in `build/base/`), or `make final fill NUM_CORES=8` at that commit |
| 2.1 | `1f9193d` | Release 2.0's layout with Activ and metal fill and no-fill markers, passing the kit's density rules at both grades | `make final fill NUM_CORES=8` at that commit |
| 2.0 | `75b7968` | The 133 MHz grade: one new layout from the whole flow of release 1.2's RTL, closed at 7.5 ns and signed off at both grades | `make final NUM_CORES=8` at that commit or at main |
| 1.2 | `dabe1d8` | `STATUS.TLAST_ERR`, made as a metal-only patch from the spare field on the routed database of release 1.1 | `make final NUM_CORES=8` in a checkout of `dabe1d8` |
| 1.1 | `b61d309` | Clock gating throughout, the spare field, timing models with the sign-off's derates | `make frozen-start` at main (in `build/frozen_start/`), or `make final` in a checkout of `b61d309` |
| 1.0 | `d58e06d` | First release | `make final` in a checkout of `d58e06d` |

A fresh clone of main may hold no tags, so the commits above name the releases (tags `v1.0` to `v3.0` and `v3.1` were set on them in the working repository). Every release layout is built with `NUM_CORES=8`, since the tools repeat a layout exactly at a fixed thread count. Releases 2.0, 2.1 and 3.0 share the DEF `ee72533ae335...` for `batken_tpr`, and release 3.0's derivative has `0f0089058b46...`; release 3.1's release run rebuilt both from release 3.0's commit and found those hashes. Main's own `make final` still builds the released layout of the block from the released RTL.

## Targets and results

Release 3.1's figures come from its release run in a fresh clone of `8d8a714` with an empty build folder and an empty HOME (`runs/release_3_1.rst`): `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`, which rebuilds each level's base, applies the patch and the refill, runs the sign-off of each configuration, the own checks and the fill checks (the GDS comparison among them), block first, followed by `make handoff` and `make check-antenna-strict` at each level. `make power-figures` stopped there on a make fault (the revised netlist's bench read the released design file); it was run again in the same clone on `412f254`, which mends it and changes nothing else. Each configuration's record in `runs/signoff.csv` was renewed before it on revision 2's layouts (`--record --only` with the checks whose figures the patch and the added macro power moved), and the release run compared and passed it.

### Revision 2

| Target | Bar | `batken_tpr` | `batken_tpr_1l` | Source |
|---|---|---|---|---|
| Setup and hold, every mode and corner, with the fill | slack >= 0 | as in the table above, every figure >= 0 at both grades | every figure >= 0; with the fill setup +0.985 ns, hold +0.030 ns at worst | sign-off slack, `make fill-timing` |
| `bp_tready` paths at 7.5 ns, before and after | reported | sign-off +0.461 ns released, +0.412 ns revised; the flow's own timing +0.586 and +0.536 ns | 8.68 ns only: +1.913 and +1.829 ns (the flow's own timing) | sign-off slack, patch report |
| Peak power with the fill | 82.0 / 94.9 / 64 mW | 87.53 / 101.29 mW, missed (pending) | 58.76 mW | `make fill-power` |
| IR at peak, EM at 1.25 times peak, trunk | as released | drop 0.55% worst rail at 7.5 ns; EM worst 53.2% (VDD Metal1) at the 133 MHz grade's currents; trunk 22.2% | drop 0.33% worst rail; EM worst 42.1% (VSS Metal1); trunk 16.4% | sign-off ir, `make check-em`, `make check-clock-trunk` |
| Frozen against the base | 0 changes, cells added, removed, resized and moved all 0 | 0 in each of 9 items at both grades; 62 nets rerouted | 0 in each of 9 items; 65 nets rerouted | sign-off frozen |
| GDS against the release | empty but on Metal1 to Metal5 and Via1 to Via4 | passes: 14 layer and datatype pairs differ, all on those layers | passes: 14 layer and datatype pairs differ, all on those layers | `make gds-compare` |
| Density | the kit's rules, globally and in every 800 um window | every layer passes; tightest window Metal2 26.7% | every layer passes; tightest window Metal2 30.1% | sign-off drc, `make density` |
| DRC, LVS, antennas, equivalence, gate-level runs | clean or passing | pass at both grades; strict antenna deck 0 markers in 31 rules | pass; strict antenna deck 0 markers in 31 rules | sign-off, `make check-antenna-strict` |
| Spares | taken ones listed, the rest within the spare rules | 19 taken (`doc/integration.rst`, section Revision 2), the other 352 tied, each type within 291 um of every row | 23 taken, the other 306 tied, within 296 um | `make check-spares` |
| Clock nets that gained a flop | existing wires kept, branch on Metal2 to Metal4 | 2 nets, 0 base pieces lost, 21 added on Metal2, Metal3, Via1, Via2 | 2 nets, 0 lost, 14 added on the same layers | patch clock check |
| Scan shift through every chain, four-state run, BIST on the final netlists | passes | 8 chains, longest 898 flops (chains 3 and 5 took a flop); four-state passes on RTL and netlist; BIST passes in gatesim | 8 chains, longest 568 flops (chains 3 and 5 took a flop); four-state and BIST pass | `make check-scan-shift`, `make check-xcheck-netlist`, sign-off gatesim |
| Coverage, mutants on revision 2 | 90% lines and branches; 26 of 30, 14 of 20 | 98.8% / 98.6%; 27 of 30, 18 of 20 | 98.8% / 98.6%; 28 of 30, 18 of 20 | sign-off coverage, mutants |
| Hand-off view checks | no port better than sign-off by more than 5 ps | pass at both grades (462 port checks a corner) | pass (459 to 461 port checks a corner) | `make handoff` |

The patch of each level: two registers added (the wait register `u_output_packer.out_wait` and the sticky `u_regs.out_wait_seen`), four changed (bits 4 and 9 of the bridge's read data, bits 28 and 29 of the TAP's data register), each mapped onto the nearest suitable spares with the base's timing in view. The wait register is 127.3 um from the `bp_*` pins on the block (120.3 um on the derivative), and `bp_tready` gains one gate input (2.84 fF) behind its input buffer.

### `batken_tpr`

| Target | Specification | Release 3.1 at 8.68 ns | Release 3.1 at 7.5 ns | Releases 2.1 and 3.0, 8.68 / 7.5 ns | Source |
|---|---|---|---|---|---|
| Throughput, helical workload | at least 0.6 rays per lane per cycle | 0.918 | 0.918 | 0.918 | bench `+test=helical` |
| Setup, `scan_shift`, slow / typical / fast | slack >= 0 | +7.083 / +7.726 / +8.074 ns; with the fill +7.057 / +7.721 / +8.071 ns | +5.903 / +6.546 / +6.894 ns; with the fill +5.877 / +6.541 / +6.891 ns | +7.083 / +5.903 ns slow | sign-off slack |
| Power in the peak window | at most 82.0 mW (8.68 ns), 94.9 mW (7.5 ns) | 87.36 mW, missed | 101.09 mW, missed | 81.55 / 94.33 mW, without the correlated macro states | sign-off power, `+test=peak`, 1,271 cycles |
| of which macros / registers / clock network / logic | | 47.05 / 23.00 / 9.53 / 7.77 mW | 54.49 / 26.59 / 11.01 / 8.99 mW | 41.27 / 22.99 / 9.52 / 7.77 mW at 8.68 ns | sign-off power |
| Capacitance that the fill adds, typical corner | | clock nets +0.147 pF (0.75%), data nets +12.48 pF (4.14%), 1.09 pF switched a cycle | the same | +0.148 pF, +12.50 pF | `make fill-rc` |
| Density, over the die and in every 800 um window | the kit's rules, as delivered | every layer passes; Metal1 to Metal5 38.5 to 41.2%, Activ 39.7%, TopMetal 32.0%; tightest window Metal2 26.7% | the same GDS | the same, Metal2 26.7% | sign-off drc, `make density` |
| Static IR drop at peak power | 1.6% a rail | VDD 0.46% (5.55 mV), VSS 0.48% (5.73 mV) | VDD 0.54% (6.42 mV), VSS 0.55% (6.63 mV) | 0.45% / 0.52% worst rail | sign-off ir |
| Supply EM at 1.25 times peak | within 60% of the LEF DC limits, at the 133 MHz grade's currents | | worst 53.2% (VDD Metal1) | 51.6% | `make check-em` |
| Core clock trunk | twice minimum width, current within the derated limit, at 133.3 MHz | | passes, worst 22.2% | 22.2% | `make check-clock-trunk` |
| Utilization | 52% +/- 1 | 51.8% | 51.8% | 51.8% | `make check-utilization` |
| Cells | about 31,000 placed (ceiling 62,000) | 33,054 placed, 530 of them the spare field (24,631 synthesized, revision 2) | the same | 33,054 | routed database |
| Clock gates and the flops behind them | clock gating throughout | 414 gates, 4,978 of 5,523 flops | the same | 4,978 of 5,521 | `make check-clock-gates` |
| Scan chains | full scan, 8 chains, balanced | 898 flops on chains 3 and 5, 897 on 1, 896 on 0, 2 and 4, 88 and 54 | the same | 897 and 896 | `make check-scan-shift` |
| Memory BIST and every bench run on the final netlist | passes | passes, all 11 macros | passes at 7.5 ns | passes | sign-off gatesim |
| Power, idle / helical (project figures, not sign-off) | | 5.14 / 61.14 mW | 5.91 / 70.72 mW | 5.12 / 61.12 mW at 8.68 ns | `make power-figures` |

### `batken_tpr_1l`

| Target | Specification or limit | Release 3.1 | Release 3.0 | Source |
|---|---|---|---|---|
| Throughput, helical workload | at least 0.6 rays per lane per cycle | 0.9925 | 0.9925 | bench `+test=helical` |
| Setup, `scan_shift`, slow / typical / fast | slack >= 0 | +7.289 / +7.806 / +8.121 ns | +7.289 / +7.806 / +8.121 ns | sign-off slack |
| Power in the peak window | at most 64 mW | 58.69 mW; with the fill 58.76 mW | 49.76 mW, without the correlated macro states | sign-off power, `+test=peak` on `tests/cases/peak_1l` |
| of which macros / registers / clock network / logic | | 35.87 / 13.27 / 6.32 / 3.23 mW | 26.97 / 13.26 / 6.30 / 3.23 mW | sign-off power |
| Density, over the die and in every 800 um window | the kit's rules, as delivered | every layer passes; Metal1 to Metal5 39.3 to 42.1%, Activ 39.7%, TopMetal 32.0 and 32.1%; tightest window Metal2 30.1% | Metal2 30.2% tightest | sign-off drc, `make LEVEL=1l density` |
| Supply EM at 1.25 times peak | within 60% of the LEF DC limits | worst 42.1% (VSS Metal1) | 41.5% | `make LEVEL=1l check-em` |
| Core clock trunk | twice minimum width, current within the derated limit | passes, worst 16.4% | 16.4% | `make LEVEL=1l check-clock-trunk` |
| Utilization, cells | 52% +/- 1, under 44,000 | 51.96%, 20,388 placed (14,341 synthesized, revision 2) | 51.96%, 20,388 | `make LEVEL=1l check-utilization` |
| Scan chains | full scan, 8 chains, balanced | 568 flops on chains 3 and 5, 567 on 1, 566 on 0, 2 and 4, 88 and 54 | 567 and 566 | `make LEVEL=1l check-scan-shift` |
| Power, idle / helical (project figures, not sign-off) | | 4.36 / 32.15 mW | 4.35 / 32.13 mW | `make LEVEL=1l power-figures` |

## Status

- Release 4.0 (revision 3 of the block), release commit `f869b0c`, run from a fresh clone with an empty build folder and an empty HOME on this project's 15-core machine: `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` took 81 min, and with the hand-off, the strict antenna deck and the power figures at both levels 103 min. The block's DEF (sha256 `a68f4aa2d21e...`) equals that of the development run. Figures below the tables of this README are still release 3.1's where not named otherwise; revision 3's are in `runs/revision_3_power.rst`.
  - `batken_tpr` and `batken_tpr_133`: SIGNOFF FAIL on the mutants check alone (30 passed each; frozen against release 3.1's revised DEF passes). Peak power 80.43 mW at 8.68 ns and 93.01 mW at 7.5 ns (80.60 and 93.21 mW with the fill) against 82.0 and 94.9 mW: the power goals are met. Setup +1.365 / +0.185 ns slow, +0.180 ns at 7.5 ns with the fill; hold +0.046 ns fast. Utilization 52.42%, 35,051 cells placed. EM 52.3% of the derated limit, trunk 23.2%, drop 0.45% / 0.52%.
  - `batken_tpr_1l`: SIGNOFF PASS (31 checks), unchanged at revision 2.
- Open:
  - Mutants of revision 3's draw: 25 of 30 caught against 26 (`signoff/pending`, a fault of the check). Three survivors change no output or only power: a stored bit of the six-entry weight queue (proved equivalent by `make mutant-proof`, which CI runs), an address bit of the coefficient table inverted at every access, and the lane clock gate held open. The locked bench cannot catch them.
  - CI on `f869b0c` failed two steps (the one-lane bench's CONFIG and the macro pin probe's mutant copy on the derivative), both mended in `8a0e8d2`; CI has not yet been run on the final commit.
  - The README's tables, `runs/release_4_0.rst` and the `TBD-FIGURE` marks in `doc/` still have to take release 4.0's figures; the power recovery stage on the routed database (lever 4) was not added.
  - The `rtl` check leaves 129 to 158 of the derivative's 12,826 compare points to random cycles (129 in these runs), and 258 to 277 of the block's.
  - Carried over from release 3.1: the derivative's taps not redrawn, the fill counted to ground, OUT_WAIT's exact cycle not visible at the ports, the avoided spare list kept by hand.

## Use

- `make revision` builds revision 2 of the block under `build/`: `make base` (release 3.0's commit in `build/base/`, its routed database and filled GDS, the DEF's hash checked), `make revision-rtl` (the patched copy in `build/revision2/`), `make revision-synth`, `make eco` (the patch, in `build/flow/eco/`, with its record `patch.json` and `patch.log`) and `make refill` (the filled GDS in `build/flow/revision_fill/`). `make gds-compare` compares it with the released GDS, and `make picture-eco` draws the patch. Give `NUM_CORES=8` for the release layout.
- `make LEVEL=1l TARGET` runs any stage, check, fill step or hand-off for the one-lane derivative, in `build/flow_1l/`.
- `make signoff` runs, at each level, `make revision`, the sign-off of each configuration (the block's specification's grade first, one whole run at a time), the own checks (EM and trunk on the 133 MHz grade's currents for the block) and the fill checks, then the same for the derivative. A release runs `make signoff SIGNOFF_FLAGS=--release`, then `make handoff`, `make check-antenna-strict` and `make power-figures` at each level. Records are renewed in runs of their own (`SIGNOFF_FLAGS=--record`).
- `make final` still builds the released layout of the block from main's released RTL, and `make frozen-start` release 1.1's. `make macro-access` counts the peak window's macro accesses.
- `bash .ci/run` (which calls `make ci`) is the test command of CI.
- Required tools: the sign-off command `signoff`, the four tools listed with their versions and steps in `tools/README.rst`, and OpenROAD, KLayout, z3, Verilator and patch.
- Documents: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the integration notes (`doc/integration.rst`), the verification note (`doc/verification.rst`), the review table (`doc/design_review.rst`) and the run records (`runs/`).
