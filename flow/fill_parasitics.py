#!/usr/bin/env python3
import argparse
import re
import sys
from array import array
from collections import defaultdict
from pathlib import Path

FILL_LAYERS = {"Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22), "Metal4": (50, 22),
               "Metal5": (67, 22), "TopMetal1": (126, 22), "TopMetal2": (134, 22)}
FILL_PREFIX = "FILL_"
FILL_NAME = re.compile(rf"^{FILL_PREFIX}({'|'.join(FILL_LAYERS)})_\d+$")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class Failed(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def number(value):
    return "%g" % value


# FILL PIECES
# Boxes that touch on one layer form one piece, and each piece is cut
# into rectangles for the wire encoder
def write_pieces(gds, output):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    nanometres = layout.dbu * 1000
    rows = []
    counts = {}
    for layer, (gds_layer, datatype) in FILL_LAYERS.items():
        index = layout.find_layer(gds_layer, datatype)
        if index is None:
            counts[layer] = (0, 0)
            continue
        region = db.Region(top.shapes(index))
        boxes = region.count()
        pieces = region.merged()
        number_of_pieces = 0
        for polygon in pieces.each():
            number_of_pieces += 1
            net = f"{FILL_PREFIX}{layer}_{number_of_pieces}"
            for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                if not part.is_box():
                    raise Failed(f"{gds}: fill on {layer} at {polygon.bbox()} is not rectilinear")
                box = part.bbox()
                rows.append((net, layer, *(round(value * nanometres)
                                           for value in (box.left, box.bottom, box.right, box.top))))
        counts[layer] = (boxes, number_of_pieces)

    with open(output, "w") as out:
        for row in rows:
            out.write("\t".join(str(value) for value in row) + "\n")
    pieces = sum(count[1] for count in counts.values())
    layers = ", ".join(f"{layer} {count[1]}" for layer, count in counts.items())
    print(f"fill pieces: {pieces} pieces in {len(rows)} rectangles from "
          f"{sum(count[0] for count in counts.values())} boxes ({layers})")


# SPEF READER
# Any line in no known form stops the reader
class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.c_unit = None

    def sections(self):
        state = "header"
        net = None
        with open(self.path) as lines:
            for number_of_line, line in enumerate(lines, 1):
                text = line.rstrip("\n")
                where = f"{self.path}:{number_of_line}"
                if state == "net":
                    net.append(text)
                    if text == "*END":
                        yield net
                        net = None
                        state = "nets"
                    continue
                if not text.strip():
                    continue
                if text.startswith("*D_NET "):
                    net = [text]
                    state = "net"
                elif state == "header":
                    if text == "*NAME_MAP":
                        state = "names"
                    elif text == "*PORTS":
                        state = "ports"
                    elif re.match(r"^\*[A-Z_]+\b", text):
                        self.header.append(text)
                        match = re.match(rf"^\*C_UNIT\s+({NUMBER})\s+(PF|FF|NF|UF)$", text)
                        if match:
                            self.c_unit = float(match.group(1)) * {"FF": 1e-3, "PF": 1.0, "NF": 1e3,
                                                                   "UF": 1e6}[match.group(2)]
                    else:
                        raise Failed(f"{where}: unparsed line: {text}")
                elif state == "names":
                    if text == "*PORTS":
                        state = "ports"
                        continue
                    match = re.match(r"^(\*\d+)\s+(\S+)$", text)
                    if not match:
                        raise Failed(f"{where}: unparsed line: {text}")
                    self.names[match.group(1)] = match.group(2)
                elif state == "ports":
                    if not re.match(r"^\S+\s+[IOB]\b", text):
                        raise Failed(f"{where}: unparsed line: {text}")
                    self.ports.append(text)
                else:
                    raise Failed(f"{where}: unparsed line: {text}")
        if state == "net":
            raise Failed(f"{self.path}: the last net has no *END")
        if self.c_unit is None:
            raise Failed(f"{self.path}: no *C_UNIT line")

    def name(self, token):
        return plain(self.names.get(token, token))

    def is_fill(self, node):
        return bool(FILL_NAME.match(self.name(node.split(":")[0])))


# NET SECTION
class Net:
    def __init__(self, spef, lines):
        head = lines[0].split()
        if len(head) != 3:
            raise Failed(f"{spef.path}: unparsed net header: {lines[0]}")
        self.lines = lines
        self.token = head[1]
        self.name = spef.name(head[1])
        self.total = float(head[2])
        self.pins = []
        self.grounds = []
        self.couplings = []
        self.resistance = 0.0
        self.nodes = set()
        part = None
        for text in lines[1:-1]:
            if text in ("*CONN", "*CAP", "*RES"):
                part = text
                continue
            fields = text.split()
            if part == "*CONN" and fields and fields[0] in ("*P", "*I", "*N"):
                self.pins.append(fields)
                self.nodes.add(fields[1])
            elif part == "*CAP" and len(fields) == 3:
                self.grounds.append((fields[1], float(fields[2])))
                self.nodes.add(fields[1])
            elif part == "*CAP" and len(fields) == 4:
                self.couplings.append((fields[1], fields[2], float(fields[3])))
            elif part == "*RES" and len(fields) == 4:
                self.resistance += float(fields[3])
                self.nodes.update(fields[1:3])
            else:
                raise Failed(f"{spef.path}: net {self.name}: unparsed line: {text}")

    def capacitance(self):
        return sum(value for _, value in self.grounds) + sum(value for _, _, value in self.couplings)


# DESIGN NETS
# From the extraction session: name, clock or data, routed, and whether a
# wire of the net lies in the fill's extent
def read_nets(path):
    nets = {}
    for number_of_line, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("clock", "data") or fields[2] not in ("0", "1") \
                or fields[3] not in ("0", "1"):
            raise Failed(f"{path}:{number_of_line}: unparsed line: {line}")
        name = plain(fields[0])
        if name in nets:
            raise Failed(f"{path}:{number_of_line}: net {name} twice")
        if FILL_NAME.match(name):
            raise Failed(f"{path}:{number_of_line}: design net {name} has a fill piece's name")
        nets[name] = {"kind": fields[1], "routed": fields[2] == "1", "window": fields[3] == "1"}
    if not nets:
        raise Failed(f"{path}: no net")
    return nets


# COMPLETENESS
# Every routed design net once, no other net, no node of a fill piece, and
# each total equal to the sum of its entries
def check_spef(path, nets):
    spef = Spef(path)
    seen = {}
    problems = []
    for lines in spef.sections():
        net = Net(spef, lines)
        if net.name in seen:
            problems.append(f"net {net.name} twice")
        seen[net.name] = net.capacitance()
        if net.name not in nets:
            problems.append(f"net {net.name} is not a design net")
        nodes = set(node for node, _ in net.grounds) | set(node for pair in net.couplings for node in pair[:2])
        for node in sorted(nodes):
            if spef.is_fill(node):
                problems.append(f"net {net.name}: node {node} of a fill piece")
        if abs(net.total - net.capacitance()) > 1e-4 * net.total + 1e-8:
            problems.append(f"net {net.name}: total {net.total:g} against {net.capacitance():g} in its entries")
    for name in sorted(name for name, entry in nets.items() if entry["routed"] and name not in seen):
        problems.append(f"design net {name} missing")
    for name in spef.names.values():
        if FILL_NAME.match(plain(name)):
            problems.append(f"fill net {plain(name)} in the name map")
            break
    if problems:
        shown = "; ".join(problems[:5]) + (f"; and {len(problems) - 5} more" if len(problems) > 5 else "")
        raise Failed(f"{path}: {shown}")
    return len(seen)


# ELIMINATION
# Each fill piece is one floating node k. A coupling C_ik to design node i
# becomes C_ik*C_kg/C_kk to ground at i and C_ik*C_jk/C_kk to each other
# design node j. Coupling between two pieces is taken as ground at both,
# which bounds the added capacitance from above. With it left out, the
# same sums bound it from below, and both bounds are kept for each net.
class Reduction:
    def __init__(self, spef):
        self.spef = spef
        self.nodes = {}
        self.node_names = []
        self.piece_start = array("q", [0])
        self.piece_node = array("q")
        self.piece_value = array("d")
        self.piece_ground = array("d")
        self.piece_fill = array("d")
        self.pieces_without_design = 0
        self.fill_coupling = 0.0
        self.fill_total = 0.0

    def node(self, name):
        index = self.nodes.get(name)
        if index is None:
            index = self.nodes[name] = len(self.node_names)
            self.node_names.append(name)
        return index

    def add_piece(self, net):
        ground = sum(value for _, value in net.grounds)
        fill = 0.0
        design = defaultdict(float)
        for first, second, value in net.couplings:
            other = second if first.split(":")[0] == net.token else first
            if other.split(":")[0] == net.token:
                continue
            if self.spef.is_fill(other):
                fill += value
            elif value > 0:
                design[other] += value
        self.fill_coupling += fill
        self.fill_total += ground + fill + sum(design.values())
        if not design:
            self.pieces_without_design += 1
            return
        for other, value in design.items():
            self.piece_node.append(self.node(other))
            self.piece_value.append(value)
        self.piece_start.append(len(self.piece_node))
        self.piece_ground.append(ground)
        self.piece_fill.append(fill)

    # Additions by node and node pair, bounds by net
    def solve(self, owner):
        grounds = defaultdict(float)
        pairs = defaultdict(float)
        upper = defaultdict(float)
        lower = defaultdict(float)
        for piece in range(len(self.piece_ground)):
            start, end = self.piece_start[piece], self.piece_start[piece + 1]
            members = [(self.piece_node[index], self.piece_value[index]) for index in range(start, end)]
            design = sum(value for _, value in members)
            floating = self.piece_ground[piece] + self.piece_fill[piece] + design
            isolated = floating - self.piece_fill[piece]
            by_net = defaultdict(float)
            for node, value in members:
                by_net[owner[node]] += value
            for net, value in by_net.items():
                upper[net] += value * (floating - value) / floating
                lower[net] += value * (isolated - value) / isolated
            grounded = self.piece_ground[piece] + self.piece_fill[piece]
            for position, (node, value) in enumerate(members):
                grounds[node] += value * grounded / floating
                for other, other_value in members[position + 1:]:
                    if owner[node] != owner[other]:
                        key = (node, other) if node < other else (other, node)
                        pairs[key] += value * other_value / floating
        return grounds, pairs, upper, lower


# A design net's section with its couplings to fill taken out and the
# elimination's additions put in. Untouched sections are kept as written.
def rewrite_net(net, spef, ground_adds, pair_adds):
    dropped = any(spef.is_fill(first) or spef.is_fill(second) for first, second, _ in net.couplings)
    if not ground_adds and not pair_adds and not dropped:
        return net.lines
    grounds = dict(ground_adds)
    pairs = dict(pair_adds)
    lines = []
    entry = 0
    change = 0.0

    def append_new():
        nonlocal entry, change
        for node, value in grounds.items():
            entry += 1
            change += value
            lines.append(f"{entry} {node} {number(value)}")
        for (first, second), value in pairs.items():
            entry += 1
            change += value
            lines.append(f"{entry} {first} {second} {number(value)}")
        grounds.clear()
        pairs.clear()

    part = None
    for text in net.lines[1:-1]:
        if text in ("*CONN", "*CAP", "*RES"):
            if part == "*CAP":
                append_new()
            part = text
            lines.append(text)
            continue
        if part != "*CAP":
            lines.append(text)
            continue
        fields = text.split()
        if len(fields) == 4 and (spef.is_fill(fields[1]) or spef.is_fill(fields[2])):
            change -= float(fields[3])
            continue
        entry += 1
        key = tuple(sorted(fields[1:3]))
        if len(fields) == 3 and fields[1] in grounds:
            value = grounds.pop(fields[1])
        elif len(fields) == 4 and key in pairs:
            value = pairs.pop(key)
        else:
            lines.append(" ".join([str(entry)] + fields[1:]))
            continue
        change += value
        lines.append(" ".join([str(entry)] + fields[1:-1] + [number(float(fields[-1]) + value)]))
    if part == "*CAP":
        append_new()
    return [f"*D_NET {net.token} {number(net.total + change)}"] + lines + ["*END"]


def reduce_spef(args):
    nets = read_nets(args.nets)
    spef = Spef(args.raw)
    reduction = Reduction(spef)
    design = []
    pieces = 0
    for lines in spef.sections():
        head = lines[0].split()
        if len(head) == 3 and spef.is_fill(head[1]):
            reduction.add_piece(Net(spef, lines))
            pieces += 1
        else:
            design.append(Net(spef, lines))
    if spef.c_unit != 1.0:
        raise Failed(f"{args.raw}: the corners scale a C_UNIT of 1 PF, not {spef.c_unit:g} PF")

    # Net of each design node
    owner_by_name = {}
    for net in design:
        for node in net.nodes:
            owner_by_name[node] = net.name
    owner = []
    for name in reduction.node_names:
        if name not in owner_by_name:
            raise Failed(f"{args.raw}: node {name} coupled to fill belongs to no design net")
        owner.append(owner_by_name[name])
    grounds, pairs, upper, lower = reduction.solve(owner)

    # Small new couplings go to ground at both ends, which keeps every total
    grounded_pairs = 0
    kept = {}
    for (first, second), value in pairs.items():
        if value < args.min_coupling:
            grounds[first] += value
            grounds[second] += value
            grounded_pairs += 1
        else:
            kept[(first, second)] = value
    names = reduction.node_names
    ground_by_net = defaultdict(dict)
    for node, value in grounds.items():
        ground_by_net[owner[node]][names[node]] = value
    pairs_by_net = defaultdict(dict)
    for (first, second), value in kept.items():
        key = tuple(sorted((names[first], names[second])))
        pairs_by_net[owner[first]][key] = value
        pairs_by_net[owner[second]][key] = value

    output = Path(args.output_dir)
    output.mkdir(parents=True, exist_ok=True)
    corners = [corner.split(":") for corner in args.corners]
    first_name = corners[0][0]
    first_path = output / f"{first_name}.spef"
    changed = 0
    with open(first_path, "w") as out:
        for line in spef.header:
            if line.startswith("*C_UNIT"):
                line = f"*C_UNIT {corners[0][1]} PF"
            out.write(line + "\n")
        out.write("\n*NAME_MAP\n")
        for token, name in spef.names.items():
            if not FILL_NAME.match(plain(name)):
                out.write(f"{token} {name}\n")
        out.write("\n*PORTS\n")
        for line in spef.ports:
            out.write(line + "\n")
        for net in design:
            lines = rewrite_net(net, spef, ground_by_net.get(net.name, {}), pairs_by_net.get(net.name, {}))
            changed += lines is not net.lines
            out.write("\n" + "\n".join(lines) + "\n")
    for name, scale in corners[1:]:
        with open(first_path) as source, open(output / f"{name}.spef", "w") as out:
            for line in source:
                if line.startswith("*C_UNIT"):
                    line = f"*C_UNIT {scale} PF\n"
                out.write(line)

    with open(output / "bounds.tsv", "w") as out:
        for name in sorted(upper):
            out.write(f"{name}\t{upper[name]:.6e}\t{lower[name]:.6e}\n")
    share = reduction.fill_coupling / reduction.fill_total if reduction.fill_total else 0.0
    print(f"fill reduction: {pieces} fill pieces, {pieces - reduction.pieces_without_design} coupled to design nets, "
          f"{changed} design nets changed, {len(kept)} new couplings, {grounded_pairs} under "
          f"{args.min_coupling:g} pF grounded; coupling between pieces is {100 * share:.1f}% of the pieces' capacitance")
    for name, _ in corners:
        count = check_spef(output / f"{name}.spef", nets)
        print(f"PASS fill parasitics: {output / (name + '.spef')} holds the {count} routed design nets and no fill")


def check_command(args):
    nets = read_nets(args.nets)
    count = check_spef(args.spef, nets)
    print(f"PASS fill parasitics: {args.spef} holds the {count} routed design nets and no fill")


# READ BACK
# The timer's list of drivers without parasitics after reading a SPEF must
# be that of the extraction without fill
def read_unannotated(path):
    pins = {"unannotated": set(), "partially unannotated": set()}
    kind = None
    counts = {}
    for number_of_line, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = re.match(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", line)
        if match:
            kind = match.group(2)
            counts[kind] = int(match.group(1))
        elif line.startswith(" ") and kind and line.strip():
            pins[kind].add(line.strip())
        elif line.strip():
            raise Failed(f"{path}:{number_of_line}: unparsed line: {line}")
    for kind, found in pins.items():
        if kind not in counts:
            raise Failed(f"{path}: no count of {kind} drivers")
        if counts[kind] != len(found):
            raise Failed(f"{path}: {counts[kind]} {kind} drivers counted, {len(found)} listed")
    return pins


def annotation_command(args):
    reference = read_unannotated(args.reference)
    for path in args.reports:
        found = read_unannotated(path)
        for kind in found:
            extra = sorted(found[kind] - reference[kind])
            if extra:
                raise Failed(f"{path}: {len(extra)} {kind} drivers more than without fill, {', '.join(extra[:5])}")
            if found[kind] != reference[kind]:
                raise Failed(f"{path}: fewer {kind} drivers than without fill")
        print(f"PASS fill parasitics: {path}: the timer reads the SPEF with the same "
              f"{len(found['unannotated'])} drivers unannotated as without fill")


# COMPARISON
# Total capacitance and resistance of each net
def totals(path):
    spef = Spef(path)
    result = {}
    for lines in spef.sections():
        net = Net(spef, lines)
        result[net.name] = (net.total, net.resistance)
    return {name: (total * spef.c_unit, resistance) for name, (total, resistance) in result.items()}


def compare_command(args):
    failed = False
    for corner in args.corners:
        own = totals(Path(args.spef_dir) / f"{corner}.spef")
        reference = totals(Path(args.reference_dir) / f"{corner}.spef")
        only = sorted(set(own) ^ set(reference))
        worst_c = max([(abs(own[name][0] - reference[name][0]), name) for name in own if name in reference]
                      + [(0.0, "")])
        worst_r = max([(abs(own[name][1] - reference[name][1]), name) for name in own if name in reference]
                      + [(0.0, "")])
        worst_c = worst_c if worst_c[0] else (0.0, "every net")
        worst_r = worst_r if worst_r[0] else (0.0, "every net")
        verdict = "PASS" if not only and worst_c[0] <= args.tolerance_pf and worst_r[0] <= args.tolerance_ohm \
            else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} fill parasitics: without fill at {corner}, {len(own)} nets against {len(reference)}, "
              f"{len(only)} in one file only; largest difference {worst_c[0] * 1e3:.6f} fF ({worst_c[1]}) "
              f"and {worst_r[0]:.6f} ohm ({worst_r[1]})")
    return 1 if failed else 0


