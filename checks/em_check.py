#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

# Coordinates are compared in DEF units; a node may sit this far outside its shape
SNAP = 2

COLUMNS = {
    "layer0": ("node0 layer",), "x0": ("node0 x location", "node0 x"), "y0": ("node0 y location", "node0 y"),
    "layer1": ("node1 layer",), "x1": ("node1 x location", "node1 x"), "y1": ("node1 y location", "node1 y"),
    "current": ("current", "current (a)"),
}


class Failed(Exception):
    pass


# TECHNOLOGY LEF
def read_layers(path):
    text = open(path).read()
    layers = []
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body, re.M)
        if limit and not re.fullmatch(r"\s*[\d.]+\s*", limit.group(1)):
            raise Failed(f"the DC limit of {name} is a table, which this check does not read")
        layers.append({"name": name, "type": kind.group(1),
                       "limit_ma": float(limit.group(1)) if limit else None})
    if not layers:
        raise Failed(f"no routing or cut layer in {path}")
    return layers


def cut_between(layers, lower, upper):
    names = [layer["name"] for layer in layers]
    if lower not in names or upper not in names:
        raise Failed(f"unknown layer {lower} or {upper}")
    low, high = sorted((names.index(lower), names.index(upper)))
    cuts = [layers[i] for i in range(low + 1, high) if layers[i]["type"] == "CUT"]
    if high - low != 2 or len(cuts) != 1:
        raise Failed(f"{lower} and {upper} are not neighbouring metals")
    return cuts[0]


# MACRO SUPPLY PINS
def read_macro_supplies(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            shapes = []
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                if not re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                layer = None
                for line in pin_body.splitlines():
                    found = re.match(r"\s*LAYER\s+(\S+)", line)
                    if found:
                        layer = found.group(1)
                    rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
                    if rect:
                        shapes.append((pin, layer, tuple(float(v) for v in rect.groups())))
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "shapes": shapes}
    return macros


def place_rect(rect, origin, orient, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient == "N":
        points = [(x0, y0), (x1, y1)]
    elif orient == "FS":
        points = [(x0, height - y0), (x1, height - y1)]
    elif orient == "S":
        points = [(width - x0, height - y0), (width - x1, height - y1)]
    elif orient == "FN":
        points = [(width - x0, y0), (width - x1, y1)]
    else:
        raise Failed(f"the macro orientation {orient} is not handled")
    (a, b), (c, d) = points
    return (origin[0] + min(a, c), origin[1] + min(b, d), origin[0] + max(a, c), origin[1] + max(b, d))


# DEF
def read_def(path, macros, nets):
    text = open(path).read()
    scale = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))

    vias = {}
    block = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS", text, re.S | re.M)
    for statement in (block.group(1).split(";") if block else []):
        if not statement.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", statement).group(1)
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        cut = re.search(r"\+\s+CUTSIZE\s+(\d+)\s+(\d+)", statement)
        spacing = re.search(r"\+\s+CUTSPACING\s+(\d+)\s+(\d+)", statement)
        rowcol = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", statement)
        if not (layers and cut and spacing):
            raise Failed(f"the via {name} is not a generated array, which this check does not read")
        rows, cols = (int(v) for v in rowcol.groups()) if rowcol else (1, 1)
        if re.search(r"\+\s+(ORIGIN|OFFSET|PATTERN)", statement):
            raise Failed(f"the via {name} has an origin, offset or pattern, which this check does not read")
        width = cols * int(cut.group(1)) + (cols - 1) * int(spacing.group(1))
        height = rows * int(cut.group(2)) + (rows - 1) * int(spacing.group(2))
        # The metal pads of the array carry current between its cuts
        enclosure = re.search(r"\+\s+ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        if not enclosure:
            raise Failed(f"the via {name} has no enclosure, which this check needs for its pads")
        bottom_x, bottom_y, top_x, top_y = (int(v) for v in enclosure.groups())
        vias[name] = {"bottom": layers.group(1), "top": layers.group(3), "cuts": rows * cols,
                      "half": (width / 2, height / 2),
                      "pads": ((layers.group(1), width / 2 + bottom_x, height / 2 + bottom_y),
                               (layers.group(3), width / 2 + top_x, height / 2 + top_y))}

    shapes = {net: defaultdict(list) for net in nets}
    placed_vias = {net: [] for net in nets}
    block = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    if not block:
        raise Failed("the DEF has no SPECIALNETS section")
    for statement in block.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1) not in nets:
            continue
        net = head.group(1)
        for element in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", statement)[1:]:
            parts = re.match(r"(\S+)\s+(\d+)(.*)", element, re.S)
            if not parts:
                raise Failed(f"cannot read the wiring '{element[:60]}' of {net}")
            layer, width, rest = parts.group(1), int(parts.group(2)), parts.group(3)
            rest = re.sub(r"\+\s+(SHAPE|MASK|STYLE)\s+\S+", " ", rest)
            last = None
            for point, via in re.findall(r"\(\s*([-\d*]+\s+[-\d*]+)(?:\s+[-\d]+)?\s*\)|([A-Za-z_][\w.\[\]$]*)", rest):
                if point:
                    x, y = point.split()
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if last is not None and width > 0:
                        half = width / 2
                        shapes[net][layer].append((min(last[0], x) - half, min(last[1], y) - half,
                                                   max(last[0], x) + half, max(last[1], y) + half))
                    last = (x, y)
                elif via:
                    if via not in vias:
                        raise Failed(f"the via {via} of {net} is not in the VIAS section")
                    if last is None:
                        raise Failed(f"the via {via} of {net} has no location")
                    placed_vias[net].append((last, vias[via]))
                    for pad_layer, half_x, half_y in vias[via]["pads"]:
                        shapes[net][pad_layer].append((last[0] - half_x, last[1] - half_y,
                                                       last[0] + half_x, last[1] + half_y))
            if last is None:
                raise Failed(f"the wiring '{element[:60]}' of {net} has no point")

    # Macro supply pins
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M).group(1)
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components):
        if master not in macros:
            continue
        entry = macros[master]
        origin = (int(x) / scale, int(y) / scale)
        for pin, layer, rect in entry["shapes"]:
            net = "VSS" if pin.upper().startswith("VSS") else "VDD"
            if net in shapes:
                box = place_rect(rect, origin, orient, entry["size"])
                shapes[net][layer].append(tuple(v * scale for v in box))

    taps = {net: [] for net in nets}
    block = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    for statement in block.group(1).split(";"):
        head = re.match(r"\s*-\s+\S+\s+\+\s+NET\s+(\S+)", statement)
        if not head or head.group(1) not in nets:
            continue
        for port in re.split(r"\+\s+PORT", statement):
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if layer and place:
                if place.group(3) != "N":
                    raise Failed(f"a supply pin of {head.group(1)} has orientation {place.group(3)}")
                cx, cy = int(place.group(1)), int(place.group(2))
                x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
                taps[head.group(1)].append((layer.group(1), (cx + x0, cy + y0, cx + x1, cy + y1)))
    return scale, shapes, placed_vias, taps


