#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import re
import sys
from collections import Counter, defaultdict

NAME = re.compile(r"^spare_([a-z0-9]+)_(\d+)_(\d+)(?:_(\d+))?$")
TIE = "tie"


class Failed(Exception):
    pass


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
                if not direction:
                    raise Failed(f"the LEF pin {name}/{pin} has no direction")
                pins[pin] = direction.group(1)
            masters[name] = {"class": kind.group(1) if kind else "CORE", "pins": pins}
    if not masters:
        raise Failed("no LEF macro was read")
    return masters


# DEF
def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END\s+%s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise Failed(f"the DEF has no {name} section")
    statements = [s.strip() for s in match.group(2).split(";") if s.strip()]
    if len(statements) != int(match.group(1)):
        raise Failed(f"the DEF declares {match.group(1)} {name} and lists {len(statements)}")
    return statements


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Failed("the DEF has no distance units")
    scale = float(units.group(1))

    rows = []
    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1"
                                        r"\s+STEP\s+(\d+)\s+\d+\s*;", text, re.M):
        rows.append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale))
    if not rows:
        raise Failed("the DEF has no rows")

    components = {}
    for statement in section(text, "COMPONENTS"):
        parts = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not parts:
            raise Failed(f"cannot read the component '{statement[:60]}'")
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", parts.group(3))
        components[unescape(parts.group(1))] = {
            "master": parts.group(2),
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
        }

    nets = {}
    for statement in section(text, "NETS"):
        head = re.match(r"-\s+(\S+)(.*?)(?=\s\+\s|$)", statement, re.S)
        if not head:
            raise Failed(f"cannot read the net '{statement[:60]}'")
        terminals = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))]
        nets[unescape(head.group(1))] = terminals
    return rows, components, nets


# FIELD
def check_field(args, masters, components, nets, used):
    mix = dict(entry.split(":") for entry in args.cells)
    tie_masters = {args.tie_low: "low", args.tie_high: "high"}
    for master in list(mix.values()) + list(tie_masters):
        if master not in masters:
            raise Failed(f"no LEF for {master}")

    pin_net = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            pin_net[terminal] = net

    def direction(inst, pin):
        return masters[components[inst]["master"]]["pins"].get(pin)

    faults = []
    spares = {}
    ties = {}
    clusters = defaultdict(set)
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        if not match:
            faults.append(f"{name}: the name does not parse")
            continue
        kind, column, row, index = match.groups()
        if kind == TIE:
            if index is None or component["master"] not in tie_masters:
                faults.append(f"{name}: a tie name on {component['master']} or without its index")
                continue
            ties[name] = component
            continue
        if index is not None or kind not in mix:
            faults.append(f"{name}: no spare type {kind}")
            continue
        if component["master"] != mix[kind]:
            faults.append(f"{name}: {component['master']} in place of {mix[kind]}")
        if component["at"] is None:
            faults.append(f"{name}: not placed")
        if kind in clusters[(int(column), int(row))]:
            faults.append(f"{name}: a second {kind} in its cluster")
        clusters[(int(column), int(row))].add(kind)
        spares[name] = {**component, "kind": kind}

    # A tie net carries one tie cell's output and spare inputs, nothing else
    tie_nets = {}
    for net, terminals in nets.items():
        drivers = [(inst, pin) for inst, pin in terminals
                   if inst in components and components[inst]["master"] in tie_masters
                   and direction(inst, pin) == "OUTPUT"]
        if len(drivers) != 1:
            continue
        inst, _ = drivers[0]
        others = [f"{i}/{p}" if i != "PIN" else p for i, p in terminals if (i, p) != drivers[0] and i not in spares]
        tie_nets[net] = (tie_masters[components[inst]["master"]], others)

    # A spare that a change took drives a net and has an input off the ties
    for name in sorted(used):
        if name not in spares:
            faults.append(f"{name}: listed as taken, but no such spare")
            continue
        pins = masters[spares[name]["master"]]["pins"]
        driving = [pin for pin, pin_direction in pins.items()
                   if pin_direction == "OUTPUT" and pin_net.get((name, pin)) is not None]
        inputs = [pin for pin, pin_direction in pins.items() if pin_direction != "OUTPUT"
                  and pin_net.get((name, pin)) is not None and pin_net[(name, pin)] not in tie_nets]
        if not driving or not inputs:
            faults.append(f"{name}: listed as taken, but its output or every input is still unused")

    for name, spare in sorted(spares.items()):
        if name in used:
            continue
        for pin, pin_direction in masters[spare["master"]]["pins"].items():
            net = pin_net.get((name, pin))
            if pin_direction == "OUTPUT":
                if net is not None:
                    faults.append(f"{name}/{pin}: output drives {net}")
                continue
            if net is None:
                faults.append(f"{name}/{pin}: input on no net")
                continue
            if net not in tie_nets:
                faults.append(f"{name}/{pin}: input on {net}, which no tie cell alone drives")
                continue
            level, others = tie_nets[net]
            wanted = "high" if pin in args.high_pins else "low"
            if level != wanted:
                faults.append(f"{name}/{pin}: tied {level}, {wanted} wanted")
            if others:
                faults.append(f"{name}/{pin}: its tie net {net} also reaches {others[0]}")

    for name in sorted(ties):
        outputs = [pin for pin, pin_direction in masters[ties[name]["master"]]["pins"].items() if pin_direction == "OUTPUT"]
        loads = [inst for pin in outputs for inst, _ in nets.get(pin_net.get((name, pin)), []) if inst != name]
        cluster = NAME.match(name).groups()[1:3]
        emptied = not loads and any(NAME.match(spare).groups()[1:3] == cluster for spare in used)
        if (not loads and not emptied) or any(inst not in spares for inst in loads):
            faults.append(f"{name}: a tie cell that ties {'no spare' if not loads else 'other cells'}")

    for key, kinds in sorted(clusters.items()):
        missing = [kind for kind in mix if kind not in kinds]
        if missing:
            faults.append(f"cluster {key[0]}_{key[1]}: lacks {' '.join(missing)}")
    return mix, spares, ties, clusters, faults


