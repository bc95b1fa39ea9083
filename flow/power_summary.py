#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"

# Summary columns and the report group behind each
COLUMNS = (("total", "Total"), ("macros", "Macro"), ("registers", "Sequential"),
           ("clock network", "Clock"), ("logic", "Combinational"))


class ReportError(Exception):
    pass


# Group table in mW: {group: (internal, switching, leakage, total)}
def parse_power(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    row = re.compile(rf"^({'|'.join(GROUPS)})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%$")
    known = (re.compile(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total$"),
             re.compile(r"^Power\s+Power\s+Power\s+Power \(Watts\)$"),
             re.compile(r"^-+$"),
             re.compile(rf"^{NUMBER}%\s+{NUMBER}%\s+{NUMBER}%$"))
    table = {}
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        match = row.match(text)
        if match:
            group = match.group(1)
            if group in table:
                raise ReportError(f"{path}:{number}: second {group} row")
            table[group] = tuple(float(value) * 1e3 for value in match.groups()[1:])
        elif not any(pattern.match(text) for pattern in known):
            raise ReportError(f"{path}:{number}: unparsed line: {text}")
    missing = [group for group in GROUPS if group not in table]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)} row")

    # Four digits a value, so sums agree to a few parts in ten thousand
    for group, (internal, switching, leakage, total) in table.items():
        if abs(internal + switching + leakage - total) > 1e-3 * total + 1e-6:
            raise ReportError(f"{path}: {group} parts add up to {internal + switching + leakage:.4f}, "
                              f"not {total:.4f} mW")
    groups = sum(table[group][3] for group in GROUPS[:-1])
    if abs(groups - table["Total"][3]) > 1e-3 * table["Total"][3] + 1e-6:
        raise ReportError(f"{path}: groups add up to {groups:.4f}, not {table['Total'][3]:.4f} mW")
    return table


