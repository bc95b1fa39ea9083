#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_PORTS = ("core_clk", "hclk", "tck")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
CLOCK_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


# Clock gate in front of each register clock pin, None where there is none
def clock_gates(netlist):
    cells = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(Path(netlist).read_text()):
        cell, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))

    # Walk each clock tree from its port through buffers, inverters and gates
    gate_of = {}
    pending = [(port, None) for port in CLOCK_PORTS]
    seen = set()
    while pending:
        net, gate = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if CLOCK_GATE.match(cell) and pin == "CLK":
                pending.append((pins["GCLK"], name))
            elif CLOCK_CELL.match(cell) and pin == "A":
                pending.append((pins.get("X") or pins.get("Y"), gate))
            elif pin == "CLK":
                gate_of[name] = gate
    return gate_of


def register_class(name):
    if ".store[" in name:
        return "storage of FIFOs and queues"
    if "$_DFFE_" in name:
        return "other enable registers"
    return "registers without enable"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power by instance, tab-separated")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--units", type=int, default=12)
    args = parser.parse_args()

    gate_of = clock_gates(args.netlist)
    if not gate_of:
        sys.exit(f"FAIL register power: no register clock pin found from {', '.join(CLOCK_PORTS)}")
    with open(args.instances) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or not {"instance", "cell", "total_w"} <= set(rows[0]):
        sys.exit(f"FAIL register power: {args.instances} has no instance, cell and total_w columns")
    power = {row["instance"]: float(row["total_w"]) * 1e3 for row in rows}
    missing = [name for name in gate_of if name not in power]
    if missing:
        sys.exit(f"FAIL register power: {len(missing)} registers of the netlist not in {args.instances}, "
                 f"such as {missing[0]}")

    # BY CLASS AND CLOCK GATE
    classes = defaultdict(lambda: [0, 0.0])
    units = defaultdict(lambda: [0, 0.0])
    for name, gate in gate_of.items():
        key = (register_class(name), gate or "none")
        classes[key][0] += 1
        classes[key][1] += power[name]
        if register_class(name) != "registers without enable":
            unit = re.sub(r"\[\d+\]", "", name.split("$")[0])
            units[(unit, gate or "none")][0] += 1
            units[(unit, gate or "none")][1] += power[name]

    lines = [f"{'class':30s} {'clock gate':42s} {'registers':>9s} {'mW':>8s}"]
    for (kind, gate), (count, total) in sorted(classes.items(), key=lambda item: -item[1][1]):
        lines.append(f"{kind:30s} {gate:42s} {count:9d} {total:8.3f}")
    lines.append(f"{'all registers':30s} {'':42s} {len(gate_of):9d} {sum(power[n] for n in gate_of):8.3f}")
    lines += ["", f"{'enable registers by name':56s} {'clock gate':42s} {'registers':>9s} {'mW':>8s}"]
    for (unit, gate), (count, total) in sorted(units.items(), key=lambda item: -item[1][1])[:args.units]:
        lines.append(f"{unit:56s} {gate:42s} {count:9d} {total:8.3f}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(Path(args.output).read_text(), end="")


if __name__ == "__main__":
    main()
