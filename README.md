# Batken-TPR

Batken-TPR is the helical tilted-plane rebinner of the baggage-inspection CT reconstruction chip. It takes fan-beam detector tiles from the frame-memory controller on a 64-bit AXI4-Stream, finds for every ray where each tilted reconstruction plane crosses the detector rows, interpolates across rows and then across the two bracketing fan views, and streams two rays per beat to the backprojector. Tables are loaded over AHB-Lite. It is built in IHP SG13G2 as two hardened levels, each one flat layout from one RTL:

- `batken_tpr`, the block: two lanes and 11 SRAM macros on a 2,598 by 1,299 um outline. One layout serves two grades, the specification's 115.2 MHz and a 133 MHz grade (slow corner, 1.08 V, 125 C).
- `batken_tpr_1l`, the one-lane derivative for the lower-cost scanner line: one lane, four two-port 512x32 sample banks in place of eight 512x16, 7 macros in all, on a 2,325 by 1,162.5 um outline, at 115.2 MHz. Ports, clocks, modes, port budgets, the table map and the ray function are the block's.

The block is in revision 3 (release 4.0), a new layout from the whole flow that keeps release 3.1's outline, ports, pins, pin order, supply taps, top-metal grid and macro places, so it drops into the same place. Its function is revision 2's. Inside, the macro pins rest between accesses, registers load only when needed, the lanes' tags ride in queues and the clock tree is rebuilt, which brings its peak power under the goals at both grades. It reads IDCODE 0x3B7E_0001 and `CONFIG` 0x0000_0302. The derivative is in revision 2, a metal-only change on its released, filled layout (IDCODE 0x2B7E_1001, `CONFIG` 0x0000_0211). Revision 2 added `STATUS.OUT_WAIT`, which tells software that a beat waited at the east port, and `CONFIG.REVISION`. Both parts ship filled: their GDS passes the kit's density rules as delivered.

![Routed layout of the block](doc/layout.png)

The picture is revision 3's routed layout. The derivative's is in `doc/layout_1l.png`, and revision 2's patch of each level in `doc/eco_r2.png` and `doc/eco_r2_1l.png` (taken spares yellow, new registers red, patch nets green).

## Levels and grades

Revision 3 of the block and revision 2 of the derivative, release 4.0, from its release run (`runs/release_4_0.rst`):

| Level and grade | Core clock | Sign-off configuration | Power goal in the peak window | Setup, `func` and `mbist`, slow / typical / fast | Hold, every mode, slow / typical / fast | Power | Static drop, VDD / VSS | Verdict |
|---|---|---|---|---|---|---|---|---|
| `batken_tpr`, specification's | 8.68 ns (115.2 MHz) | `signoff/batken_tpr.toml`, design file `design.json` | 82.0 mW | +1.365 / +1.967 / +2.292 ns; with the fill +1.365 ns slow | +0.134 / +0.104 / +0.046 ns; with the fill +0.046 ns fast | 80.43 mW; with the fill 80.60 mW | 0.41% / 0.45% | not signed off: mutants 25 of 30 against 26 (pending), every other check passes |
| `batken_tpr`, 133 MHz | 7.5 ns (133.3 MHz) | `signoff/batken_tpr_133.toml`, design file `design_133.json` | 94.9 mW | +0.185 / +0.787 / +1.112 ns; with the fill +0.180 ns slow | as at 8.68 ns | 93.01 mW; with the fill 93.21 mW | 0.48% / 0.52% | not signed off: mutants 25 of 30 against 26 (pending), every other check passes |
| `batken_tpr_1l`, one lane | 8.68 ns (115.2 MHz) | `signoff/batken_tpr_1l.toml`, design file `design_1l_r2.json` | 64.0 mW | +1.073 / +2.195 / +2.405 ns; with the fill +0.985 ns slow | +0.115 / +0.066 / +0.0295 ns; with the fill +0.030 ns fast | 58.69 mW; with the fill 58.76 mW | 0.32% / 0.33% | SIGNOFF PASS (`--release`) |