# Pin counts by source of activity
def parse_annotation(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    counts = {}
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        match = re.match(r"^(\S+)\s+(\d+)$", text)
        if not match:
            raise ReportError(f"{path}:{number}: unparsed line: {text}")
        counts[match.group(1)] = int(match.group(2))
    if "vcd" not in counts or sum(counts.values()) == 0:
        raise ReportError(f"{path}: no pins annotated from the dump")
    return counts


def parse_window(path):
    try:
        pairs = dict(line.split(None, 1) for line in Path(path).read_text().splitlines() if line.strip())
        return float(pairs["start_ns"]), float(pairs["end_ns"])
    except (OSError, KeyError, ValueError) as error:
        raise ReportError(f"{path}: no window ({error})")


# Counted macro accesses of one workload: its window and, for each macro
# instance, the power in mW that independent pins leave out
def parse_access(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    failed = re.findall(r"^FAIL .*$", text, re.M)
    if failed:
        raise ReportError(f"{path}: {failed[0]}")
    if not re.search(r"^PASS macro access: ", text, re.M):
        raise ReportError(f"{path}: no PASS line of the count")
    window = re.findall(rf"^window ({NUMBER}) to ({NUMBER}) ns, \d+ edges at ({NUMBER}) ns,", text, re.M)
    if len(window) != 1:
        raise ReportError(f"{path}: no single window line")
    instances = re.findall(rf"^FIGURE macro_left_out_mw (\S+) (\S+) ({NUMBER})$", text, re.M)
    if not instances:
        raise ReportError(f"{path}: no FIGURE macro_left_out_mw line")
    pricing = dict(re.findall(rf"^FIGURE macro_power_mw (joint|weighted) ({NUMBER}) ", text, re.M))
    if set(pricing) != {"joint", "weighted"}:
        raise ReportError(f"{path}: no FIGURE macro_power_mw lines of both pricings")
    start, end, period = (float(value) for value in window[0])
    return {"start": start, "end": end, "period": period,
            "instances": [(name, macro, float(value)) for name, macro, value in instances],
            "joint": float(pricing["joint"]), "independent": float(pricing["weighted"])}


def summarize(args):
    if bool(args.spef) == args.placement:
        raise ReportError("give either the SPEF or --placement")
    rows = []
    for workload in args.workloads:
        folder = Path(args.folder)
        table = parse_power(folder / f"{workload}.txt")
        counts = parse_annotation(folder / f"{workload}.annotation")
        start, end = parse_window(folder / f"{workload}.window")
        share = 100.0 * counts["vcd"] / sum(counts.values())
        if share < args.min_annotated:
            raise ReportError(f"{workload}: {share:.2f}% of pins take their activity from the dump, "
                              f"below {args.min_annotated}%")

        # The count must be of the window that the report averages over
        access = parse_access(folder / f"{workload}.access")
        if abs(access["start"] - start) > 1e-3 or abs(access["end"] - end) > 1e-3:
            raise ReportError(f"{workload}: the accesses are counted from {access['start']:.3f} to "
                              f"{access['end']:.3f} ns, the report's window is {start:.3f} to {end:.3f} ns")
        added = sum(value for _, _, value in access["instances"])
        rows.append((workload, start, end, share, table, access, added))

    lines = ["Power by group at the typical corner (1.2 V, 25 C) in mW, over each window", ""]
    parasitics = args.spef if args.spef else "estimated from placement (no SPEF)"
    stage = {"place": "placement, ideal clocks", "cts": "clock tree, propagated clocks",
             "route": "routed, propagated clocks"}[args.stage]
    lines += [f"database    {args.database}", f"stage       {stage}", f"netlist     {args.netlist}",
              f"parasitics  {parasitics}",
              f"accesses    counted at the macro pins in the RTL simulation of {args.design_file}", ""]
    header = f"{'workload':10s} {'window (ns)':>26s} {'length (ns)':>12s}"
    header += "".join(f" {name:>13s}" for name, _ in COLUMNS[:2]) + f" {'added':>13s}"
    header += "".join(f" {name:>13s}" for name, _ in COLUMNS[2:]) + f" {'pins from dump':>15s}"
    lines += [header, "-" * len(header)]
    for workload, start, end, share, table, access, added in rows:
        line = f"{workload:10s} {start:12.1f} to {end:10.1f} {end - start:12.1f}"
        line += f" {table['Total'][3] + added:13.3f} {table['Macro'][3] + added:13.3f} {added:13.3f}"
        line += "".join(f" {table[group][3]:13.3f}" for _, group in COLUMNS[2:]) + f" {share:14.2f}%"
        lines.append(line)
    lines += ["",
              "The router's report weighs each macro state by the product of its pins' duties. For every macro",
              "instance, added is the power that this pricing leaves out of the workload's counted accesses",
              "(the joint states at the pins less the same counts with independent pins), as the sign-off adds",
              "it in the peak window with [power] macro_mw. Total and macros include added; the report's own",
              "figures are those less added. registers = Sequential, clock network = Clock (with the clock",
              "gates), logic = Combinational, macros = Macro; the total includes Pad."]
    if not args.spef:
        lines += ["The wires are estimated from placement, so these figures serve to compare one stage with",
                  "itself, not with routed or sign-off figures."]
    if args.stage == "place":
        lines += ["With no clock tree, the clock pins see an ideal edge and the tree's power is missing."]

    # Macro power by pricing, and added power a macro instance
    macros = sorted({macro for *_, access, _ in rows for _, macro, _ in access["instances"]})
    lines += ["", "Macros in mW: the report, the counts priced with independent pins and by joint states, and the",
              "mean added power an instance of each macro", ""]
    header = f"{'workload':10s} {'report':>9s} {'indep':>9s} {'joint':>9s}" + "".join(f" {macro:>32s}" for macro in macros)
    lines += [header, "-" * len(header)]
    for workload, _, _, _, table, access, _ in rows:
        line = f"{workload:10s} {table['Macro'][3]:9.3f} {access['independent']:9.2f} {access['joint']:9.2f}"
        for macro in macros:
            shares = [value for _, name, value in access["instances"] if name == macro]
            line += f" {sum(shares) / len(shares):32.4f}" if shares else f" {'-':>32s}"
        lines.append(line)
    Path(args.output).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", nargs="+", help="parse these power reports only")
    parser.add_argument("--folder")
    parser.add_argument("--workloads", nargs="+")
    parser.add_argument("--min-annotated", type=float, default=99.0)
    parser.add_argument("--database")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--placement", action="store_true", help="parasitics estimated from placement")
    parser.add_argument("--design-file")
    parser.add_argument("--stage", choices=("place", "cts", "route"), default="route")
    parser.add_argument("--output")
    args = parser.parse_args()
    try:
        if args.check:
            for path in args.check:
                table = parse_power(path)
                print(f"PASS power report {path}: total {table['Total'][3]:.3f} mW")
        else:
            summarize(args)
            print(Path(args.output).read_text(), end="")
    except ReportError as error:
        print(f"FAIL power report: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