def inside(point, box, margin=SNAP):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


class Grid:
    """Boxes in square buckets, for the lookup of each node."""

    def __init__(self, boxes, size=20000):
        self.size = size
        self.buckets = defaultdict(list)
        for box in boxes:
            for column in range(int(box[0] // size), int(box[2] // size) + 1):
                for row in range(int(box[1] // size), int(box[3] // size) + 1):
                    self.buckets[(column, row)].append(box)

    def near(self, point):
        return self.buckets.get((int(point[0] // self.size), int(point[1] // self.size)), [])

    def find(self, *points):
        return [box for box in self.near(points[0]) if all(inside(point, box) for point in points)]


def cross_section(box, point0, point1):
    if point0[1] == point1[1] and point0[0] != point1[0]:
        return box[3] - box[1]
    if point0[0] == point1[0] and point0[1] != point1[1]:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


# CURRENTS
def read_currents(path, scale):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [column.strip().lower() for column in next(reader, [])]
        index = {}
        for key, names in COLUMNS.items():
            matches = [i for i, column in enumerate(header) if column in names]
            if len(matches) != 1:
                raise Failed(f"{path} has no single column for {key} (header: {','.join(header)})")
            index[key] = matches[0]
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                rows.append((row[index["layer0"]], (round(float(row[index["x0"]]) * scale),
                                                    round(float(row[index["y0"]]) * scale)),
                             row[index["layer1"]], (round(float(row[index["x1"]]) * scale),
                                                    round(float(row[index["y1"]]) * scale)),
                             abs(float(row[index["current"]]))))
            except (IndexError, ValueError):
                raise Failed(f"{path} line {number} cannot be read: {','.join(row)[:80]}")
    if not rows:
        raise Failed(f"{path} has no segment")
    return rows


def check_net(net, path, layers, scale, shapes, placed_vias, taps, factor, derate):
    limits = {layer["name"]: layer["limit_ma"] for layer in layers}
    grids = {layer: Grid([box for box in boxes]) for layer, boxes in shapes.items()}
    via_grids = defaultdict(list)
    for location, via in placed_vias:
        half_x, half_y = via["half"]
        via_grids[(via["bottom"], via["top"])].append(
            (location[0] - half_x, location[1] - half_y, location[0] + half_x, location[1] + half_y, location, via))
    via_grids = {pair: Grid(boxes) for pair, boxes in via_grids.items()}

    worst = {}
    via_load = defaultdict(float)
    tap_current = [0.0] * len(taps)
    for layer0, point0, layer1, point1, current in read_currents(path, scale):
        for index, (tap_layer, box) in enumerate(taps):
            if (layer0 == tap_layer and inside(point0, box, 0)) != (layer1 == tap_layer and inside(point1, box, 0)):
                tap_current[index] += current

        if layer0 == layer1:
            grid = grids.get(layer0)
            boxes = grid.find(point0, point1) if grid else []
            if boxes:
                width = max(cross_section(box, point0, point1) for box in boxes) / scale
            else:
                # A segment that passes from one shape into another (a stub into a
                # cell's supply pin, a strap leaving a tap) takes the narrower end.
                ends = [max((cross_section(box, point0, point1) for box in grid.find(point)), default=None)
                        for point in (point0, point1)] if grid else []
                ends = [end for end in ends if end is not None]
                if not ends:
                    raise Failed(f"{net}: no {layer0} shape holds the segment {point0} {point1}")
                width = min(ends) / scale
            if limits.get(layer0) is None:
                raise Failed(f"{layer0} has no DC limit in the technology LEF")
            limit = limits[layer0] * 1e-3 * width
            ratio = factor * current / (derate * limit)
            if ratio > worst.get(layer0, (0,))[0]:
                worst[layer0] = (ratio, current, f"{width:g} um wide at ({point0[0] / scale:.2f}, {point0[1] / scale:.2f})")
        else:
            cut = cut_between(layers, layer0, layer1)
            pair = tuple(sorted((layer0, layer1), key=[layer["name"] for layer in layers].index))
            # The two nodes of a via sit on the lines of their own metals, so the
            # via lies in the box that they span, not always at either node.
            span = (min(point0[0], point1[0]), min(point0[1], point1[1]),
                    max(point0[0], point1[0]), max(point0[1], point1[1]))
            centre = ((span[0] + span[2]) / 2, (span[1] + span[3]) / 2)
            grid = via_grids.get(pair)
            candidates = []
            if grid:
                for point in (point0, point1, centre):
                    candidates += [box for box in grid.near(point)
                                   if box[0] - SNAP <= span[2] and span[0] <= box[2] + SNAP
                                   and box[1] - SNAP <= span[3] and span[1] <= box[3] + SNAP]
            if not candidates:
                raise Failed(f"{net}: no {cut['name']} via at {point0} {point1}")
            box = min(candidates, key=lambda box: abs(box[4][0] - centre[0]) + abs(box[4][1] - centre[1]))
            location, via = box[4], box[5]
            via_load[(cut["name"], location, via["cuts"])] += current

    # Parallel resistors of one via array share its cuts
    for (cut, location, cuts), current in via_load.items():
        if limits.get(cut) is None:
            raise Failed(f"{cut} has no DC limit in the technology LEF")
        limit = limits[cut] * 1e-3 * cuts
        ratio = factor * current / (derate * limit)
        if ratio > worst.get(cut, (0,))[0]:
            worst[cut] = (ratio, current, f"{cuts} cuts at ({location[0] / scale:.2f}, {location[1] / scale:.2f})")

    order = [layer["name"] for layer in layers]
    for layer in sorted(worst, key=order.index):
        ratio, current, where = worst[layer]
        print(f"  {net} {layer:<10} worst {100 * ratio:6.1f}% of the derated limit, "
              f"{1e3 * factor * current:.3f} mA scaled, {where}")
    for (tap_layer, box), current in zip(taps, tap_current):
        print(f"  {net} tap {tap_layer} at ({(box[0] + box[2]) / 2 / scale:.1f}, {(box[1] + box[3]) / 2 / scale:.1f})"
              f" carries {1e3 * current:.2f} mA, {1e3 * factor * current:.2f} mA scaled")
    return max(ratio for ratio, _, _ in worst.values()), max(worst, key=lambda k: worst[k][0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True, help="folder of the sign-off's NET.current.csv files")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="activity factor on the sign-off currents")
    parser.add_argument("--derate", type=float, default=0.6, help="share of the LEF DC limit allowed")
    parser.add_argument("--report", help="the sign-off report of the run whose currents are judged")
    args = parser.parse_args()

    source = f"the currents in {args.ir_dir}"
    if args.report:
        try:
            with open(args.report) as handle:
                report = json.load(handle)
            period = float(report["figures"]["period_ns"])
            source = f"the sign-off run of {report['name']} at {1e3 / period:.1f} MHz ({period:g} ns)"
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"FAIL supply EM: could not run: the report {args.report}: {error}")
            sys.exit(1)

    try:
        layers = read_layers(args.tech_lef)
        macros = read_macro_supplies(args.macro_lef)
        scale, shapes, placed_vias, taps = read_def(args.def_path, macros, args.nets)
        results = {}
        for net in args.nets:
            path = os.path.join(args.ir_dir, f"{net}.current.csv")
            if not taps[net]:
                raise Failed(f"the DEF has no supply pin of {net}")
            results[net] = check_net(net, path, layers, scale, shapes[net], placed_vias[net], taps[net],
                                     args.scale, args.derate)
    except (Failed, OSError, ValueError, AttributeError, StopIteration) as error:
        print(f"FAIL supply EM: could not run: {error}")
        sys.exit(1)

    net = max(results, key=lambda name: results[name][0])
    ratio, layer = results[net]
    passed = ratio <= 1.0
    print(f"{'PASS' if passed else 'FAIL'} supply EM: worst {100 * ratio:.1f}% of {100 * args.derate:g}% of the "
          f"LEF DC limit at {args.scale:g} times the current of {source} ({net} {layer})")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