The block's configurations take revision 3's design files by default; `-D design_file=design_r2.json` (or `design_133_r2.json`) runs revision 2, as CI does for its bench. The derivative's takes revision 2's, and `-D design_file=design_1l.json` runs its released RTL. The two configurations of `batken_tpr` include the layout's shared settings (`signoff/batken_tpr_layout.toml`) and read the same constraint files, with the core period as the mode variable `CORE_PERIOD`. The block's `[frozen]` table holds ports, pins, pin order, outline, TopMetal1, TopVia1, TopMetal2 and TopVia2 against release 3.1's revised DEF, whose hash `make layout-start` checks. Cells and Metal1 to Metal5 are free, and the macros keep their places. The derivative (`signoff/batken_tpr_1l_layout.toml`) holds its base layers as well against release 3.0's DEF. Each configuration adds to each macro instance the power that the sign-off's pricing of independent enables leaves out of the counted accesses (`[power] macro_mw`). The values are counted for revision 3 at each grade from its own accesses (`make macro-access`), and `make check-macro-mw` fails on a difference over 0.01 mW (CI runs it).

The sign-off's extraction reads the routed database, which holds no fill, so its timing, power, IR and EM figures are those of the unfilled layout. The figures "with the fill" come from the project's own extraction of the filled GDS with the sign-off's rules and corners, timed endpoint by endpoint in every mode, and from the sign-off's peak power plus the switching power that the fill adds (`make fill-checks`, which `make signoff` runs). The fill is floating and carries no current, so the drop and EM figures stand.

## Releases

| Release | Commit | What it is | How to rebuild |
|---|---|---|---|
| 4.0 | `f869b0c` | Revision 3 of the block: a new layout from the whole flow that drops into release 3.1's place, with its peak power under the goals at both grades; the derivative at revision 2 as in release 3.1 | `make signoff NUM_CORES=8` at that commit or at main (the block's layout alone: `make final fill NUM_CORES=8`) |
| 3.1 | `8d8a714` | Revision 2 of both levels (`STATUS.OUT_WAIT`, `CONFIG.REVISION`, IDCODE version 2) as a metal-only patch on the released, filled layouts: Metal1 to Metal5 and Via1 to Via4 and their fill changed, every other layer as released; GDS without dates | `make revision NUM_CORES=8` and `make LEVEL=1l revision NUM_CORES=8` at that commit or at main (in `build/flow/eco/` and `build/flow/revision_fill/`) |
| 3.0 | `4d39d61` | The one-lane derivative `batken_tpr_1l` as a second hardened level, filled and signed off; `batken_tpr` unchanged from release 2.1 (the same netlist and DEF) and signed off again at both grades | `make base` and `make LEVEL=1l base` at main (in `build/base/`), or `make final fill NUM_CORES=8` at that commit |
| 2.1 | `1f9193d` | Release 2.0's layout with Activ and metal fill and no-fill markers, passing the kit's density rules at both grades | `make final fill NUM_CORES=8` at that commit |
| 2.0 | `75b7968` | The 133 MHz grade: one new layout from the whole flow of release 1.2's RTL, closed at 7.5 ns and signed off at both grades | `make final NUM_CORES=8` at that commit, or `make base` at main (the same DEF) |
| 1.2 | `dabe1d8` | `STATUS.TLAST_ERR`, made as a metal-only patch from the spare field on the routed database of release 1.1 | `make final NUM_CORES=8` in a checkout of `dabe1d8` |
| 1.1 | `b61d309` | Clock gating throughout, the spare field, timing models with the sign-off's derates | `make frozen-start` at main (in `build/frozen_start/`), or `make final` in a checkout of `b61d309` |
| 1.0 | `d58e06d` | First release | `make final` in a checkout of `d58e06d` |

A fresh clone of main may hold no tags, so the commits above name the releases (tags `v1.0` to `v4.0` were set on them in the working repository). Every release layout is built with `NUM_CORES=8`, since the tools repeat a layout exactly at a fixed thread count. Releases 2.0, 2.1 and 3.0 share the DEF `ee72533ae335...` for `batken_tpr`, and release 3.0's derivative has `0f0089058b46...`; release 3.1's release run rebuilt both from release 3.0's commit and found those hashes. From release 4.0, main's own `make final` builds revision 3 of the block from `rtl/`. Release 4.0's block DEF has sha256 `a68f4aa2d21e...`.

## Targets and results

Release 4.0's figures come from its release run in a fresh clone of `f869b0c` with an empty build folder and an empty HOME (`runs/release_4_0.rst`): `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`, which builds revision 3 of the block from the whole flow, checks release 3.1's revised DEF by its hash, runs the sign-off of both grades, the own checks and the fill checks, and then rebuilds and signs off the derivative's revision 2 as in release 3.1. `make handoff`, `make check-antenna-strict` and `make power-figures` followed at each level. The records in `runs/signoff.csv` were renewed on the development build of the same commit, whose block DEF is the same file, and the release run compared and passed them. The power by lever is in `runs/revision_3_power.rst`.

