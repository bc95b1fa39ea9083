# Batken-TPR

Batken-TPR is the helical tilted-plane rebinner of the baggage-inspection CT reconstruction chip. It takes fan-beam detector tiles from the frame-memory controller on a 64-bit AXI4-Stream, finds for every ray where each tilted reconstruction plane crosses the detector rows, interpolates across rows and then across the two bracketing fan views, and streams two rays per beat to the backprojector. Tables are loaded over AHB-Lite. It is built in IHP SG13G2 as two hardened levels, each one flat layout from one RTL:

- `batken_tpr`, the block: two lanes and 11 SRAM macros on a 2,598 by 1,299 um outline, from `rtl/`. One layout serves two grades, the specification's 115.2 MHz and a 133 MHz grade (slow corner, 1.08 V, 125 C).
- `batken_tpr_1l`, the one-lane derivative for the lower-cost scanner line: one lane, four two-port 512x32 sample banks in place of eight 512x16, 7 macros in all, on a 2,325 by 1,162.5 um outline, at 115.2 MHz, from its own modules in `rtl_1l/` and the modules that it shares with `rtl/`. Ports, clocks, modes, port budgets, the table map and the ray function are the block's.

Release 4.3 puts a root buffer beside the `hclk` and `tck` pins of both levels, so that each clock pin drives about 11 fF (the `tck` pin drove 173 fF on the block and 245 fF on the derivative) and the hand-off's timing models read no port better than sign-off by more than the 5 ps that the view check allows: `make handoff` now completes at both levels. Both levels are laid out again from the clock tree stage on and drop into the released place: outline, ports, pin shapes, pin order, supply taps and the TopMetal1 straps are release 3.0's, and the TopMetal2 pairs stand 5 um apart as in release 4.2 (the kit's recommended rule TM2.bR, checked by `make check-recommended`). The RTL is release 4.1's (`runs/release_4_1.rst`): the block keeps revision 3's function and identity (IDCODE 0x3B7E_0001, `CONFIG` 0x0000_0302) and the derivative revision 2's (IDCODE 0x2B7E_1001, `CONFIG` 0x0000_0211). CI now also times three interface bounds in every bench run (`make check-bounds`). Both parts ship filled: their GDS passes the kit's density rules as delivered. The cause and the fix are in `runs/release_4_3.rst`.

![Routed layout of the block](doc/layout.png)

The picture is the block's routed layout of release 4.3; the derivative's, of the same release, is in `doc/layout_1l.png`. The grid's straps are in `doc/grid.png`.

## Levels and grades

Release 4.3, from the sign-off run with `--record` on the development build of `1361afb` (`runs/release_4_3.rst`); the release run of `d0501f7` from a fresh clone built the same DEFs and passed the record check against these figures (Status):

| Level and grade | Core clock | Sign-off configuration | Power goal in the peak window | Setup, `func` and `mbist`, slow / typical / fast | Hold, every mode, slow / typical / fast | Power | Static drop, VDD / VSS | Verdict |
|---|---|---|---|---|---|---|---|---|
| `batken_tpr`, specification's | 8.68 ns (115.2 MHz) | `signoff/batken_tpr.toml`, design file `design.json` | 82.0 mW | +1.396 / +2.013 / +2.287 ns; with the fill +1.380 ns slow | +0.222 / +0.131 / +0.015 ns; with the fill +0.016 ns fast | 80.41 mW; with the fill 80.54 mW | 0.40% / 0.41% | not signed off: mutants 25 of 30 against 26 (pending), every other check passes |
| `batken_tpr`, 133 MHz | 7.5 ns (133.3 MHz) | `signoff/batken_tpr_133.toml`, design file `design_133.json` | 94.9 mW | +0.216 / +0.833 / +1.107 ns; with the fill +0.200 ns slow | as at 8.68 ns | 92.98 mW; with the fill 93.13 mW | 0.46% / 0.47% | not signed off: mutants 25 of 30 against 26 (pending), every other check passes |
| `batken_tpr_1l`, one lane | 8.68 ns (115.2 MHz) | `signoff/batken_tpr_1l.toml`, design file `design_1l.json` | 64.0 mW | +0.580 / +2.135 / +2.376 ns; with the fill +0.553 ns slow | +0.229 / +0.131 / +0.065 ns; with the fill +0.065 ns fast | 57.31 mW; with the fill 57.38 mW | 0.29% / 0.28% | SIGNOFF PASS |

Both configurations of `batken_tpr` include the layout's shared settings (`signoff/batken_tpr_layout.toml`) and read the same constraint files, with the core period as the mode variable `CORE_PERIOD`; the derivative's include `signoff/batken_tpr_1l_layout.toml`. Each level's `[frozen]` table holds ports, pins (the supply taps among them), pin order, outline and TopVia1 against release 3.0's DEF of the level; TopMetal1, TopMetal2 and TopVia2 are not held, since release 4.2's TopMetal2 straps and with them the TopVia2 arrays moved by up to 1 um. That DEF is the one that `make base` rebuilds from its commit and `make layout-start` checks by hash. Cells and Metal1 to Metal5 are free, and the macros keep their places. Each configuration adds to each macro instance the power that the sign-off's pricing of independent enables leaves out of the counted accesses (`[power] macro_mw`), counted at each grade from the design's own accesses (`make macro-access`); `make check-macro-mw` fails on a difference over 0.01 mW (CI runs it).

The sign-off's extraction reads the routed database, which holds no fill, so its timing, power, IR and EM figures are those of the unfilled layout. The figures "with the fill" come from the project's own extraction of the filled GDS with the sign-off's rules and corners, timed endpoint by endpoint in every mode, and from the sign-off's peak power plus the switching power that the fill adds (`make fill-checks`, which `make signoff` runs). The fill is floating and carries no current, so the drop and EM figures stand.

## Releases

| Release | Commit | What it is | How to rebuild |
|---|---|---|---|
| 4.3 | `d0501f7` | A root buffer at the `hclk` and `tck` pins of both levels, with both levels laid out again from the clock tree stage in the released place; the hand-off completes at both levels; the RTL of release 4.1 | `make signoff NUM_CORES=8` at that commit or at main (a level's layout alone: `make final fill NUM_CORES=8`, `make LEVEL=1l final fill NUM_CORES=8`) |
| 4.2 | `22cb5fd` | The straps of each TopMetal2 pair 5 um apart at both levels (the kit's rule TM2.bR), with new layouts of both levels from the whole flow in the released place; the RTL of release 4.1 | `make signoff NUM_CORES=8` at that commit |
| 4.1 | `2544156` | Four mends of the RTL at both levels (table commit answered with the macro write, clock gates on `scan_en` alone, Shift-IR after Pause-IR, BIST fail bits kept through a core reset) and new layouts of both levels from the whole flow in the released place; the derivative built from `rtl_1l/` | `make signoff NUM_CORES=8` at that commit |
| 4.0 | `f869b0c` | Revision 3 of the block: a new layout from the whole flow that drops into release 3.1's place, with its peak power under the goals at both grades; the derivative at revision 2 as in release 3.1 | `make signoff NUM_CORES=8` at that commit |
| 3.1 | `8d8a714` | Revision 2 of both levels (`STATUS.OUT_WAIT`, `CONFIG.REVISION`, IDCODE version 2) as a metal-only patch on the released, filled layouts: Metal1 to Metal5 and Via1 to Via4 and their fill changed, every other layer as released; GDS without dates | `make revision NUM_CORES=8` and `make LEVEL=1l revision NUM_CORES=8` at that commit or at `f869b0c` (in `build/flow/eco/` and `build/flow/revision_fill/`); the patch's scripts stay in the tree but are not part of main's build |
| 3.0 | `4d39d61` | The one-lane derivative `batken_tpr_1l` as a second hardened level, filled and signed off; `batken_tpr` unchanged from release 2.1 (the same netlist and DEF) and signed off again at both grades | `make base` and `make LEVEL=1l base` at main (in `build/base/`), or `make final fill NUM_CORES=8` at that commit |
| 2.1 | `1f9193d` | Release 2.0's layout with Activ and metal fill and no-fill markers, passing the kit's density rules at both grades | `make final fill NUM_CORES=8` at that commit |
| 2.0 | `75b7968` | The 133 MHz grade: one new layout from the whole flow of release 1.2's RTL, closed at 7.5 ns and signed off at both grades | `make final NUM_CORES=8` at that commit, or `make base` at main (the same DEF) |
| 1.2 | `dabe1d8` | `STATUS.TLAST_ERR`, made as a metal-only patch from the spare field on the routed database of release 1.1 | `make final NUM_CORES=8` in a checkout of `dabe1d8` |
| 1.1 | `b61d309` | Clock gating throughout, the spare field, timing models with the sign-off's derates | `make frozen-start` at main (in `build/frozen_start/`), or `make final` in a checkout of `b61d309` |
| 1.0 | `d58e06d` | First release | `make final` in a checkout of `d58e06d` |

A fresh clone of main may hold no tags, so the commits above name the releases (tags `v1.0` to `v4.3` were set on them in the working repository). Every release layout is built with `NUM_CORES=8`, since the tools repeat a layout exactly at a fixed thread count. Releases 2.0, 2.1 and 3.0 share the DEF `ee72533ae335...` for `batken_tpr`, and release 3.0's derivative has `0f0089058b46...`; `make base` rebuilds both from release 3.0's commit and checks those hashes, and they are the start of each level's frozen check. From release 4.1, main's own `make final` builds each level from `rtl/` (and `rtl_1l/`).

## Targets and results

Release 4.3's figures come from `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` on the development build of `1361afb`, which built both levels from the clock tree stage on, checked release 3.0's DEFs by hash, ran the sign-off of the three configurations one at a time, the own checks and the fill checks, and renewed `runs/signoff.csv`; `make handoff` at each level followed (`runs/release_4_3.rst`). The release run of `d0501f7` from a fresh clone, with an empty build folder and an empty HOME, then ran `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`, `make handoff`, `make check-antenna-strict` and `make power-figures` at each level; its results are under Status.

### `batken_tpr`, release 4.3

| Target | Bar | Release 4.3 | Source |
|---|---|---|---|
| Peak power in the locked window, with the fill, macros at their counted accesses | at most 82.0 mW at 8.68 ns, 94.9 mW at 7.5 ns | 80.54 / 93.13 mW (80.41 / 92.98 mW signed off) | sign-off power, `make fill-power` |
| of which macros / registers / clock network / logic | | 45.50 / 18.31 / 7.63 / 8.97 mW at 8.68 ns; 52.63 / 21.16 / 8.81 / 10.38 mW at 7.5 ns | sign-off power |
| Setup and hold, every mode, slow / typical / fast, with the fill | slack >= 0 | every figure >= 0; least setup +0.200 ns (7.5 ns, `func`, slow), least hold +0.016 ns (`scan_shift` and `func`, fast) | sign-off slack, `make fill-timing` |
| Clock drivers and slew | at most 8 sinks; at most 150 ps at the registers, typical | pass at both grades; clock slew at the registers 106.0 ps typical | sign-off electrical, clocks |
| Frozen against release 3.0 | 0 changes in every kept item | 0 in each of 5 items (ports, pins, pin order, outline, TopVia1) at both grades | sign-off frozen |
| The kit's recommended DRC rules (TM2.bR: 5 um beside a TopMetal2 line wider than 5 um over more than 50 um) | no marker | 0 markers on the filled GDS (17 TM2.bR markers on release 3.0's to 4.1's grid) | `make check-recommended` |
| Clock pin loads | | `core_clk` 20.6 fF, `hclk` and `tck` 11.3 fF, each into its root buffer | sign-off timing reports |
| Utilization | 51.2% to 53% | 52.38% | `make check-utilization` |
| Cells | about 31,000 placed, within the ceiling | 34,953 placed (ceiling 62,000), 560 of them the spare field; 25,719 synthesized | routed database, sign-off size |
| Throughput, helical | 0.918, as released | 0.918 at both grades | bench `+test=helical` |
| IR at peak; EM at 1.25 times peak; trunk | 1.6%; 60% of the derated limit; passes | drop 0.47% worst rail at 7.5 ns; EM worst 47.2% (VDD Metal1) at the 133 MHz grade's currents; trunk passes, worst 56.1% (a 0.16 um Metal1 pin access of the root buffer) | sign-off ir, `make check-em`, `make check-clock-trunk` |
| Density | the kit's rules, globally and in every 800 um window | every layer passes; Metal1 to Metal5 38.3 to 40.4%, Activ 39.7%, TopMetal 32.0%; tightest window Metal2 26.9% | sign-off drc, `make density` |
| DRC, LVS, antennas, equivalence, gate-level runs | clean or passing | pass at both grades | sign-off |
| Scan shift through every chain, four-state run, BIST on the final netlist | passes | 8 chains (913 or 914 flops on chains 0 to 5, 88 and 54); four-state passes on RTL and netlist; BIST passes in gatesim | `make check-scan-shift`, `make check-xcheck-netlist`, sign-off gatesim |
| Clock gates | clock gating throughout, every gate on `scan_en` | 561 gates, 5,238 of 5,624 flops behind one | `make check-clock-gates` |
| Spare field | within the spare rules | 392 spares of 7 types in 56 clusters, each type within 291 um of every row (limit 320) | `make check-spares` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 98.8% / 98.6% (99.0% / 98.8% at 7.5 ns); 25 of 30, missed (pending), and 18 of 20 | sign-off coverage, mutants |
| Hand-off view checks | no port better than sign-off by more than 5 ps | pass at both grades, 458 to 461 port checks a corner; least margin -1.0 ps (input setup) | `make handoff` |
| Power, idle / helical (project figures, not sign-off) | | 3.09 / 61.39 mW at 8.68 ns, 3.55 / 71.01 mW at 7.5 ns (release run) | `make power-figures` |
| Capacitance that the fill adds, typical corner | | clock nets +0.146 pF (0.56%), data nets +11.40 pF (3.26%), 0.82 pF switched a cycle | `make fill-rc` |
| Interface bounds (AHB transfer end, `IDLE`, `BIST_ACTIVE`) | 12 and 14 `hclk` cycles, 1 and 9 core cycles | largest 10 (9 at 7.5 ns), 9, 1 and 8 | `make check-bounds` |

The mutants check draws the same five survivors as in release 4.0. Four are of kinds that the check says it proves or sets aside but leaves undecided at this size (a stored bit of the six-entry weight queue, which `make mutant-proof` proves changes no output; port B's read data register of a bank loading after BIST writes, which the BIST never compares; an address bit of the coefficient table inverted at every access; the lane clock gate held open). The fifth gives lane 1 the coefficient table whenever both lanes wait, a real difference that no run of the locked bench shows; `make coef-order` proves that the reader serves the lanes in turn and fails on that mutant (CI runs it). The reasons are in `runs/release_4_0.rst`.

### `batken_tpr_1l`, release 4.3

| Target | Bar | Release 4.3 | Source |
|---|---|---|---|
| Peak power, with the fill | at most 64 mW | 57.38 mW (57.31 mW signed off); macros / registers / clock / logic 35.87 / 13.15 / 5.10 / 3.18 mW | sign-off power, `make LEVEL=1l fill-power` |
| Setup and hold, every mode, slow / typical / fast, with the fill | slack >= 0 | every figure >= 0; least setup +0.553 ns (`func`, slow), least hold +0.065 ns (fast) | sign-off slack, `make LEVEL=1l fill-timing` |
| Clock slew at the registers | at most 150 ps typical | 104.2 ps | sign-off clocks |
| Frozen against release 3.0 | 0 changes in every kept item | 0 in each of 5 items | sign-off frozen |
| The kit's recommended DRC rules | no marker | 0 markers on the filled GDS (17 TM2.bR markers on release 3.0's to 4.1's grid) | `make LEVEL=1l check-recommended` |
| Utilization, cells | 52% +/- 1, under 44,000 | 51.76%, 20,332 placed (460 the spare field), 14,352 synthesized | `make LEVEL=1l check-utilization` |
| Throughput, helical | at least 0.6 | 0.9925 | bench `+test=helical` |
| IR at peak; EM at 1.25 times peak; trunk | 1.6%; 60% of the derated limit; passes | drop 0.29% worst rail; EM worst 43.1% (VSS Metal1); trunk worst 42.2% | sign-off ir, `make LEVEL=1l check-em`, `make LEVEL=1l check-clock-trunk` |
| Density, DRC, LVS, antennas, equivalence, gate-level runs | clean or passing | pass; tightest window Metal2 31.2% | sign-off, `make LEVEL=1l density` |
| Scan chains, four-state, spares | passes | 8 chains, longest 568 flops; four-state passes; 322 spares in 46 clusters within 290 um | `make LEVEL=1l checks` |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 98.8% / 98.6%; 28 of 30 and 18 of 20 | sign-off coverage, mutants |
| Power, idle / helical (project figures, not sign-off) | | 4.04 / 39.48 mW, with its added macro power (release run) | `make LEVEL=1l power-figures` |
| Hand-off view checks | no port better than sign-off by more than 5 ps | pass, 460 to 462 port checks a corner; least margin -1.1 ps (input setup) | `make LEVEL=1l handoff` |

### Revision 2, release 3.1

Release 3.1's figures come from its release run in a fresh clone of `8d8a714` (`runs/release_3_1.rst`). Release 4.0's figures of the block's revision 3 are in `runs/release_4_0.rst`.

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

## Status

Figures are from the sign-off run with `--record` of `1361afb` (the tree of release commit `d0501f7` but for its documents, records and pictures), followed by `make handoff` at each level. The release run of `d0501f7` from a fresh clone with an empty build folder and an empty HOME (`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`, 70 min on this project's 15-core machine with CI beside it for its first 13 minutes, then the hand-off, the strict antenna deck and the power figures at each level, 92 min in all) built the same DEFs as the record run (block sha256 `ca62680affda...`, derivative `a1d6a16d16e1...`), passed the record check against these figures (19 of 19 at each grade of the block, 20 of 20 on the derivative), and gave the same verdicts: `batken_tpr` and `batken_tpr_133` SIGNOFF FAIL on the mutants check alone, `batken_tpr_1l` SIGNOFF PASS. `make check-recommended` found 0 markers and the frozen check passed 5 of 5 items at each level. `make handoff` completed at both levels with its manifest (commit `d0501f7`, tree clean), every view value check passing. The strict antenna deck found 0 markers in 31 rules at each level. CI passed on `d0501f7` (738 s) and `dda8011` (757 s).

- Closed in release 4.3: the hand-off at both levels. A root buffer at the `hclk` and `tck` pins makes each clock pin drive 11.3 fF, and the view value check passes at every port and corner (least margin -1.0 ps on the block, -1.1 ps on the derivative, against the 5 ps bound); `make handoff` writes its manifest at both levels. A probe of three interface bounds (an AHB transfer ends within 12 `hclk` cycles, or 14 when a core reset ends it; `IDLE` within one core cycle of the last beat; `BIST_ACTIVE` within 9 core cycles of a stop) runs in every bench run of both levels and in a back-to-back AHB bench (`make check-bounds`, with planted-delay cases, in CI).
- Closed after release 4.2, in the documents alone (`ba5d96b`): the integration notes' section on the derivative names its TopMetal2 pairs as new and holds only its TopMetal1 straps to release 3.0, as section Supply and the drop-in list do.
- Closed in release 4.2: the TopMetal2 pairs' space at both levels (17 TM2.bR markers a level on the grid of releases 3.0 to 4.1, 0 now), with an own check of the kit's recommended rules that the sign-off's DRC leaves out (`make check-recommended`, one of `make checks`, with its bad case in CI).
- Closed in release 4.1: the four faults, mended at both levels, each with a test of the bench that fails on the RTL before the mend and passes after (`+test=corner_cases` and the BIST fault script's reset sweep); six gaps of the interface and the specification closed with the design's bounds (an AHB transfer ends within 12 `hclk` cycles, `IDLE` rises within one core cycle, `BIST_ACTIVE` falls within 9 core cycles); new layouts of both levels in the released place, with the derivative's leaf clusters bounded and a hold repair on extracted wires after routing; the derivative SIGNOFF PASS; the block's power goals met at both grades, with the fill too; the strict antenna deck clean at both levels.
- Open:
  - The drop-in is narrower than in releases 3.1 to 4.1: the frozen check no longer holds TopMetal1, TopMetal2 and TopVia2 against release 3.0, since the TopMetal2 straps moved by up to 1 um (integration notes, Supply).
  - `batken_tpr` and `batken_tpr_133` are not signed off: the mutants check alone fails, 25 of 30 against 26, with the five survivors of release 4.0 (both rows in `signoff/pending`, a fault of the check for four survivors and a gap of the locked bench for one, which `make coef-order` catches). Every other check passes in each.
  - The `rtl` check leaves 275 of the block's 19,293 compare points and 129 of the derivative's 12,832 to random cycles (no difference in 64 runs of 20,000 cycles).
  - The interface bounds probe reaches only the `IDLE` bound. With the phase of `hclk` and `tck` swept over a whole core period, the back-to-back AHB transfer reaches 10 of its 12 `hclk` cycles at both grades (at 7.5 ns only with coincident clock edges), a transfer ended by a core reset 11 of 14, and the BIST stop 8 of 9 core cycles at every phase. The simulator's synchronizers never show the extra cycle of a metastable first flop. The table commit's sweep covers the coefficient table, not the channel tables.
  - Not done: a power recovery stage on the routed database (not needed for the goals); a measurement of each revision 3 lever alone.
  - Carried over: the derivative's taps not redrawn, the fill counted to ground, `OUT_WAIT`'s exact cycle not visible at the ports.
- The revision 2 metal-only patch (`flow/revision.mk`, `flow/eco.mk`, `flow/revision_fill.mk`, `eco/`, the `_r2` design files) stays in the tree outside the build and CI; `make revision` and `make gds-compare` run it at `f869b0c`.

## Use

- `make final fill NUM_CORES=8` builds the block from `rtl/` through the whole flow (`build/flow/`), and `make LEVEL=1l final fill NUM_CORES=8` the derivative from `rtl_1l/` and `rtl/` (`build/flow_1l/`). `make LEVEL=1l TARGET` runs any stage, check, fill step or hand-off for the derivative. `make clock-report` summarizes a clock tree, `make paths` times the paths listed in `runs/paths_7_5.txt`, `make mutant-proof` runs the tag queue's proof and `make coef-order` the coefficient reader's.
- `make signoff` runs, for the block, `make final fill` and `make layout-start` (release 3.0's DEF, the start of the frozen check, built by `make base`), the sign-off of each grade (the specification's first, one whole run at a time), the own checks (EM and trunk on the 133 MHz grade's currents) and the fill checks, then the same for the derivative. A release runs `make signoff SIGNOFF_FLAGS=--release`, then `make handoff`, `make check-antenna-strict` and `make power-figures` at each level. Records are renewed in runs of their own (`SIGNOFF_FLAGS=--record`).
- `make checks` runs the own checks on a level's signed-off layout, `make check-recommended` among them (the kit's recommended DRC rules on the filled GDS, about two minutes).
- `make base` builds release 3.0's layouts, and `make frozen-start` release 1.1's. `make macro-access` counts the peak window's macro accesses, and `make check-macro-mw` compares each configuration's `macro_mw` with the count at its own grade.
- `bash .ci/run` (which calls `make ci`) is the test command of CI.
- Required tools: the sign-off command `signoff`, the four tools listed with their versions and steps in `tools/README.rst`, and OpenROAD, KLayout, Yosys with SymbiYosys, z3, Verilator and patch.
- Documents: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the integration notes (`doc/integration.rst`), the verification note (`doc/verification.rst`), the review table (`doc/design_review.rst`) and the run records (`runs/`).