# REGIONS
# A spare belongs to the unit of the nearest register that carries a unit's name
def regions_of(args, masters, components, spares):
    registers = []
    for name, component in components.items():
        if "." not in name or name.startswith("spare_") or component["at"] is None:
            continue
        if masters.get(component["master"], {}).get("class") == "BLOCK":
            continue
        unit = next((pattern for pattern in args.units if fnmatch.fnmatchcase(name, pattern)), "other")
        registers.append((component["at"], unit))
    if not registers:
        raise Failed("no register carries a unit's name")
    regions = {}
    for name, spare in spares.items():
        x, y = spare["at"]
        regions[name] = min(registers, key=lambda entry: abs(entry[0][0] - x) + abs(entry[0][1] - y))[1]
    return regions


# SPREAD
# The farthest that any point of the rows lies from the nearest spare of
# each type, by Manhattan distance, sampled on a square grid
def reach(rows, spares, mix, step):
    by_y = defaultdict(list)
    for x0, y0, x1 in rows:
        by_y[y0].append((x0, x1))
    starts = sorted(by_y)
    height = min((b - a for a, b in zip(starts, starts[1:]) if b > a), default=step)
    points = []
    low_x = min(r[0] for r in rows)
    high_x = max(r[2] for r in rows)
    y = starts[0] + height / 2
    while y < starts[-1] + height:
        row_y = starts[bisect.bisect_right(starts, y) - 1]
        if y < row_y + height:
            x = low_x + step / 2
            while x < high_x:
                if any(x0 <= x < x1 for x0, x1 in by_y[row_y]):
                    points.append((x, y))
                x += step
        y += step
    worst = {}
    for kind in mix:
        places = [spare["at"] for spare in spares.values() if spare["kind"] == kind and spare["at"]]
        if not places:
            worst[kind] = (float("inf"), None)
            continue
        worst[kind] = max(((min(abs(x - px) + abs(y - py) for px, py in places), (x, y)) for x, y in points),
                          default=(0.0, None))
    return worst, len(points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="TYPE:CELL of the field")
    parser.add_argument("--tie-low", required=True)
    parser.add_argument("--tie-high", required=True)
    parser.add_argument("--high-pins", nargs="*", default=[])
    parser.add_argument("--units", nargs="+", required=True, help="patterns of the busy units' registers")
    parser.add_argument("--reach", type=float, required=True, help="um from any row to each type")
    parser.add_argument("--step", type=float, default=10.0, help="um between sample points")
    parser.add_argument("--used", help="file with the spares that a change took, one a line")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        rows, components, nets = read_def(args.def_path)
        unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
        if unknown:
            raise Failed(f"no LEF for {' '.join(unknown[:5])}")
        used = set()
        if args.used:
            used = {line.strip() for line in open(args.used) if line.strip() and not line.startswith("#")}
            if not used:
                raise Failed(f"{args.used} lists no spare")
        mix, spares, ties, clusters, faults = check_field(args, masters, components, nets, used)
        if not spares:
            raise Failed("the DEF holds no spare cell")
        regions = regions_of(args, masters, components, spares)
        # The reach is judged on the field as placed; what a change left is
        # printed beside it
        worst, samples = reach(rows, spares, mix, args.step)
        free = {name: spare for name, spare in spares.items() if name not in used}
        left = reach(rows, free, mix, args.step)[0] if used else None
    except (Failed, OSError, ValueError) as error:
        print(f"FAIL spares: could not run: {error}")
        sys.exit(1)

    # TABLE
    table = Counter((regions[name], spare["kind"]) for name, spare in spares.items())
    labels = [pattern.rstrip("*").rstrip(".") for pattern in args.units] + ["other"]
    keys = list(args.units) + ["other"]
    width = max(len(label) for label in labels + ["region"])
    print(f"{'region':<{width}}" + "".join(f"{kind:>7}" for kind in mix) + f"{'total':>7}")
    for key, label in zip(keys, labels):
        counts = [table[(key, kind)] for kind in mix]
        print(f"{label:<{width}}" + "".join(f"{count:>7}" for count in counts) + f"{sum(counts):>7}")
    totals = [sum(table[(key, kind)] for key in keys) for kind in mix]
    print(f"{'total':<{width}}" + "".join(f"{count:>7}" for count in totals) + f"{sum(totals):>7}")
    print(f"{'reach (um)':<{width}}" + "".join(f"{worst[kind][0]:>7.0f}" for kind in mix))
    if left:
        print(f"{'reach left':<{width}}" + "".join(f"{left[kind][0]:>7.0f}" for kind in mix))
    tie_counts = Counter(tie["master"] for tie in ties.values())
    print(f"tie cells {len(ties)} ({', '.join(f'{m} {n}' for m, n in sorted(tie_counts.items()))}), "
          f"{len(clusters)} clusters, reach sampled at {samples} points every {args.step:g} um")

    for kind in mix:
        distance, point = worst[kind]
        if distance > args.reach:
            where = f" at ({point[0]:.0f}, {point[1]:.0f})" if point else ""
            faults.append(f"{kind}: {distance:.0f} um from the nearest{where}, over {args.reach:g} um")
    if used:
        print(f"taken by the change: {len(used)} spares, {len(free)} left")
        for name in sorted(used):
            print(f"  {name}")
    if faults:
        print(f"FAIL spares: {len(faults)} faults in {len(spares)} spare cells")
        for fault in faults[:40]:
            print(f"  {fault}")
        sys.exit(1)
    taken = f", {len(used)} taken as listed" if used else ""
    print(f"PASS spares: {len(spares)} cells of {len(mix)} types in {len(clusters)} clusters{taken}, every other "
          f"input tied and output open, each type within {max(w[0] for w in worst.values()):.0f} um of every row "
          f"(limit {args.reach:g})")


if __name__ == "__main__":
    main()
