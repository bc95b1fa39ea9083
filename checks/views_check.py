#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from floorplan import outline, read_settings  # noqa: E402
from pins import read_order  # noqa: E402

CHECKS = ("pins", "obstructions", "supply", "arcs", "values", "sdc")
CLOCKS = ("core_clk", "hclk", "tck")
OBSTRUCTED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
GRID = 0.005

# A model must read no better than sign-off at any budgeted port. Each port
# is timed through the model as the level above would time it, with the
# drivers, loads, derates and reference arrival that sign-off used. What is
# left is rounding, which 5 ps covers: the tables are written to 0.01 ps and
# interpolated linearly between index points (within 1 ps here), a data
# port's driver is timed into the lumped pin capacitance (within 0.5 ps on
# nets of a few fF), and the model writer and sign-off are different timers
# (on one path and the same parasitics their slacks differed by up to 2 ps).
TOLERANCE = 0.005


class Failed(Exception):
    pass


def near(a, b):
    return abs(a - b) <= GRID / 2


# LEF
def read_lef(path, macro):
    text = open(path).read()
    body = re.search(r"^\s*MACRO\s+%s\b(.*?)^\s*END\s+%s\b" % (re.escape(macro), re.escape(macro)), text,
                     re.S | re.M)
    if not body:
        raise Failed(f"{path} has no macro {macro}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Failed(f"{path}: {macro} has no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL",
                      "shapes": read_shapes(pin_body, f"{path}: pin {name}")}
    obstructions = {}
    for obs_body in re.findall(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M):
        for layer, rect in read_shapes(obs_body, f"{path}: OBS"):
            obstructions.setdefault(layer, []).append(rect)
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def read_shapes(text, where):
    shapes = []
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] in ("PORT", "END"):
            words = words[1:]
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [word for word in words[1:] if word != "MASK"]
            try:
                x0, y0, x1, y1 = (float(value) for value in numbers[-4:])
            except ValueError:
                raise Failed(f"{where}: cannot read '{statement.strip()}'")
            if layer is None:
                raise Failed(f"{where}: a RECT before any LAYER")
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            raise Failed(f"{where}: {words[0]} shapes are not read by this check")
    return shapes


def expected_pins(settings, order_path, width, height):
    pitch_x = float(settings["TRACK_PITCH_X"])
    pitch_y = float(settings["TRACK_PITCH_Y"])
    try:
        edges = read_order(order_path)
    except SystemExit as error:
        raise Failed(str(error))
    pins = {}
    for edge, start, end, names in edges:
        upright = edge in ("west", "east")
        length = height if upright else width
        pitch = pitch_y if upright else pitch_x
        step = (end - start) * length / len(names)
        for index, name in enumerate(names):
            along = round((start * length + (index + 0.5) * step) / pitch) * pitch
            layer = settings["IO_PLACER_H"] if upright else settings["IO_PLACER_V"]
            pins[name] = (edge, layer, along)
    return pins


def check_pins(lef, settings, order_path, ports):
    (width, height), pins, _ = lef
    expected = expected_pins(settings, order_path, width, height)
    faults = []
    die = outline(settings)[0]
    if not (near(width, die[2] - die[0]) and near(height, die[3] - die[1])):
        faults.append(f"the block is {width:g} by {height:g} um, not {die[2] - die[0]:g} by {die[3] - die[1]:g}")
    for name, (edge, layer, along) in expected.items():
        pin = pins.get(name)
        if pin is None:
            faults.append(f"{name} is missing")
            continue
        if len(pin["shapes"]) != 1:
            faults.append(f"{name} has {len(pin['shapes'])} shapes, not one")
            continue
        shape_layer, (x0, y0, x1, y1) = pin["shapes"][0]
        at_edge = {"west": near(x0, 0), "east": near(x1, width), "south": near(y0, 0), "north": near(y1, height)}
        centre = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        if not at_edge[edge]:
            faults.append(f"{name} is not on the {edge} edge ({x0:g} {y0:g} {x1:g} {y1:g})")
        elif shape_layer != layer:
            faults.append(f"{name} is on {shape_layer}, not {layer}")
        elif not near(centre, along):
            faults.append(f"{name} is at {centre:.3f} along the {edge} edge, not {along:.3f}")
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(signals - set(expected)):
        faults.append(f"{name} is not in the pin order")
    if ports is not None:
        for name in sorted(set(ports) ^ signals):
            faults.append(f"{name} is in {'the netlist' if name in ports else 'the LEF'} only")
        for name in sorted(set(ports) & signals):
            lef_direction = (pins[name]["direction"] or "").lower()
            if lef_direction != ports[name]:
                faults.append(f"{name} is {lef_direction} in the LEF and {ports[name]} in the netlist")
    report("pins", faults, f"{len(expected)} signal pins on their edges, layers and positions")


