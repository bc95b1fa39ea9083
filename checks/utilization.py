#!/usr/bin/env python3
import argparse
import re
import sys


class Failed(Exception):
    pass


# LEF
def read_masters(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z]+)(\s+[A-Z]+)?\s*;", body, re.M)
            if not size or not kind:
                raise Failed(f"the LEF macro {name} in {path} has no size or class")
            masters[name] = {
                "area": float(size.group(1)) * float(size.group(2)),
                "class": kind.group(1),
                "subclass": (kind.group(2) or "").strip(),
            }
    if not masters:
        raise Failed("no LEF macro was read")
    return masters


# DEF
def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Failed("the DEF has no distance units")
    scale = float(units.group(1))

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"\s+STEP\s+(\d+)\s+(\d+)\s*;", text, re.M)
    if not rows:
        raise Failed("the DEF has no rows")
    site = site_size(text, scale)
    boxes = []
    for x, y, _, count_x, count_y, step_x, step_y in rows:
        x0, y0 = int(x) / scale, int(y) / scale
        width = max(int(count_x) - 1, 0) * int(step_x) / scale
        height = max(int(count_y) - 1, 0) * int(step_y) / scale
        boxes.append((x0, y0, x0 + width + site["width"], y0 + height + site["height"]))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise Failed("the DEF has no COMPONENTS section")
    statements = [s.strip() for s in match.group(2).split(";") if s.strip()]
    if len(statements) != int(match.group(1)):
        raise Failed(f"the DEF declares {match.group(1)} components and lists {len(statements)}")
    components = []
    for statement in statements:
        parts = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not parts:
            raise Failed(f"cannot read the component '{statement[:60]}'")
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\b", parts.group(3))
        components.append((parts.group(1).replace("\\", ""), parts.group(2), bool(placed)))
    return core, components


def site_size(text, scale):
    # The DEF gives row origins only; the row pitch gives the site height.
    ys = sorted({int(y) for y in re.findall(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)", text, re.M)})
    steps = [b - a for a, b in zip(ys, ys[1:]) if b > a]
    xs = re.findall(r"^ROW\s+\S+\s+\S+.*?STEP\s+(\d+)\s+\d+\s*;", text, re.M)
    if not steps or not xs:
        raise Failed("cannot find the site size from the rows")
    return {"height": min(steps) / scale, "width": int(xs[0]) / scale}


# UTILIZATION
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, required=True, help="percent")
    parser.add_argument("--tolerance", type=float, required=True, help="percentage points")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare field and its ties")
    args = parser.parse_args()

    try:
        masters = read_masters(args.lef)
        core, components = read_def(args.def_path)
        unknown = sorted({master for _, master, _ in components if master not in masters})
        if unknown:
            raise Failed(f"no LEF for {' '.join(unknown[:5])}")
        unplaced = [name for name, _, placed in components if not placed]
        if unplaced:
            raise Failed(f"{len(unplaced)} components are not placed, the first {unplaced[0]}")

        cell_area = macro_area = spare_area = 0.0
        cells = macros = fill = spares = ties = 0
        for name, master, _ in components:
            entry = masters[master]
            if entry["class"] == "CORE" and name.startswith(args.spare_prefix):
                spare_area += entry["area"]
                spares += 1
                ties += name.startswith(args.spare_prefix + "tie_")
            if entry["class"] == "BLOCK":
                macro_area += entry["area"]
                macros += 1
            elif entry["class"] == "CORE" and entry["subclass"] == "SPACER":
                fill += 1
            elif entry["class"] == "CORE":
                cell_area += entry["area"]
                cells += 1
            else:
                raise Failed(f"the master {master} is of class {entry['class']} {entry['subclass']}")
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        if core_area <= 0:
            raise Failed("the core area is empty")
    except (Failed, OSError, ValueError) as error:
        print(f"FAIL utilization: could not run: {error}")
        sys.exit(1)

    utilization = 100 * (cell_area + macro_area) / core_area
    passed = abs(utilization - args.target) <= args.tolerance
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {core_area:.0f} um2")
    print(f"standard cells {cells}, {cell_area:.0f} um2 (fill and decap left out: {fill})")
    print(f"spare field {spares} cells ({spares - ties} spares, {ties} tie cells), {spare_area:.0f} um2 "
          f"({100 * spare_area / core_area:.2f}% of the core); without it {cells - spares} cells, "
          f"{100 * (cell_area - spare_area + macro_area) / core_area:.2f}%")
    print(f"macros {macros}, {macro_area:.0f} um2")
    print(f"{'PASS' if passed else 'FAIL'} utilization {utilization:.2f}% of the core, "
          f"target {args.target:g}% +/- {args.tolerance:g}, {cells} cells, {spares} of them in the spare field")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
