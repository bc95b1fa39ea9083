#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

from power_summary import GROUPS, ReportError, parse_power

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
FARADS = {"af": 1e-18, "ff": 1e-15, "pf": 1e-12}
TOP_NETS = 15


class Failed(Exception):
    pass


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise Failed(f"cannot read {path}: {error.strerror}")


# SIGN-OFF ACTIVITY
# One Tcl assignment a pin or port, {transitions a second, duty}, then the
# loop that applies them. Anything else is refused.
def parse_activity(path):
    lines = read_lines(path)
    entry = re.compile(rf'^set "::so::activity\((.+)\)" \{{({NUMBER}) ({NUMBER})\}}$')
    activity = {}
    closing = None
    for number, line in enumerate(lines, 1):
        match = entry.match(line)
        if match and closing is None:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            density, duty = float(match.group(2)), float(match.group(3))
            if name in activity or density < 0 or not 0 <= duty <= 1:
                raise Failed(f"{path}:{number}: unparsed line: {line}")
            activity[name] = (density, duty)
        elif closing is None and line.startswith("foreach ") and "::so::activity(" in "\n".join(lines[number - 1:]):
            closing = number
        elif closing is None:
            raise Failed(f"{path}:{number}: unparsed line: {line}")
    # The closing loop must be one command, its braces closing on the last line
    if closing is not None:
        depth = 0
        for number in range(closing, len(lines) + 1):
            for character in lines[number - 1]:
                depth += {"{": 1, "}": -1}.get(character, 0)
                if depth < 0:
                    raise Failed(f"{path}:{number}: unparsed line: {lines[number - 1]}")
            if depth == 0 and number < len(lines):
                raise Failed(f"{path}:{number + 1}: unparsed line after the closing loop: {lines[number]}")
        if depth:
            raise Failed(f"{path}:{closing}: the closing loop is cut short")
    if not activity:
        raise Failed(f"{path}: no activity")
    return activity


def write_activity(args):
    activity = parse_activity(args.input)
    with open(args.output, "w") as table:
        table.write("name\tdensity_per_s\tduty\n")
        for name, (density, duty) in activity.items():
            table.write(f"{name}\t{density:.6g}\t{duty:.6g}\n")
    print(f"activity: {len(activity)} pins and ports from {args.input}")


def read_activity_table(path):
    lines = read_lines(path)
    if not lines or lines[0] != "name\tdensity_per_s\tduty":
        raise Failed(f"{path}: no header line")
    activity = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or not all(re.fullmatch(NUMBER, value) for value in fields[1:]):
            raise Failed(f"{path}:{number}: unparsed line: {line}")
        activity[fields[0]] = (float(fields[1]), float(fields[2]))
    return activity


# Half the last printed digit of a number
def half_step(text):
    mantissa, _, exponent = text.strip().lower().partition("e")
    digits = len(mantissa.partition(".")[2])
    return 0.5 * 10 ** (int(exponent or 0) - digits)


# ADDED CAPACITANCE
# A header names the columns: the net, its kind (clock or data), and the
# capacitance without fill, with fill and added, with the unit in each name
# (added_ff, difference (fF)). Returns {net: (kind, added farads)}.
def parse_capacitance(path):
    lines = [(number, line) for number, line in enumerate(read_lines(path), 1)
             if line.strip() and not line.startswith("#")]
    if not lines:
        raise Failed(f"{path}: empty")
    header = [name.strip().lower() for name in lines[0][1].split("\t")]

    def column(*starts):
        found = [index for index, name in enumerate(header) if name.startswith(starts)]
        return found[0] if len(found) == 1 else None

    def unit(index):
        match = re.search(r"(?:^|[_( \[])([afp]f)[)\]]?$", header[index])
        if not match:
            raise Failed(f"{path}:{lines[0][0]}: no unit in column '{header[index]}'")
        return FARADS[match.group(1)]

    net = header.index("net") if header.count("net") == 1 else None
    kind = column("kind", "type", "class", "net_type")
    added = column("added", "difference", "delta", "increase")
    without = column("without", "unfilled", "before")
    filled = column("with_", "with ", "with(", "filled", "after")
    if None in (net, kind, added):
        raise Failed(f"{path}:{lines[0][0]}: header does not name the net, its kind and the added capacitance")
    scale = unit(added)
    nets = {}
    for number, line in lines[1:]:
        fields = line.split("\t")
        try:
            if len(fields) != len(header) or fields[net] in nets:
                raise ValueError
            name = fields[net].replace("\\", "")
            kind_value = fields[kind].strip().lower()
            value = float(fields[added]) * scale
            if kind_value not in ("clock", "data"):
                raise ValueError
            if without is not None and filled is not None:
                before = float(fields[without]) * unit(without)
                after = float(fields[filled]) * unit(filled)
                rounding = sum(half_step(fields[index]) * unit(index) for index in (without, filled, added))
                if abs(after - before - value) > rounding + 1e-6 * abs(after):
                    raise Failed(f"{path}:{number}: added capacitance is not with less without: {line}")
        except ValueError:
            raise Failed(f"{path}:{number}: unparsed line: {line}")
        nets[name] = (kind_value, value)
    if not nets:
        raise Failed(f"{path}: no nets")
    return nets