def netlist_ports(path, top):
    text = open(path).read()
    body = re.search(r"\bmodule\s+\\?%s\b(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not body:
        raise Failed(f"module {top} not found in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Failed(f"module {top} in {path} has no ports")
    return ports


def covered(rects, box):
    """Whether the union of rects covers box, on the grid of their edges."""
    xs = sorted({box[0], box[2]} | {min(max(v, box[0]), box[2]) for r in rects for v in (r[0], r[2])})
    ys = sorted({box[1], box[3]} | {min(max(v, box[1]), box[3]) for r in rects for v in (r[1], r[3])})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if x1 - x0 <= GRID or y1 - y0 <= GRID:
                continue
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            if not any(r[0] <= middle[0] <= r[2] and r[1] <= middle[1] <= r[3] for r in rects):
                return False, middle
    return True, None


def check_obstructions(lef):
    (width, height), _, obstructions = lef
    faults = []
    for layer in OBSTRUCTED_LAYERS:
        whole, gap = covered(obstructions.get(layer, []), (0, 0, width, height))
        if not whole:
            faults.append(f"{layer} is open at ({gap[0]:.2f}, {gap[1]:.2f})")
    report("obstructions", faults, f"{', '.join(OBSTRUCTED_LAYERS)} obstructed over the whole block")


def check_supply(lef, settings, sources):
    (width, height), pins, _ = lef
    tap_width = float(settings["SUPPLY_TAP_WIDTH"])
    tap_depth = float(settings["SUPPLY_TAP_DEPTH"])
    faults = []
    count = 0
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None:
            faults.append(f"{net} is missing")
            continue
        if pin["use"] != use:
            faults.append(f"{net} has USE {pin['use']}, not {use}")
        shapes = list(pin["shapes"])
        for layer, x, y in sources.get(net, []):
            count += 1
            match = [shape for shape in shapes if shape[0] == layer
                     and near((shape[1][0] + shape[1][2]) / 2, x) and near((shape[1][1] + shape[1][3]) / 2, y)]
            if not match:
                faults.append(f"no {layer} tap of {net} at ({x:g}, {y:g})")
                continue
            shapes.remove(match[0])
            x0, y0, x1, y1 = match[0][1]
            on_edge = near(y0, 0) or near(y1, height)
            along, depth = (x1 - x0, y1 - y0) if on_edge else (y1 - y0, x1 - x0)
            if not (near(x0, 0) or near(x1, width) or on_edge):
                faults.append(f"the {net} tap at ({x:g}, {y:g}) does not reach the block's edge")
            elif not (near(along, tap_width) and near(depth, tap_depth)):
                faults.append(f"the {net} tap at ({x:g}, {y:g}) is {along:g} by {depth:g} um, "
                              f"not {tap_width:g} by {tap_depth:g}")
        for layer, rect in shapes:
            faults.append(f"{net} has a {layer} shape at ({rect[0]:g} {rect[1]:g} {rect[2]:g} {rect[3]:g}) "
                          f"that is no tap")
    if count == 0:
        faults.append("no supply source is given")
    extra = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND") and name not in sources)
    faults += [f"{name} is a supply pin without sources" for name in extra]
    report("supply", faults, f"{count} taps of {tap_width:g} by {tap_depth:g} um at the sign-off's sources")


# LIBERTY
TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Failed(f"cannot read Liberty near '{text[position:position + 40]}'")
            return
        position = match.end()
        string, mark, word = match.groups()
        if string is not None:
            yield string[1:-1]
        elif mark is not None or word is not None:
            yield mark if mark is not None else word


def read_liberty(path):
    stream = list(liberty_tokens(open(path).read()))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise Failed(f"{path} ends inside a group")
        position += 1
        return stream[position - 1]

    def arguments():
        values = []
        while stream[position] != ")":
            value = take()
            if value != ",":
                values.append(value)
        take()
        return values

    def group_body(group):
        while True:
            name = take()
            if name == "}":
                return group
            mark = take()
            if mark == ":":
                words = []
                while stream[position] != ";":
                    words.append(take())
                take()
                group.attrs[name] = " ".join(words)
            elif mark == "(":
                values = arguments()
                if stream[position] == "{":
                    take()
                    group.groups.append(group_body(Group(name, values)))
                else:
                    if stream[position] == ";":
                        take()
                    group.attrs.setdefault(name, []).append(values)
            else:
                raise Failed(f"{path}: unexpected '{mark}' after {name}")

    kind = take()
    if take() != "(":
        raise Failed(f"{path} does not start with a library group")
    name = arguments()
    if take() != "{":
        raise Failed(f"{path} does not start with a library group")
    return group_body(Group(kind, name))


def numbers(text):
    return [float(value) for value in text.replace("\\", "").replace(" ", "").split(",") if value]


class Library:
    def __init__(self, path):
        self.path = path
        self.group = read_liberty(path)
        self.templates = {template.args[0]: template for template in self.group.find("lu_table_template")}
        units = (self.group.attrs.get("time_unit", ""), self.group.attrs.get("capacitive_load_unit", [[]])[0])
        if units[0].lower() != "1ns" or [value.lower() for value in units[1]] != ["1", "pf"]:
            raise Failed(f"{path} is not in ns and pF")

    def cell(self, name):
        cells = [cell for cell in self.group.find("cell") if cell.args == [name]]
        if not cells:
            raise Failed(f"{self.path} has no cell {name}")
        return cells[0]

    def lookup(self, table, point):
        template = self.templates.get(table.args[0]) if table.args else None
        values = [numbers(row) for row in (table.attrs.get("values") or [[None]])[0] if row is not None]
        if not values:
            raise Failed(f"{self.path}: a {table.kind} table has no values")
        axes = []
        for n in (1, 2):
            index = table.attrs.get(f"index_{n}") or (template.attrs.get(f"index_{n}") if template else None)
            variable = template.attrs.get(f"variable_{n}") if template else None
            if index and variable:
                if variable not in point:
                    raise Failed(f"{self.path}: a table on {variable} is not read by this check")
                axes.append((numbers(index[0][0]), point[variable]))
        if not axes:
            return values[0][0]
        if len(axes) == 1:
            row = values[0] if len(values) == 1 else [value[0] for value in values]
            return interpolate(axes[0][0], row, axes[0][1])
        column = [interpolate(axes[1][0], row, axes[1][1]) for row in values]
        return interpolate(axes[0][0], column, axes[0][1])

    def table(self, timing, kind, point):
        tables = timing.find(kind)
        if len(tables) > 1:
            raise Failed(f"{self.path}: an arc has {len(tables)} {kind} tables")
        return self.lookup(tables[0], point) if tables else None


class View(Library):
    def __init__(self, path, top):
        super().__init__(path)
        cell = self.cell(top)
        self.pins = {}
        for pin in cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]:
            self.pins[pin.args[0]] = pin

    def arcs(self, port, kind):
        return [timing for timing in self.pins[port].find("timing") if timing.attrs.get("timing_type") == kind]

    def capacitance(self, port, edge):
        pin = self.pins[port].attrs
        return float(pin.get(f"{edge}_capacitance", pin.get("capacitance", "0")))


class Driver:
    """The cell that sign-off puts before an input, timed into the pin's capacitance."""

    def __init__(self, library, name, pin, transitions):
        self.library = library
        outputs = [item for item in library.cell(name).find("pin") if item.args == [pin]]
        if not outputs:
            raise Failed(f"{library.path}: {name} has no pin {pin}")
        arcs = outputs[0].find("timing")
        if len(arcs) != 1 or arcs[0].attrs.get("timing_sense") not in ("positive_unate", "negative_unate"):
            raise Failed(f"{library.path}: {name}/{pin} is not a buffer or an inverter")
        self.arc = arcs[0]
        self.inverting = self.arc.attrs["timing_sense"] == "negative_unate"
        self.transitions = transitions

    def drive(self, edge, load):
        """Delay and slew of the edge at the port. The timer counts only the
        delay that the load adds to the driver, not the driver's own."""
        before = {"rise": "fall", "fall": "rise"}[edge] if self.inverting else edge
        point = {"input_net_transition": self.transitions[before], "total_output_net_capacitance": load}
        delay = self.library.table(self.arc, f"cell_{edge}", point)
        slew = self.library.table(self.arc, f"{edge}_transition", point)
        if delay is None or slew is None:
            raise Failed(f"{self.library.path}: the driver has no {edge} delay or slew")
        unloaded = self.library.table(self.arc, f"cell_{edge}", dict(point, total_output_net_capacitance=0.0))
        return delay - unloaded, slew


def interpolate(axis, values, x):
    if len(axis) != len(values):
        raise Failed("a table's index and values differ in length")
    if len(axis) == 1:
        return values[0]
    i = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    return values[i - 1] + (values[i] - values[i - 1]) * (x - axis[i - 1]) / (axis[i] - axis[i - 1])


# SDC
def read_sdc(path):
    text = open(path).read().replace("\\\n", " ")
    sdc = {"periods": {}, "sources": {}, "uncertainty": {}, "delays": {}, "loads": {}, "drivers": {},
           "derates": {"early": set(), "late": set()}, "cases": set(), "lines": []}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        sdc["lines"].append((number, line))
        ports = [port for braced, bare in re.findall(r"\[get_ports (?:\{([^}]*)\}|([^\]\s]+))\]", line)
                 for port in (braced or bare).split()]
        if line.startswith("create_clock"):
            name = re.search(r"-name (\S+)", line)
            period = re.search(r"-period (\S+)", line)
            if name and period:
                sdc["periods"][name.group(1)] = float(period.group(1))
                if len(ports) == 1:
                    sdc["sources"][name.group(1)] = ports[0]
        elif line.startswith("set_clock_uncertainty"):
            match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) \{?(\w+)\}?$", line)
            if match:
                sdc["uncertainty"][(match.group(3), match.group(1))] = float(match.group(2))
        elif re.match(r"set_(input|output)_delay ", line):
            value = re.match(r"set_\w+ (\S+)", line).group(1)
            clock = re.search(r"-clock \[get_clocks \{?(\w+)\}?\]", line)
            side = re.search(r" -(min|max) ", line)
            if not (clock and side):
                raise Failed(f"{path}:{number}: a port delay without one clock and -min or -max")
            for port in ports:
                sdc["delays"][(port, side.group(1))] = (clock.group(1), float(value))
        elif line.startswith("set_load"):
            value = re.match(r"set_load (?:-pin_load )?(\S+)", line).group(1)
            for port in ports:
                sdc["loads"][port] = float(value)
        elif line.startswith("set_case_analysis"):
            sdc["cases"].update(ports)
        elif line.startswith("set_driving_cell"):
            options = dict(re.findall(r"-(\w+) \{?([^\s{}]+)\}?", line.split("[get_ports")[0]))
            if "lib_cell" not in options or "pin" not in options or \
                    set(options) - {"lib_cell", "pin", "input_transition_rise", "input_transition_fall"}:
                raise Failed(f"{path}:{number}: a driving cell of a form this check does not read")
            for port in ports:
                sdc["drivers"][port] = (options["lib_cell"], options["pin"],
                                        {"rise": float(options.get("input_transition_rise", 0.0)),
                                         "fall": float(options.get("input_transition_fall", 0.0))})
        elif line.startswith("set_timing_derate"):
            match = re.fullmatch(r"set_timing_derate -(early|late)((?: -cell_delay| -net_delay)*) (\S+)", line)
            if not match:
                raise Failed(f"{path}:{number}: a derate of a form this check does not read")
            sdc["derates"][match.group(1)].add(float(match.group(3)))
    return sdc