### `batken_tpr` revision 3

| Target | Bar | Release 4.0 | Source |
|---|---|---|---|
| Peak power in the locked window, with the fill, macros at their counted accesses | at most 82.0 mW at 8.68 ns, 94.9 mW at 7.5 ns | 80.60 / 93.21 mW (80.43 / 93.01 mW signed off) | sign-off power, `make fill-power` |
| of which macros / registers / clock network / logic | | 45.50 / 18.47 / 7.72 / 8.74 mW at 8.68 ns; 52.63 / 21.35 / 8.92 / 10.11 mW at 7.5 ns | sign-off power |
| Setup and hold, every mode, slow / typical / fast, with the fill | slack >= 0 | every figure >= 0; least setup +0.180 ns (7.5 ns, `func`, slow), least hold +0.046 ns (`scan_shift`, fast) | sign-off slack, `make fill-timing` |
| Clock drivers | at most 8 sinks, at both grades | worst 8; clock slew at the registers 139 ps typical (at most 150) | sign-off electrical, clocks |
| Frozen against release 3.1 | 0 changes in every kept item | 0 in each of 8 items (ports, pins, pin order, outline, TopMetal1, TopVia1, TopMetal2, TopVia2) at both grades | sign-off frozen |
| Utilization | 51.2% to 53% | 52.42% | `make check-utilization` |
| Cells | about 33,000 placed, within the ceiling | 35,051 placed (ceiling 62,000), 540 of them the spare field; 25,696 synthesized | routed database, sign-off size |
| Throughput, helical | 0.918, as released | 0.918 at both grades | bench `+test=helical` |
| IR at peak; EM at 1.25 times peak; trunk | 1.6%; 60% of the derated limit; passes | drop 0.52% worst rail at 7.5 ns; EM worst 52.3% (VDD Metal1) at the 133 MHz grade's currents; trunk passes, worst 23.2% | sign-off ir, `make check-em`, `make check-clock-trunk` |
| Density | the kit's rules, globally and in every 800 um window | every layer passes; Metal1 to Metal5 38.1 to 40.4%, Activ 39.7%, TopMetal 32.0%; tightest window Metal2 26.6% | sign-off drc, `make density` |
| DRC, LVS, antennas (the strict deck too), equivalence, gate-level runs | clean or passing | pass at both grades; strict deck 0 markers in 31 rules | sign-off, `make check-antenna-strict` |
| Scan shift through every chain, four-state run, BIST on the final netlist | passes | 8 chains (913 or 914 flops on chains 0 to 5, 88 and 54); four-state passes on RTL and netlist; BIST passes in gatesim | `make check-scan-shift`, `make check-xcheck-netlist`, sign-off gatesim |
| Clock gates | clock gating throughout | 561 gates, 5,238 of 5,622 flops behind one | `make check-clock-gates` |
| Spare field | as released, within the spare rules | 378 spares of 7 types in 54 clusters, each type within 291 um of every row (limit 320) | `make check-spares` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 98.8% / 98.6%; 25 of 30, missed (pending), and 18 of 20 | sign-off coverage, mutants |
| Hand-off view checks | no port better than sign-off by more than 5 ps | pass at both grades (463 port checks a corner) | `make handoff` |
| Power, idle / helical (project figures, not sign-off) | | 2.90 / 61.35 mW at 8.68 ns, 3.33 / 70.96 mW at 7.5 ns | `make power-figures` |
| Capacitance that the fill adds, typical corner | | clock nets +0.176 pF (0.73%), data nets +11.73 pF (3.70%), 1.09 pF switched a cycle | `make fill-rc` |

