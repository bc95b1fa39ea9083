#!/usr/bin/env python3
import argparse
import csv
import glob
import hashlib
import json
import os
import re
import subprocess
import sys


class Failed(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout


def read_report(path):
    report = json.load(open(path))
    for key in ("verdict", "inputs", "checks"):
        if key not in report:
            raise Failed(f"{path} has no {key}")
    return report


# INPUTS
# The layout and the constraints must be those that sign-off judged, and
# each view must be newer than what it was written from. Another source
# that changed since (a testbench, say) leaves the hand-off as it is, so it
# is only named here and in the manifest.
def check_inputs(args):
    faults = []
    for path in args.files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{path} is missing or empty")
    verdicts = []
    layouts = set()
    for path in args.report:
        report = read_report(path)
        judged = {os.path.relpath(name): digest for name, digest in report["inputs"].items()}
        if os.path.relpath(args.def_path) not in judged:
            faults.append(f"sign-off of {report['name']} did not judge {args.def_path}")
        else:
            layouts.add(judged[os.path.relpath(args.def_path)])
        for name, digest in sorted(judged.items()):
            if not os.path.isfile(name):
                faults.append(f"{name}, which sign-off of {report['name']} judged, is missing")
            elif sha256(name) != digest:
                if name.startswith(("build/", "constraints/")):
                    faults.append(f"{name} has changed since sign-off of {report['name']} judged it")
                else:
                    print(f"handoff: note: {name} has changed since sign-off of {report['name']} judged it")
        verdicts.append(f"{report['name']} {report['verdict']}")
    if len(layouts) > 1:
        faults.append("the sign-off runs judged different DEFs")
    for view in args.views:
        sources = [args.database, args.view_script] + (args.constraints if view.endswith(".sdc") else [])
        newer = [source for source in sources if os.path.getmtime(source) > os.path.getmtime(view)]
        if newer:
            faults.append(f"{view} is older than {' '.join(newer)}")
    for fault in faults:
        print(f"handoff: {fault}")
    if faults:
        raise Failed(f"{len(faults)} inputs missing or stale")
    print(f"handoff: inputs present, DEF as judged by sign-off ({', '.join(verdicts)})")


# SUPPLY TAPS
def read_taps(def_path, nets):
    text = open(def_path).read()
    scale = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    block = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    if not block:
        raise Failed(f"{def_path} has no PINS section")
    taps = []
    for statement in block.group(1).split(";"):
        head = re.match(r"\s*-\s+\S+\s+\+\s+NET\s+(\S+)", statement)
        if not head or head.group(1) not in nets:
            continue
        for port in re.split(r"\+\s+PORT", statement):
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not (layer and place):
                continue
            if place.group(3) != "N":
                raise Failed(f"a supply pin of {head.group(1)} has orientation {place.group(3)}")
            x, y = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            taps.append({"net": head.group(1), "layer": layer.group(1),
                         "box": tuple(value / scale for value in (x + x0, y + y0, x + x1, y + y1))})
    for net in nets:
        if not [tap for tap in taps if tap["net"] == net]:
            raise Failed(f"{def_path} has no supply pin of {net}")
    return taps


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def tap_widths(args):
    """TopMetal2 width of each tap, beside the current that the EM check gives it."""
    taps = read_taps(args.def_path, args.nets)
    currents = {}
    for line in open(args.em_report):
        match = re.match(r"\s*(\S+) tap (\S+) at \(([-\d.]+), ([-\d.]+)\) carries ([\d.]+) mA, ([\d.]+) mA scaled", line)
        if match:
            currents[(match.group(1), round(float(match.group(3)), 1), round(float(match.group(4)), 1))] = \
                float(match.group(6))
    limits = {}
    text = open(args.tech_lef).read()
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", body, re.M)
        if limit:
            limits[name] = float(limit.group(1))
    print()
    print("Tap widths (DEF supply pins)")
    print(f"  {'rail':<5} {'x um':>8} {'y um':>8} {'layer':<10} {'width um':>9} {'depth um':>9} "
          f"{'scaled mA':>10} {'mA per um':>10}")
    for tap in sorted(taps, key=lambda tap: (tap["net"], centre(tap["box"]))):
        x, y = centre(tap["box"])
        x0, y0, x1, y1 = tap["box"]
        width, depth = (x1 - x0, y1 - y0) if x1 - x0 >= y1 - y0 else (y1 - y0, x1 - x0)
        current = currents.get((tap["net"], round(x, 1), round(y, 1)))
        if current is None:
            raise Failed(f"the EM report gives no current for the {tap['net']} tap at ({x:.1f}, {y:.1f})")
        print(f"  {tap['net']:<5} {x:8.1f} {y:8.1f} {tap['layer']:<10} {width:9.2f} {depth:9.2f} "
              f"{current:10.2f} {current / width:10.3f}")
    for layer in sorted({tap["layer"] for tap in taps}):
        if layer not in limits:
            raise Failed(f"{layer} has no DC limit in {args.tech_lef}")
        print(f"  {layer} allows {args.derate * limits[layer]:.3f} mA per um at {100 * args.derate:g}% of its "
              f"LEF DC limit; the chip's wires into each tap must carry its scaled current within that.")


# IR REPORT
def tap_currents(path, taps):
    """Current into each tap: segments with exactly one node on its shape."""
    totals = [0.0] * len(taps)
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [column.strip().lower() for column in next(reader)]
        try:
            columns = [header.index(name) for name in ("node0 layer", "node0 x location", "node0 y location",
                                                       "node1 layer", "node1 x location", "node1 y location",
                                                       "current")]
        except ValueError:
            raise Failed(f"{path} has an unexpected header: {','.join(header)}")
        for number, row in enumerate(reader, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = (row[i] for i in columns)
                points = ((layer0, float(x0), float(y0)), (layer1, float(x1), float(y1)))
                current = abs(float(current))
            except (IndexError, ValueError):
                raise Failed(f"{path}:{number} cannot be read")
            for index, tap in enumerate(taps):
                box = tap["box"]
                on = [layer == tap["layer"] and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                      for layer, x, y in points]
                if on[0] != on[1]:
                    totals[index] += current
    return totals


def worst_points(path, net, nominal, count):
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for number, row in enumerate(reader, 2):
            try:
                volts = float(row["Voltage"])
                drop = nominal - volts if net == "VDD" else volts
                points.append((drop, row["Instance"], row["Terminal"], row["Layer"],
                               float(row["X location"]), float(row["Y location"])))
            except (KeyError, TypeError, ValueError):
                raise Failed(f"{path}:{number} cannot be read")
    if not points:
        raise Failed(f"{path} has no point")
    points.sort(reverse=True)
    return points[:count]


def ir_report(args):
    report = read_report(args.report)
    ir = report["checks"].get("ir")
    if not ir or ir.get("status") not in ("pass", "fail"):
        raise Failed(f"{args.report} has no judged ir check")
    power = report["checks"].get("power", {})
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    corner = re.search(r"corner \w*?_(\d+)p(\d+)V", total[0]) if total else None
    if not corner:
        raise Failed(f"{args.report} gives no power corner with its supply")
    nominal = float(f"{corner.group(1)}.{corner.group(2)}")
    taps = read_taps(args.def_path, args.nets)

    print(f"Static IR drop of {report['name']}, from sign-off (verdict {report['verdict']}, "
          f"ir check {ir['status']})")
    if total:
        print(f"Workload: {total[0]}")
    for note in ir.get("notes", []):
        print(f"Note: {note}")
    print(f"Drops and currents scale linearly with power; scaled figures are at {args.scale:g} times the workload's,")
    print("where the specification's limit applies.")
    print()
    print(f"  {'rail':<5} {'drop mV':>8} {'drop %':>7} {'scaled mV':>10} {'limit mV':>9}  sign-off item")
    drops = {}
    for net in args.nets:
        items = [item for item in ir.get("items", []) if item.get("name") == f"drop/{net}"]
        if len(items) != 1:
            raise Failed(f"{args.report} has no single item drop/{net}")
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", items[0]["text"])
        if not match:
            raise Failed(f"cannot read the item drop/{net}: {items[0]['text']}")
        percent, limit, millivolts = (float(value) for value in match.groups())
        drops[net] = millivolts
        print(f"  {net:<5} {millivolts:8.2f} {percent:7.3f} {args.scale * millivolts:10.2f} "
              f"{args.scale * limit * nominal * 10:9.2f}  {items[0]['status']}: {items[0]['text']}")

    for net in args.nets:
        millivolts = drops[net]
        points = worst_points(os.path.join(args.ir_dir, f"{net}.voltage.csv"), net, nominal, args.points)
        if abs(1e3 * points[0][0] - millivolts) > 0.05:
            raise Failed(f"the worst {net} drop in the voltage file, {1e3 * points[0][0]:.2f} mV, "
                         f"is not sign-off's {millivolts:.2f} mV")
        print()
        print(f"Worst {len(points)} points of {net} (at {nominal:g} V nominal)")
        print(f"  {'drop mV':>8} {'x um':>9} {'y um':>9} {'layer':<8} instance/terminal")
        for drop, instance, terminal, layer, x, y in points:
            print(f"  {1e3 * drop:8.2f} {x:9.2f} {y:9.2f} {layer:<8} {instance}/{terminal}")

    print()
    print("Current per tap")
    print(f"  {'rail':<5} {'x um':>8} {'y um':>8} {'layer':<10} {'mA':>8} {'scaled mA':>10} {'share':>6}")
    for net in args.nets:
        rail = [tap for tap in taps if tap["net"] == net]
        currents = tap_currents(os.path.join(args.ir_dir, f"{net}.current.csv"), rail)
        if sum(currents) <= 0:
            raise Failed(f"no current enters the {net} taps")
        for tap, current in sorted(zip(rail, currents), key=lambda pair: centre(pair[0]["box"])):
            x, y = centre(tap["box"])
            print(f"  {net:<5} {x:8.1f} {y:8.1f} {tap['layer']:<10} {1e3 * current:8.2f} "
                  f"{1e3 * args.scale * current:10.2f} {100 * current / sum(currents):5.1f}%")
        print(f"  {net:<5} {'total':>17} {'':<10} {1e3 * sum(currents):8.2f} {1e3 * args.scale * sum(currents):10.2f}")


# MANIFEST
def provenance(stage_hashes, report):
    """Source files named by the stage hashes and by sign-off, against the commit."""
    files = {}
    for path in stage_hashes:
        for line in open(path):
            match = re.match(r"([0-9a-f]{64})  (\S+)$", line.strip())
            if match and not os.path.isabs(match.group(2)):
                files[match.group(2)] = match.group(1)
    for path, digest in report["inputs"].items():
        if not path.startswith("build/"):
            files[path] = digest
    differ = []
    for path, digest in sorted(files.items()):
        try:
            blob = subprocess.run(["git", "show", f"HEAD:{path}"], capture_output=True, check=True).stdout
        except subprocess.CalledProcessError:
            differ.append(f"{path} (not in the commit)")
            continue
        if hashlib.sha256(blob).hexdigest() != digest:
            differ.append(path)
    return len(files), differ


def manifest(args):
    reports = [read_report(path) for path in args.report]
    commit = git("rev-parse", "HEAD").strip()
    modified = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    untracked = [line[3:] for line in git("status", "--porcelain").splitlines() if line.startswith("??")]
    count, differ = 0, []
    for report in reports:
        named, changed = provenance(args.stage_hashes, report)
        count = max(count, named)
        differ += [path for path in changed if path not in differ]
    notes = dict(item.partition("=")[::2] for item in args.note)

    rows = []
    for path in sorted(glob.glob(os.path.join(args.folder, "*"))):
        name = os.path.basename(path)
        if name == os.path.basename(args.output):
            continue
        if name not in notes:
            raise Failed(f"{name} has no description")
        rows.append((name, sha256(path), os.path.getsize(path), notes[name]))
    missing = sorted(set(notes) - {row[0] for row in rows})
    if missing:
        raise Failed(f"{' '.join(missing)} not in {args.folder}")

    with open(args.output, "w") as out:
        out.write(f"# {reports[0]['name']} hand-off\n")
        out.write(f"# commit\t{commit}\n")
        out.write(f"# tree\t{'clean' if not modified else 'modified: ' + ' '.join(modified)}\n")
        if untracked:
            out.write(f"# untracked\t{' '.join(untracked)}\n")
        out.write(f"# sources\t{count} files named by the stage hashes and sign-off, "
                  f"{'all as in the commit' if not differ else 'differing from the commit: ' + ' '.join(differ)}\n")
        for report in reports:
            judged = {os.path.relpath(path): digest for path, digest in report["inputs"].items()}
            period = report["figures"].get("period_ns")
            out.write(f"# sign-off\t{report['name']} at {period:g} ns: verdict {report['verdict']} on "
                      f"{os.path.relpath(args.def_path)} (sha256 {judged[os.path.relpath(args.def_path)]})\n")
        out.write(f"# spef\t{args.spef_note}\n")
        out.write("file\tsha256\tbytes\tcontent\n")
        for row in rows:
            out.write("\t".join(str(value) for value in row) + "\n")
    print(f"handoff: {len(rows)} files in {args.output}, commit {commit[:12]}, "
          f"tree {'clean' if not modified else 'modified'}, sign-off "
          + ", ".join(f"{report['name']} {report['verdict']}" for report in reports))


# ABSTRACT
# Two abstracts are the same when every pin, every obstruction and the
# header are; the writer orders the pins as the database holds them, which
# a database read from DEF changes for the supply pins. A new layout in the
# place of a released one keeps only the pins and the outline: the pins'
# antenna figures and the obstructions follow the cells and wires inside.
OUTLINE_KEYS = ("MACRO", "FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE")


def lef_blocks(path):
    pins = {}
    rest = []
    current = None
    for line in open(path):
        if current is None and line.startswith("  PIN "):
            current = line.split()[1]
            pins[current] = [line]
        elif current is not None:
            pins[current].append(line)
            if line.strip() == f"END {current}":
                current = None
        else:
            rest.append(line)
    if current is not None:
        raise Failed(f"{path}: pin {current} has no end")
    return pins, rest


def pin_shape(lines):
    return [line for line in lines if not line.strip().startswith("ANTENNA")]


def outline(path, rest):
    lines = [line.split() for line in rest if line.split() and line.split()[0] in OUTLINE_KEYS]
    if not [line for line in lines if line[0] == "SIZE"]:
        raise Failed(f"{path} has no SIZE")
    return lines


def abstract_equal(args):
    first_pins, first_rest = lef_blocks(args.first)
    second_pins, second_rest = lef_blocks(args.second)
    if args.pins_outline:
        for path, pins in ((args.first, first_pins), (args.second, second_pins)):
            if not pins:
                raise Failed(f"{path} has no pin")
        first_pins = {name: pin_shape(lines) for name, lines in first_pins.items()}
        second_pins = {name: pin_shape(lines) for name, lines in second_pins.items()}
    faults = [f"pin {name} differs" for name in sorted(set(first_pins) | set(second_pins))
              if first_pins.get(name) != second_pins.get(name)]
    if args.pins_outline:
        if outline(args.first, first_rest) != outline(args.second, second_rest):
            faults.append("the outline differs")
    elif first_rest != second_rest:
        faults.append("the header or the obstructions differ")
    for fault in faults[:10]:
        print(f"handoff: {fault}")
    if faults:
        raise Failed(f"{args.first} and {args.second} differ in {len(faults)} places")
    if args.pins_outline:
        print(f"handoff: {args.first} has the pins and outline of {args.second}, {len(first_pins)} pins in any order; "
              "antenna figures and obstructions not compared")
    else:
        print(f"handoff: {args.first} equals {args.second}, {len(first_pins)} pins in any order")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    inputs = commands.add_parser("inputs")
    inputs.add_argument("--report", nargs="+", required=True)
    inputs.add_argument("--def", dest="def_path", required=True)
    inputs.add_argument("--database", required=True)
    inputs.add_argument("--view-script", required=True)
    inputs.add_argument("--constraints", nargs="*", default=[])
    inputs.add_argument("--views", nargs="+", required=True)
    inputs.add_argument("--files", nargs="+", required=True)

    taps = commands.add_parser("taps")
    taps.add_argument("--def", dest="def_path", required=True)
    taps.add_argument("--em-report", required=True)
    taps.add_argument("--tech-lef", required=True)
    taps.add_argument("--derate", type=float, default=0.6)
    taps.add_argument("--nets", nargs="+", default=["VDD", "VSS"])

    ir = commands.add_parser("ir")
    ir.add_argument("--report", required=True)
    ir.add_argument("--ir-dir", required=True)
    ir.add_argument("--def", dest="def_path", required=True)
    ir.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    ir.add_argument("--scale", type=float, default=1.25)
    ir.add_argument("--points", type=int, default=10)

    abstract = commands.add_parser("abstract")
    abstract.add_argument("first")
    abstract.add_argument("second")
    abstract.add_argument("--pins-outline", action="store_true")

    listing = commands.add_parser("manifest")
    listing.add_argument("--folder", required=True)
    listing.add_argument("--output", required=True)
    listing.add_argument("--report", nargs="+", required=True)
    listing.add_argument("--def", dest="def_path", required=True)
    listing.add_argument("--stage-hashes", nargs="+", required=True)
    listing.add_argument("--spef-note", required=True)
    listing.add_argument("--note", nargs="+", required=True, metavar="FILE=CONTENT")

    args = parser.parse_args()
    try:
        {"inputs": check_inputs, "taps": tap_widths, "ir": ir_report, "abstract": abstract_equal,
         "manifest": manifest}[args.command](args)
    except (Failed, OSError, KeyError, ValueError, json.JSONDecodeError, subprocess.CalledProcessError) as error:
        print(f"handoff: {args.command} failed: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