def check_sdc(paths, limits):
    faults = []
    for mode, path in paths.items():
        sdc = read_sdc(path)
        for number, line in sdc["lines"]:
            # Braces quote names such as the register pins that hold a '$'
            bare = re.sub(r"\{[^{}]*\}", "{}", line)
            if re.search(r"\$|^set |\bsource\b|at_mean_arrival|mean_clock_arrival|\bexpr\b", bare):
                faults.append(f"{mode}: line {number} is not resolved: {line[:60]}")
                break
        clocks = [clock for clock in limits if mode in clock.get("modes", [mode])]
        for clock in clocks:
            period = sdc["periods"].get(clock["name"])
            if period is None:
                faults.append(f"{mode}: no clock {clock['name']}")
            elif abs(period - clock["period_ns"]) > 1e-3:
                faults.append(f"{mode}: {clock['name']} has a period of {period:g} ns, not {clock['period_ns']:g}")
        if not clocks:
            faults.append(f"{mode}: the limits give no clock for this mode")
        if not sdc["delays"]:
            faults.append(f"{mode}: no port delay")
    report("sdc", faults, f"{len(paths)} modes resolved, with the specification's clock periods")


# An input's setup and hold arcs in the model also stand for the recovery and
# removal checks of the registers that it resets
SIGNOFF_KINDS = {"setup": "setup", "recovery": "setup", "hold": "hold", "removal": "hold",
                 "output setup": "output_setup", "output hold": "output_hold"}