Of the five surviving mutants, four are of kinds that the check says it proves or sets aside but leaves undecided at this size (a stored bit of the six-entry weight queue, which `make mutant-proof` proves changes no output; port B's read data register of a bank loading after BIST writes, which the BIST never compares; an address bit of the coefficient table inverted at every access; the lane clock gate held open). The fifth gives lane 1 the coefficient table whenever both lanes wait, a real difference that no run of the locked bench shows; `make coef-order` proves that the reader serves the lanes in turn and fails on that mutant (CI runs it). A run with the sign-off's `patience` raised to 4 gave the same result. The reasons are in `runs/release_4_0.rst`.

### Revision 2, release 3.1

Release 3.1's figures come from its release run in a fresh clone of `8d8a714` (`runs/release_3_1.rst`). The derivative's figures are unchanged in release 4.0.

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

### `batken_tpr`, releases 3.1 and earlier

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

Release 4.0 rebuilt and signed off the derivative's revision 2 with the same figures as release 3.1, apart from the `rtl` check's count below.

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

Figures and verdicts are from release 4.0's release run of `f869b0c`. The commits after it add `make mutant-proof` and `make coef-order`, mend two CI scripts and renew documents and records, with no change to the RTL, the flow or the constraints. CI passed on `d1b8d19` in 546 s and on `3cc2084` in 656 s (24 steps). Release 3.1's revision 2 of the block still builds at the release commit (`make revision`, `make gds-compare` passed after the release run).

- Release 4.0 ran from a fresh clone with an empty build folder and an empty HOME on this project's machine (15 cores, 8 threads a run): `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` took 81 min, and with the hand-off, the strict antenna deck and the power figures at both levels 103 min. A rebuild of release 3.1 from a fresh clone on another 15-core machine took 152 min for the sign-off alone, so plan a release run for up to two and a half hours. The block's DEF (sha256 `a68f4aa2d21e...`) equals that of the development build.
- Closed in release 4.0: revision 3 of the block with its power goals met at both grades, with the fill too (80.60 and 93.21 mW); timing, frozen, supply, density, DRC, LVS, antennas, equivalence, gate-level runs, scan, BIST and hand-off as the targets above; `macro_mw` counted for revision 3 and held by `make check-macro-mw`; idle and helical figures with the same pricing; the derivative signed off at revision 2 (SIGNOFF PASS, 31 checks).
- Open:
  - `batken_tpr` and `batken_tpr_133` are not signed off: SIGNOFF FAIL on the mutants check alone, 25 of 30 against 26 (both rows in `signoff/pending`, a fault of the check for four survivors and a gap of the locked bench for one, which `make coef-order` now catches, above). 30 checks pass in each.
  - The `rtl` check leaves 129 to 158 of the derivative's 12,826 compare points to random cycles (129 in release 4.0's run) and 258 to 277 of the block's 19,287 (277).
  - Not done: a power recovery stage on the routed database (not needed for the goals), and a measurement of each lever alone on top of revision 3 (they were measured cumulatively).
  - Carried over from release 3.1: the derivative's taps not redrawn, the fill counted to ground, OUT_WAIT's exact cycle not visible at the ports, the avoided spare list kept by hand.

## Use

- `make final fill NUM_CORES=8` builds revision 3 of the block from `rtl/` through the whole flow (`build/flow/`), the layout that `make signoff` signs off. `make clock-report` summarizes its clock tree, `make paths` times the paths listed in `runs/paths_7_5.txt`, `make mutant-proof` runs the tag queue's proof and `make coef-order` the coefficient reader's.
- `make revision` builds revision 2 of each level under `build/`: `make base` (release 3.0's commit in `build/base/`, its routed database and filled GDS, the DEF's hash checked), `make revision-rtl` (the patched copy in `build/revision2/`), `make revision-synth`, `make eco` (the patch, in `build/flow/eco/`, with its record `patch.json` and `patch.log`) and `make refill` (the filled GDS in `build/flow/revision_fill/`). `make gds-compare` compares it with the released GDS, and `make picture-eco` draws the patch. Give `NUM_CORES=8` for the release layout.
- `make LEVEL=1l TARGET` runs any stage, check, fill step or hand-off for the one-lane derivative, in `build/flow_1l/`.
- `make signoff` runs, for the block, `make final fill` and `make layout-start` (release 3.1's revised DEF, the start of the frozen check), and for the derivative `make revision`, then the sign-off of each configuration (the block's specification's grade first, one whole run at a time), the own checks (EM and trunk on the 133 MHz grade's currents for the block) and the fill checks, then the same for the derivative. A release runs `make signoff SIGNOFF_FLAGS=--release`, then `make handoff`, `make check-antenna-strict` and `make power-figures` at each level. Records are renewed in runs of their own (`SIGNOFF_FLAGS=--record`).
- `make base` builds release 3.0's layouts, and `make frozen-start` release 1.1's. `make macro-access` counts the peak window's macro accesses, and `make check-macro-mw` compares each configuration's `macro_mw` with the count at its own grade.
- `bash .ci/run` (which calls `make ci`) is the test command of CI.
- Required tools: the sign-off command `signoff`, the four tools listed with their versions and steps in `tools/README.rst`, and OpenROAD, KLayout, Yosys with SymbiYosys, z3, Verilator and patch.
- Documents: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the integration notes (`doc/integration.rst`), the verification note (`doc/verification.rst`), the review table (`doc/design_review.rst`) and the run records (`runs/`).