# ACTIVITY
# Transitions a second of each pin, and the core clock's frequency
def read_activity(path, clock_port):
    rates = {}
    pattern = re.compile(rf'^set "::so::activity\((.*)\)" \{{({NUMBER}) ({NUMBER})\}}$')
    for number_of_line, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if not match:
            raise Failed(f"{path}:{number_of_line}: unparsed line: {line}")
        rates[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
    if clock_port not in rates:
        raise Failed(f"{path}: no activity of {clock_port}")
    return rates, rates[clock_port] / 2


def capacitance_unit(path):
    spef = Spef(path)
    next(spef.sections(), None)
    return spef.c_unit


def drivers(path):
    spef = Spef(path)
    result = {}
    for lines in spef.sections():
        net = Net(spef, lines)
        for fields in net.pins:
            if fields[0] == "*P" and fields[2] == "I" or fields[0] == "*I" and fields[2] == "O":
                pin = fields[1]
                if fields[0] == "*I":
                    instance, pin_name = pin.rsplit(":", 1)
                    pin = f"{spef.name(instance).replace('/', '.')}.{pin_name}"
                else:
                    pin = spef.name(pin)
                result[net.name] = pin
                break
    return result


# Capacitance at the nodes inside a box
def capacitance_inside(path, box):
    spef = Spef(path)
    result = {}
    for lines in spef.sections():
        net = Net(spef, lines)
        inside = set()
        for fields in net.pins:
            if "*C" in fields:
                position = fields.index("*C")
                x, y = float(fields[position + 1]), float(fields[position + 2])
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                    inside.add(fields[1])
        if not inside:
            continue
        total = sum(value for node, value in net.grounds if node in inside)
        total += sum(value for first, second, value in net.couplings if first in inside or second in inside)
        result[net.name] = total * spef.c_unit
    return result


def summary_command(args):
    nets = read_nets(args.nets)
    corners = args.corners
    typical = args.typical
    before = {corner: totals(Path(args.unfilled_dir) / f"{corner}.spef") for corner in corners}
    after = {corner: totals(Path(args.filled_dir) / f"{corner}.spef") for corner in corners}
    # Bounds in pF at the nominal corner
    bounds = {}
    for line in Path(args.bounds).read_text().splitlines():
        name, upper, lower = line.split("\t")
        bounds[name] = float(upper) - float(lower)
    rates, frequency = read_activity(args.activity, args.clock_port)
    driver = drivers(Path(args.unfilled_dir) / f"{typical}.spef")
    routed = [name for name, entry in nets.items() if entry["routed"]]
    chosen = [name for name in routed if nets[name]["window"] or not args.window]
    for corner in corners:
        missing = [name for name in routed if name not in before[corner] or name not in after[corner]]
        if missing:
            raise Failed(f"{corner}: net {missing[0]} is missing from an extraction")

    def added(corner, name):
        return after[corner][name][0] - before[corner][name][0]

    # Transitions a cycle: two on a clock net, the driver's rate on a data net
    def toggles(name, clock_rate=None):
        if nets[name]["kind"] == "clock" and clock_rate is None:
            return 2.0
        pin = driver.get(name)
        return rates.get(pin, 0.0) / frequency if pin else 0.0

    def switched(corner, names, clock_rate=None):
        return sum(added(corner, name) * toggles(name, clock_rate) / 2 for name in names)

    table = sorted(((name, nets[name]["kind"], before[typical][name][0], after[typical][name][0],
                     added(typical, name)) for name in chosen), key=lambda row: -row[4])
    with open(args.table, "w") as out:
        out.write("net\tkind\twithout_ff\twith_ff\tadded_ff\n")
        for name, kind, without, with_fill, difference in table:
            out.write(f"{name}\t{kind}\t{without * 1e3:.4f}\t{with_fill * 1e3:.4f}\t{difference * 1e3:.4f}\n")

    kinds = {kind: [name for name in chosen if nets[name]["kind"] == kind] for kind in ("clock", "data")}
    quiet = [name for name in kinds["data"] if driver.get(name) not in rates]
    scope = "with a wire in the fill's extent" if args.window else "of the block"
    lines = [f"Nets: {len(chosen)} routed nets {scope}, {len(kinds['clock'])} clock and {len(kinds['data'])} data.",
             f"Activity: {args.activity}, core clock at {frequency / 1e6:.1f} MHz. Clock nets switch twice a cycle, "
             f"data nets at their driver's rate ({len(quiet)} without one are taken as quiet).",
             "Capacitance in pF. The lower bound leaves out the coupling between fill pieces, which the SPEFs "
             "take as ground.",
             "",
             "corner\tkind\twithout\twith\tadded\tadded_%\tadded_lower\tswitched_added"]
    for corner in corners:
        scale = capacitance_unit(Path(args.filled_dir) / f"{corner}.spef")
        for kind, names in kinds.items():
            without = sum(before[corner][name][0] for name in names)
            difference = sum(added(corner, name) for name in names)
            lower = difference - scale * sum(bounds.get(name, 0.0) for name in names)
            lines.append(f"{corner}\t{kind}\t{without:.3f}\t{without + difference:.3f}\t{difference:.4f}\t"
                         f"{100 * difference / without if without else 0:.2f}\t{lower:.4f}\t"
                         f"{switched(corner, names):.4f}")
    total = sum(switched(typical, names) for names in kinds.values())
    lines += ["", f"Switched capacitance added a cycle at {typical}: {total:.3f} pF, "
                  f"{total * args.volts ** 2:.3f} pJ at {args.volts} V. With the clock nets at their own rate in "
                  f"the workload, the clock's share is {switched(typical, kinds['clock'], True):.4f} pF "
                  f"instead of {switched(typical, kinds['clock']):.4f} pF."]

    # Window: the added capacitance against the nets' capacitance at their
    # nodes inside the extent, and that ratio applied to the whole block
    if args.window:
        box = [float(value) for value in Path(args.extent).read_text().split()]
        if len(box) != 4:
            raise Failed(f"{args.extent}: no extent")
        inside = capacitance_inside(args.coordinates, box)
        lines += ["", f"Fill extent: {box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f} um, at {typical}.",
                  "kind\tinside\tadded\tadded_%_of_inside\tswitched_inside\tswitched_added\t"
                  "block_switched\tblock_added_estimate"]
        estimate = 0.0
        for kind, names in kinds.items():
            inside_total = sum(inside.get(name, 0.0) for name in names)
            difference = sum(added(typical, name) for name in names)
            switched_inside = sum(inside.get(name, 0.0) * toggles(name) / 2 for name in names)
            everywhere = [name for name in routed if nets[name]["kind"] == kind]
            block = sum(before[typical][name][0] * toggles(name) / 2 for name in everywhere)
            ratio = switched(typical, names) / switched_inside if switched_inside else 0.0
            estimate += block * ratio
            lines.append(f"{kind}\t{inside_total:.3f}\t{difference:.4f}\t"
                         f"{100 * difference / inside_total if inside_total else 0:.2f}\t{switched_inside:.4f}\t"
                         f"{switched(typical, names):.4f}\t{block:.3f}\t{block * ratio:.4f}")
        lines.append(f"Whole block, estimated from the window: {estimate:.3f} pF switched a cycle, "
                     f"{estimate * args.volts ** 2:.3f} pJ at {args.volts} V.")

    lines += ["", f"Largest increases at {typical} (fF):"]
    for name, kind, without, with_fill, difference in table[:args.largest]:
        lines.append(f"  {name}\t{kind}\t{without * 1e3:.2f} -> {with_fill * 1e3:.2f}\t+{difference * 1e3:.2f}")
    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    pieces = commands.add_parser("pieces")
    pieces.add_argument("--gds", required=True)
    pieces.add_argument("--output", required=True)

    reduce = commands.add_parser("reduce")
    reduce.add_argument("--raw", required=True)
    reduce.add_argument("--nets", required=True)
    reduce.add_argument("--output-dir", required=True)
    reduce.add_argument("--corners", nargs="+", required=True)
    reduce.add_argument("--min-coupling", type=float, required=True)

    check = commands.add_parser("check")
    check.add_argument("--spef", required=True)
    check.add_argument("--nets", required=True)

    compare = commands.add_parser("compare")
    compare.add_argument("--spef-dir", required=True)
    compare.add_argument("--reference-dir", required=True)
    compare.add_argument("--corners", nargs="+", required=True)
    compare.add_argument("--tolerance-pf", type=float, default=0.0)
    compare.add_argument("--tolerance-ohm", type=float, default=0.0)

    annotation = commands.add_parser("annotation")
    annotation.add_argument("--reference", required=True)
    annotation.add_argument("--reports", nargs="+", required=True)

    summary = commands.add_parser("summary")
    summary.add_argument("--unfilled-dir", required=True)
    summary.add_argument("--filled-dir", required=True)
    summary.add_argument("--bounds", required=True)
    summary.add_argument("--nets", required=True)
    summary.add_argument("--corners", nargs="+", required=True)
    summary.add_argument("--typical", required=True)
    summary.add_argument("--activity", required=True)
    summary.add_argument("--clock-port", required=True)
    summary.add_argument("--volts", type=float, required=True)
    summary.add_argument("--window", action="store_true")
    summary.add_argument("--extent")
    summary.add_argument("--coordinates")
    summary.add_argument("--largest", type=int, default=10)
    summary.add_argument("--table", required=True)
    summary.add_argument("--summary", required=True)

    args = parser.parse_args()
    try:
        if args.command == "pieces":
            write_pieces(args.gds, args.output)
        elif args.command == "reduce":
            reduce_spef(args)
        elif args.command == "check":
            check_command(args)
        elif args.command == "compare":
            return compare_command(args)
        elif args.command == "annotation":
            annotation_command(args)
        else:
            summary_command(args)
    except Failed as error:
        print(f"FAIL fill parasitics: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
