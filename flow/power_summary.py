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


def summarize(args):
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
        rows.append((workload, start, end, share, table))

    lines = ["Power by group at the typical corner (1.2 V, 25 C) in mW, over each window", ""]
    lines += [f"database    {args.database}", f"netlist     {args.netlist}", f"parasitics  {args.spef}", ""]
    header = f"{'workload':10s} {'window (ns)':>26s} {'length (ns)':>12s}"
    header += "".join(f" {name:>13s}" for name, _ in COLUMNS) + f" {'pins from dump':>15s}"
    lines += [header, "-" * len(header)]
    for workload, start, end, share, table in rows:
        line = f"{workload:10s} {start:12.1f} to {end:10.1f} {end - start:12.1f}"
        line += "".join(f" {table[group][3]:13.3f}" for _, group in COLUMNS) + f" {share:14.2f}%"
        lines.append(line)
    lines += ["", "registers = Sequential, clock network = Clock (with the clock gates), "
              "logic = Combinational, macros = Macro; the total includes Pad"]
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