def read_signoff_timing(folder):
    """Reference latency of each clock and the worst sign-off slack at each port."""
    path = os.path.join(folder, "sta.tsv")
    latency, slack = {}, {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "reference":
                latency[fields[1]] = float(fields[3])
            elif fields[0] == "slack" and fields[2] in SIGNOFF_KINDS:
                value = float(fields[4])
                port = fields[5] if fields[2].startswith("output") else fields[6]
                key = (port, SIGNOFF_KINDS[fields[2]])
                slack[key] = min(slack.get(key, value), value)
        except (IndexError, ValueError):
            raise Failed(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
    if not latency or not slack:
        raise Failed(f"{path} has no reference latency or no slack")
    return latency, slack


def check_arcs(views, sdc, unread):
    faults = []
    counted = 0
    for corner, view in views.items():
        for clock in CLOCKS:
            if clock not in view.pins or view.pins[clock].attrs.get("clock") != "true":
                faults.append(f"{corner}: {clock} is not marked as a clock")
        for port, pin in view.pins.items():
            direction = pin.attrs.get("direction")
            timed = (port, "max") in sdc["delays"]
            if port in CLOCKS or port in sdc["cases"] or port in unread or not timed:
                continue
            clock = sdc["delays"][(port, "max")][0]
            if direction == "input":
                kinds = ("setup_rising", "hold_rising")
            elif direction == "output":
                kinds = ("rising_edge",)
            else:
                faults.append(f"{corner}: {port} has direction {direction}")
                continue
            for kind in kinds:
                counted += 1
                if not [arc for arc in view.arcs(port, kind) if arc.attrs.get("related_pin") == clock]:
                    faults.append(f"{corner}: {port} has no {kind} arc from {clock}")
        missing = sorted(port for port, side in sdc["delays"] if side == "max" and port not in view.pins)
        faults += [f"{corner}: {port} is in the SDC but not in the view" for port in missing]
    report("arcs", faults, f"clocks marked and {counted} arcs present at the budgeted ports of "
                           f"{', '.join(views)}")


KINDS = ("setup", "hold", "output_setup", "output_hold")


def derates(sdc):
    factors = {}
    for side, values in sdc["derates"].items():
        if len(values) != 1:
            raise Failed(f"the SDC gives {len(values)} {side} derates, not one for cells and nets")
        factors[side] = next(iter(values))
    return factors["early"], factors["late"]


def read_clock_drive(path, sources):
    """Late and early delay and the slew that the driver gives each clock port, from a path report."""
    found = {}
    for line in open(path):
        match = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+-?[\d.]+\s+\^\s+(\S+) \(in\)$", line)
        if match and match.group(3) in sources:
            found.setdefault(match.group(3), []).append((float(match.group(2)), float(match.group(1))))
    if not found:
        raise Failed(f"{path} gives the driver delay of no clock port")
    return {port: (max(delay for delay, _ in edges), min(delay for delay, _ in edges), max(slew for _, slew in edges))
            for port, edges in found.items()}


def port_slacks(view, cells, sdc, midway, clock_drive):
    """Slack at each budgeted port, timed through the view with sign-off's drivers, loads and
    derates, and the late clock to output of each output."""
    early, late = derates(sdc)
    drivers = {}

    def drive(port, edge):
        if port not in sdc["drivers"]:
            raise Failed(f"the SDC gives {port} no driving cell")
        name, pin, transitions = sdc["drivers"][port]
        key = (name, pin, transitions["rise"], transitions["fall"])
        if key not in drivers:
            drivers[key] = Driver(cells, name, pin, transitions)
        return drivers[key].drive(edge, view.capacitance(port, edge))

    result, outputs = {}, {}
    for port, pin in view.pins.items():
        if (port, "max") not in sdc["delays"] or port in sdc["cases"]:
            continue
        clock, late_delay = sdc["delays"][(port, "max")]
        if clock not in midway:
            raise Failed(f"no reference latency of {clock}")
        if clock not in sdc["periods"] or clock not in sdc["sources"]:
            raise Failed(f"the SDC gives no period or source port of {clock}")
        period = sdc["periods"][clock]
        source = sdc["sources"][clock]
        # The reference register's clock path carries the derates throughout,
        # so its early and late arrivals lie the derates apart about the
        # midway latency that sign-off gives
        reference_late = midway[clock] * 2 * late / (early + late)
        reference_early = midway[clock] * 2 * early / (early + late)
        if source not in clock_drive:
            raise Failed(f"the clock report gives no driver delay of {source}")
        clock_late, clock_early, clock_slew = clock_drive[source]
        # The net's load holds the model's own output pin as well
        load = sdc["loads"].get(port, 0.0) + view.capacitance(port, "rise")
        for arc in pin.find("timing"):
            kind = arc.attrs.get("timing_type")
            if arc.attrs.get("related_pin") != source or kind not in ("setup_rising", "hold_rising", "rising_edge"):
                continue
            minimum = "sdf_cond" in arc.attrs or kind == "hold_rising"
            if minimum and (port, "min") not in sdc["delays"]:
                continue
            early_delay = sdc["delays"].get((port, "min"), (clock, 0.0))[1]
            slacks, arrivals = [], []
            for edge in ("rise", "fall"):
                if kind == "rising_edge":
                    point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
                    value = view.table(arc, f"cell_{edge}", point)
                    if value is None:
                        continue
                    if minimum:
                        slacks.append(clock_early + value - reference_late + early_delay)
                    else:
                        arrivals.append(clock_late + value)
                        slacks.append(period + reference_early - late_delay - arrivals[-1])
                    continue
                delay, slew = drive(port, edge)
                point = {"related_pin_transition": clock_slew, "constrained_pin_transition": slew}
                value = view.table(arc, f"{edge}_constraint", point)
                if value is None:
                    continue
                if minimum:
                    slacks.append(reference_early + early_delay + early * delay - clock_late - value)
                else:
                    slacks.append(period + clock_early - value - (reference_late + late_delay + late * delay))
            if not slacks:
                raise Failed(f"{view.path}: the {kind} arc of {port} has no table")
            key = (port, {"setup_rising": "setup", "hold_rising": "hold"}.get(
                kind, "output_hold" if minimum else "output_setup"))
            if key in result:
                raise Failed(f"{view.path}: {port} has two {key[1].replace('_', ' ')} arcs")
            result[key] = min(slacks)
            if arrivals:
                outputs[port] = max(arrivals)
    return result, outputs


def check_values(views, cells, clock_reports, sdc, timing_dir):
    faults, summary, margins = [], [], []
    outputs = {}
    for corner, view in views.items():
        if corner not in cells:
            raise Failed(f"no cell library of the {corner} corner")
        folders = sorted(name for name in os.listdir(timing_dir) if name.startswith(corner + "_"))
        if len(folders) != 1:
            raise Failed(f"{timing_dir} has {len(folders)} folders of the {corner} corner, not one")
        midway, signoff = read_signoff_timing(os.path.join(timing_dir, folders[0]))
        if corner not in clock_reports:
            raise Failed(f"no report of the clock ports' drivers at the {corner} corner")
        clock_drive = read_clock_drive(clock_reports[corner], set(sdc["sources"].values()))
        slacks, arrivals = port_slacks(view, cells[corner], sdc, midway, clock_drive)
        if not slacks:
            raise Failed(f"{corner}: no budgeted port has an arc")
        for port, arrival in arrivals.items():
            outputs.setdefault(port, {})[corner] = arrival
        least = {}
        for key, slack in sorted(slacks.items()):
            port, kind = key
            name = kind.replace("_", " ")
            if slack < 0:
                faults.append(f"{corner}: {port} misses its {name} budget by {-slack:.3f} ns")
            if key not in signoff:
                continue
            margin = signoff[key] - slack
            if margin < -TOLERANCE:
                faults.append(f"{corner}: {port} {name} reads {slack:.4f} ns in the model and {signoff[key]:.4f} "
                              f"at sign-off, {-1e3 * margin:.1f} ps better")
            if kind not in least or margin < least[kind][0]:
                least[kind] = (margin, port)
        for kind in KINDS:
            if kind not in least:
                faults.append(f"{corner}: no {kind.replace('_', ' ')} slack to compare with sign-off")
        compared = len([key for key in slacks if key in signoff])
        summary.append(f"{corner} {compared}")
        margins.append((corner, least))

    # Clock to output falls from slow through typical to fast
    order = [corner for corner in ("slow", "typ", "fast") if corner in views]
    if len(order) < 2:
        faults.append("fewer than two corners to order")
    for port, values in sorted(outputs.items()):
        present = [corner for corner in order if corner in values]
        for slower, faster in zip(present, present[1:]):
            if values[faster] >= values[slower]:
                faults.append(f"{port} clock to output is {values[faster]:.3f} ns at {faster}, "
                              f"not below {values[slower]:.3f} at {slower}")
    report("values", faults, f"{', '.join(summary)} port checks against sign-off, none better than it by "
                             f"more than {1e3 * TOLERANCE:g} ps")
    print("  Least margin of the models against sign-off, in ps (sign-off slack less model slack)")
    print(("  " + f"{'corner':<8}" + "".join(f"{kind.replace('_', ' '):<24}" for kind in KINDS)).rstrip())
    for corner, least in margins:
        row = [f"{1e3 * least[kind][0]:+.1f} {least[kind][1]}" if kind in least else "none" for kind in KINDS]
        print("  " + f"{corner:<8}" + "".join(f"{text:<24}" for text in row).rstrip())


# CONFIGURATION
# The files that a sign-off configuration includes add up: tables join and
# lists are appended
def read_config(path):
    config = tomllib.load(open(path, "rb"))
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        merge(config, read_config(name))
    return config


def merge(config, other):
    for key, value in other.items():
        if isinstance(config.get(key), dict) and isinstance(value, dict):
            merge(config[key], value)
        elif isinstance(config.get(key), list) and isinstance(value, list):
            config[key] = config[key] + value
        elif key not in config:
            config[key] = value


# REPORT
def report(name, faults, passed):
    if faults:
        print(f"FAIL views {name}: {len(faults)} fault{'s' if len(faults) != 1 else ''}")
        for fault in faults[:40]:
            print(f"  {fault}")
        if len(faults) > 40:
            print(f"  and {len(faults) - 40} more")
        report.failed = True
    else:
        print(f"PASS views {name}: {passed}")


report.failed = False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checks", default=",".join(CHECKS), help="comma-separated subset of " + ",".join(CHECKS))
    parser.add_argument("--top", default="batken_tpr")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--pin-order", help="default: the settings' PIN_ORDER")
    parser.add_argument("--config", default="signoff/batken_tpr_layout.toml",
                        help="the sign-off configuration that holds [power] sources and [[allow]]")
    parser.add_argument("--limits", default="signoff/batken_tpr.limits.toml", help="for the clocks of each mode")
    parser.add_argument("--lef")
    parser.add_argument("--netlist")
    parser.add_argument("--liberty", nargs="*", default=[], metavar="CORNER=FILE")
    parser.add_argument("--sdc", nargs="*", default=[], metavar="MODE=FILE")
    parser.add_argument("--timing", help="sign-off timing folder of the main mode, with one folder a corner")
    parser.add_argument("--cells", nargs="*", default=[], metavar="CORNER=FILE",
                        help="standard-cell Liberty of each corner, for the port drivers")
    parser.add_argument("--clock-drive", nargs="*", default=[], metavar="CORNER=FILE",
                        help="path report of each corner with the driver delay of every clock port")
    args = parser.parse_args()

    checks = args.checks.split(",")
    try:
        unknown = set(checks) - set(CHECKS)
        if unknown:
            raise Failed(f"unknown checks {' '.join(sorted(unknown))}")
        settings = read_settings(args.settings)
        config = read_config(args.config)
        views = {}
        for item in args.liberty:
            corner, _, path = item.partition("=")
            views[corner] = View(path, args.top)
        sdcs = dict(item.partition("=")[::2] for item in args.sdc)
        main_sdc = read_sdc(next(iter(sdcs.values()))) if sdcs else None

        if {"pins", "obstructions", "supply"} & set(checks):
            if not args.lef:
                raise Failed("no LEF given")
            lef = read_lef(args.lef, args.top)
        if "pins" in checks:
            ports = netlist_ports(args.netlist, args.top) if args.netlist else None
            check_pins(lef, settings, args.pin_order or settings["PIN_ORDER"], ports)
        if "obstructions" in checks:
            check_obstructions(lef)
        if "supply" in checks:
            sources = config.get("power", {}).get("sources", {})
            check_supply(lef, settings, {net: [tuple(entry) for entry in entries] for net, entries in sources.items()})
        if {"arcs", "values"} & set(checks) and (not views or main_sdc is None):
            raise Failed("the Liberty checks need Liberty views and the main mode's SDC")
        if "arcs" in checks:
            unread = {name for allow in config.get("allow", []) if allow.get("what") == "unread_input"
                      for name in allow.get("names", [])}
            check_arcs(views, main_sdc, unread)
        if "values" in checks:
            if not args.timing:
                raise Failed("no sign-off timing folder given")
            cells = {corner: Library(path) for corner, _, path in (item.partition("=") for item in args.cells)}
            reports = dict(item.partition("=")[::2] for item in args.clock_drive)
            check_values(views, cells, reports, main_sdc, args.timing)
        if "sdc" in checks:
            if not sdcs:
                raise Failed("no SDC given")
            limits = tomllib.load(open(args.limits, "rb")).get("timing", {}).get("clock", [])
            check_sdc(sdcs, limits)
    except (Failed, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL views: could not run: {error}")
        sys.exit(1)
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