def read_drivers(path):
    lines = read_lines(path)
    if not lines or lines[0] != "net\tdriver":
        raise Failed(f"{path}: no header line")
    drivers = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2:
            raise Failed(f"{path}:{number}: unparsed line: {line}")
        drivers[fields[0]] = fields[1].split()
    return drivers


def read_voltage(path):
    try:
        with open(path) as liberty:
            for line in liberty:
                match = re.match(rf"\s*nom_voltage\s*:\s*({NUMBER})\s*;", line)
                if match:
                    return float(match.group(1))
    except OSError as error:
        raise Failed(f"cannot read {path}: {error.strerror}")
    raise Failed(f"{path}: no nom_voltage")


def read_signoff(report_path, limits_path):
    try:
        report = json.loads(Path(report_path).read_text())
        power = float(report["figures"]["power_mw"])
        period = float(report["figures"]["period_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failed(f"{report_path}: no power_mw or period_ns figure ({error})")
    try:
        limits = tomllib.loads(Path(limits_path).read_text())
        goal = [float(entry["max"]) for entry in limits.get("goal", []) if entry.get("figure") == "power_mw"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failed(f"{limits_path}: no power goal ({error})")
    if len(goal) != 1:
        raise Failed(f"{limits_path}: {len(goal)} power_mw goals")
    return power, period, goal[0]


# Drivers that the SPEF leaves without parasitics
def read_unannotated(folder):
    path = Path(folder) / "annotation.rpt"
    names = set()
    counts = []
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        match = re.fullmatch(r"Found (\d+) (?:partially )?unannotated drivers\.", text)
        if match:
            counts.append(int(match.group(1)))
        elif re.fullmatch(r"\S+", text) and counts:
            names.add(text)
        elif text:
            raise Failed(f"{path}:{number}: unparsed line: {text}")
    if len(counts) != 2 or sum(counts) != len(names):
        raise Failed(f"{path}: no complete count of unannotated drivers")
    return names


# Every instance pin must take its activity from the sign-off's; only
# ports, whose nets their drivers set, may be left out
def check_activity(folder):
    path = Path(folder) / "activity.rpt"
    counts = {}
    left = []
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        match = re.fullmatch(r"(\w+)\s+(\d+)", text)
        if match and not left and "Unannotated pins:" not in counts:
            counts[match.group(1)] = int(match.group(2))
        elif text == "Unannotated pins:":
            counts[text] = 0
        elif "Unannotated pins:" in counts and re.fullmatch(r"\S+", text):
            left.append(text)
        elif text:
            raise Failed(f"{path}:{number}: unparsed line: {text}")
    if counts.get("unannotated", 0) != len(left) or not counts.get("input"):
        raise Failed(f"{path}: no count of pins set from the activity")
    inner = [name for name in left if "/" in name]
    if inner:
        raise Failed(f"{path}: {len(inner)} pins without the sign-off's activity, such as {inner[0]}")
    return counts["input"]


def power_table(folder):
    try:
        return parse_power(Path(folder) / "power.rpt")
    except ReportError as error:
        raise Failed(str(error))


# SUMMARY
def summarize(args):
    capacitance = parse_capacitance(args.capacitance)
    activity = read_activity_table(args.activity)
    drivers = read_drivers(args.drivers)
    volts = read_voltage(args.liberty)
    signoff, period, goal = read_signoff(args.report, args.limits)

    added = {"clock": [0, 0.0, 0.0], "data": [0, 0.0, 0.0]}
    costs = []
    for net, (kind, farads) in capacitance.items():
        if net not in drivers:
            raise Failed(f"{args.capacitance}: net {net} is not in the design")
        if len(drivers[net]) != 1:
            raise Failed(f"{args.drivers}: net {net} has {len(drivers[net])} drivers")
        driver = drivers[net][0]
        if driver not in activity:
            raise Failed(f"{args.activity}: no activity for {driver}, the driver of {net}")
        rate = activity[driver][0]
        watts = 0.5 * farads * volts ** 2 * rate
        added[kind][0] += 1
        added[kind][1] += farads
        added[kind][2] += watts
        costs.append((watts, net, kind, farads, rate))
    with_fill = signoff + 1e3 * (added["clock"][2] + added["data"][2])

    # Nets left out of the table
    bare = {name.replace("/", ".") for name in read_unannotated(args.unfilled)}
    left_out = sorted(net for net, found in drivers.items()
                      if net not in capacitance and not (len(found) == 1 and found[0] in bare))
    if left_out:
        raise Failed(f"{args.capacitance}: {len(left_out)} nets of the design are not in the table, "
                     f"such as {left_out[0]}")

    # The timer's own power on both SPEFs
    unfilled = power_table(args.unfilled)
    filled = power_table(args.filled)
    if check_activity(args.unfilled) != check_activity(args.filled):
        raise Failed(f"{args.filled}: activity set on other pins than in {args.unfilled}")
    extra = read_unannotated(args.filled) - read_unannotated(args.unfilled)
    if extra:
        raise Failed(f"{args.filled}: {len(extra)} drivers without parasitics beyond the unfilled SPEF's, "
                     f"such as {sorted(extra)[0]}")

    lines = [f"Peak power with the fill, {args.grade} (core clock {period:g} ns), at {volts:g} V", ""]
    lines.append(f"{'sign-off peak power (power_mw)':44s} {signoff:9.3f} mW")
    for kind in ("clock", "data"):
        count, farads, watts = added[kind]
        lines.append(f"{'fill on ' + kind + ' nets (' + str(count) + ' nets, ' + f'{farads * 1e12:.3f} pF)':44s} "
                     f"{watts * 1e3:+9.3f} mW")
    lines.append(f"{'peak power with the fill':44s} {with_fill:9.3f} mW  (goal at most {goal:g} mW)")
    lines += ["", "Added switching power is 0.5 x added capacitance (typical corner) x V^2 x the driver's "
              "transitions a second in the sign-off's peak-window activity.", ""]

    lines += ["Cross-check: the timer's power with the unfilled and the filled typical SPEF, same activity, in mW", ""]
    header = f"{'group':14s} {'unfilled':>10s} {'filled':>10s} {'change':>9s} {'switching':>10s} {'internal':>9s}"
    lines += [header, "-" * len(header)]
    for group in GROUPS:
        before, after = unfilled[group], filled[group]
        lines.append(f"{group:14s} {before[3]:10.4f} {after[3]:10.4f} {after[3] - before[3]:+9.4f} "
                     f"{after[1] - before[1]:+10.4f} {after[0] - before[0]:+9.4f}")
    clock_change = filled["Clock"][3] - unfilled["Clock"][3]
    data_change = filled["Total"][3] - unfilled["Total"][3] - clock_change
    lines += ["", f"clock nets (Clock group) {clock_change:+.3f} mW, data nets (the other groups) {data_change:+.3f} mW, "
              f"against {added['clock'][2] * 1e3:+.3f} and {added['data'][2] * 1e3:+.3f} mW above", ""]

    lines += [f"Nets whose fill costs the most ({TOP_NETS})", ""]
    header = f"{'kind':6s} {'added fF':>9s} {'MHz':>9s} {'uW':>8s}  net"
    lines += [header, "-" * len(header)]
    for watts, net, kind, farads, rate in sorted(costs, reverse=True)[:TOP_NETS]:
        lines.append(f"{kind:6s} {farads * 1e15:9.3f} {rate / 2e6:9.3f} {watts * 1e6:8.3f}  {net}")
    lines += ["", "MHz is half the transitions a second, the rate of a clock that toggles the net."]

    lines.append("")
    passed = with_fill <= goal
    verdict = "PASS" if passed else "FAIL"
    lines.append(f"{verdict} fill power: {args.grade} {with_fill:.3f} mW with the fill "
                 f"({signoff:.3f} mW signed off), goal at most {goal:g} mW")
    text = "\n".join(lines) + "\n"
    if args.output:
        Path(args.output).write_text(text)
    print(text, end="")
    return passed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    activity = commands.add_parser("activity", help="the sign-off's activity as a table for the timer")
    activity.add_argument("--input", required=True)
    activity.add_argument("--output", required=True)
    summary = commands.add_parser("summary", help="peak power of one grade with the fill")
    for name in ("grade", "capacitance", "activity", "drivers", "report", "limits", "liberty", "unfilled", "filled"):
        summary.add_argument(f"--{name}", required=True)
    summary.add_argument("--output")
    args = parser.parse_args()
    try:
        if args.command == "activity":
            write_activity(args)
            passed = True
        else:
            passed = summarize(args)
    except Failed as error:
        print(f"FAIL fill power: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
