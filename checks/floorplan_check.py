#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from floorplan import outline, read_settings  # noqa: E402

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CLOCK_PORTS = ("core_clk", "hclk", "tck")

# Macro roles of the tables: master, orientation, side that the pins face
TABLE_ROLES = {
    "coef_table": ("RM_IHPSG13_1P_64x64_c2_bm_bist", "N", "south"),
    "table_even": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "N", "south"),
    "table_odd": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "FS", "north"),
}

# Port edges of the floorplan
PORT_EDGES = [
    ("fm_*", "west"), ("core_clk", "west"), ("core_rst_n", "west"),
    ("bp_*", "east"),
    ("ahb_*", "south"), ("hclk", "south"), ("hresetn", "south"),
    ("scan_*", "south"), ("test_mode", "south"),
    ("tck", "south"), ("trst_n", "south"), ("tms", "south"), ("tdi", "south"), ("tdo", "south"),
]

# Supply taps by net: sixths of the width on each edge
TAPS = {
    "VDD": {"north": (1, 3, 5), "south": (2, 4)},
    "VSS": {"north": (2, 4), "south": (1, 3, 5)},
}


class Failed(Exception):
    pass


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            signal_y = []
            for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INOUT"
                if "USE POWER" in pin_body or "USE GROUND" in pin_body or "!" in pin:
                    continue
                for rect in re.findall(r"RECT\s+([-\d. ]+);", pin_body):
                    values = [float(v) for v in rect.split()]
                    signal_y.append((values[1] + values[3]) / 2)
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
                "pin_y": sum(signal_y) / len(signal_y) if signal_y else None,
            }
    return macros


# DEF
def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        raise Failed(f"the DEF has no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Failed("the DEF has no units or die area")
    scale = float(units.group(1))
    design = {"die": tuple(int(v) / scale for v in die.groups())}

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise Failed("the DEF has no rows")
    row_boxes = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x) / scale, int(y) / scale
        row_boxes.append((x, y, x + int(count_x) * int(step_x) / scale, y + int(count_y) * int(step_y) / scale))
    design["rows"] = row_boxes

    components = {}
    for statement in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise Failed(f"cannot read the component '{statement[:60]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        components[unescape(name)] = {
            "master": master,
            "placed": bool(place),
            "origin": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in section(text, "PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise Failed(f"cannot read the pin '{statement[:60]}'")
        name, net, rest = match.groups()
        shapes = []
        for port in re.split(r"\+\s+PORT", rest):
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if layer and place:
                cx, cy = int(place.group(1)), int(place.group(2))
                x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
                shapes.append((layer.group(1), ((cx + x0) / scale, (cy + y0) / scale,
                                                (cx + x1) / scale, (cy + y1) / scale)))
        pins[unescape(name)] = {"net": unescape(net), "shapes": shapes, "special": "+ SPECIAL" in rest}
    design["pins"] = pins

    nets = {}
    wiring_layers = set()
    for statement in section(text, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise Failed(f"cannot read the net '{statement[:60]}'")
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        nets[unescape(name)] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        wiring_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", rest))
    design["nets"] = nets
    design["wiring_layers"] = wiring_layers
    return design


# GEOMETRY
def placed_box(component, lef):
    width, height = lef[component["master"]]["size"]
    x, y = component["origin"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def distance(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return math.hypot(dx, dy)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_side(macro, orient):
    low = macro["pin_y"] < macro["size"][1] / 2
    flipped = orient in ("S", "FS")
    return "south" if low != flipped else "north"


def edge_of(box, die, tolerance=0.01):
    if abs(box[0] - die[0]) < tolerance:
        return "west"
    if abs(box[2] - die[2]) < tolerance:
        return "east"
    if abs(box[1] - die[1]) < tolerance:
        return "south"
    if abs(box[3] - die[3]) < tolerance:
        return "north"
    return None


# ROLES
# The banks stand in two rows of BANK_COLUMNS, view 0 above at N with pins
# south and view 1 below at FS with pins north, bank index columns * view
# + column. The bank is the one two-port macro of the level's LEF list.
def macro_roles(settings, lef):
    additional = read_lef(settings["ADDITIONAL_LEFS"].split())
    banks = [name for name in additional if name.startswith("RM_IHPSG13_2P_")]
    if len(banks) != 1:
        raise Failed(f"{len(banks)} two-port macros in ADDITIONAL_LEFS, one bank expected")
    columns = int(settings["BANK_COLUMNS"])
    roles = dict(TABLE_ROLES)
    for view, (orient, side) in enumerate((("N", "south"), ("FS", "north"))):
        for column in range(columns):
            roles[f"bank_{columns * view + column}"] = (banks[0], orient, side)
    return roles, columns


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
        if not ok:
            self.failures += 1


def check_utilization(report, settings, design, lef):
    die, core = outline(settings)
    if any(abs(a - b) > 0.01 for a, b in zip(die, design["die"])):
        raise Failed(f"the DEF's die {design['die']} is not the outline {die} of the settings")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in design["components"].values():
        width, height = lef[component["master"]]["size"]
        area += width * height
    utilization = 100 * area / core_area
    target = float(settings["CORE_UTILIZATION"])
    tolerance = float(settings["CORE_UTILIZATION_TOLERANCE"])

    # Width of the 2:1 outline that this placed area fills to the target
    low, high = 500.0, 10000.0
    while high - low > 0.5:
        width = (low + high) / 2
        _, fitted = outline({**settings, "DIE_WIDTH": str(width)})
        if 100 * area / ((fitted[2] - fitted[0]) * (fitted[3] - fitted[1])) > target:
            low = width
        else:
            high = width
    report.item("utilization", abs(utilization - target) <= tolerance,
                f"{utilization:.1f}% of the core (cells and macros), target {target:.0f} +/- {tolerance:.0f},"
                f" met by DIE_WIDTH {math.ceil(high)}")
    return core


def find_macros(report, design, lef, roles):
    macros = {}
    for name, component in design["components"].items():
        if lef[component["master"]]["class"] != "BLOCK":
            continue
        role = None
        match = re.search(r"(?:^|\.)u_bank_(\d+)\.", name)
        if match:
            role = f"bank_{match.group(1)}"
        match = re.search(r"(?:^|\.)u_table_(even|odd)\.", name)
        if match:
            role = f"table_{match.group(1)}"
        if re.search(r"(?:^|\.)u_coef_table\.", name):
            role = "coef_table"
        if role is None or role in macros:
            report.item("macro names", False, f"{name} ({component['master']}) has no place of its own")
            continue
        macros[role] = (name, component)
    missing = sorted(set(roles) - set(macros))
    report.item("macros", not missing, f"{len(macros)} of {len(roles)} found"
                + (f", missing {' '.join(missing)}" if missing else ""))
    return macros


def check_macros(report, settings, design, lef, macros, core, roles, columns):
    halo = float(settings["MACRO_PLACE_HALO"])
    spacing = float(settings["MACRO_SPACING"])
    channel = float(settings["BANK_CHANNEL"])
    boxes = {}
    for role, (name, component) in sorted(macros.items()):
        if role not in roles:
            report.item("macro " + role, False, f"{name} ({component['master']}) is no macro of the floorplan")
            continue
        master, orient, side = roles[role]
        if not component["placed"]:
            report.item("macro placement", False, f"{name} is not placed")
            continue
        box = placed_box(component, lef)
        boxes[role] = box
        facing = pin_side(lef[component["master"]], component["orient"])
        report.item("macro " + role, component["master"] == master and component["orient"] == orient
                    and facing == side,
                    f"{component['master']} at {box[0]:.1f} {box[1]:.1f}, {component['orient']}, pins {facing}")
        inside = min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        if inside < halo - 0.01:
            report.item("macro in core", False, f"{role} is {inside:.1f} um inside the core, halo {halo}")

    # Neighbours
    roles = sorted(boxes)
    closest = min((distance(boxes[a], boxes[b]), a, b) for i, a in enumerate(roles) for b in roles[i + 1:])
    report.item("macro spacing", closest[0] >= spacing - 0.01,
                f"closest pair {closest[1]} and {closest[2]} at {closest[0]:.2f} um, at least {spacing}")

    # Bands and rows
    if set(boxes) == set(roles):
        problems = []
        lower = f"bank_{columns}"
        for view in (0, 1):
            row = [boxes[f"bank_{columns * view + k}"] for k in range(columns)]
            if any(row[k][0] >= row[k + 1][0] for k in range(columns - 1)):
                problems.append(f"view {view} banks not west to east by row class")
        if not boxes["bank_0"][1] > boxes[lower][3]:
            problems.append("view 0 row not above view 1 row")
        gap = boxes["bank_0"][1] - boxes[lower][3]
        if abs(gap - channel) > 0.1 * channel:
            problems.append(f"bank channel {gap:.1f} um, planned {channel}")
        if boxes["bank_0"][0] - core[0] > halo + 1:
            problems.append("banks do not start at the west edge")
        for role, band in (("coef_table", "north"), ("table_even", "north"), ("table_odd", "south")):
            margin = core[3] - boxes[role][3] if band == "north" else boxes[role][1] - core[1]
            if margin > halo + 4:
                problems.append(f"{role} not at the {band} edge")
        for role in ("table_even", "table_odd"):
            if core[2] - boxes[role][2] > halo + 1:
                problems.append(f"{role} not at the east end")
        bank_east = max(boxes[f"bank_{k}"][2] for k in range(2 * columns))
        if not (boxes["table_even"][0] > boxes["coef_table"][2] and boxes["coef_table"][0] < bank_east):
            problems.append("coefficient table not in the middle of the north band")
        report.item("bands", not problems, "; ".join(problems) or
                    f"banks {boxes['bank_0'][0]:.0f} to {bank_east:.0f} um, channel {gap:.1f} um")

    # Keep-outs
    intruders = []
    for name, component in design["components"].items():
        if lef[component["master"]]["class"] == "BLOCK" or not component["placed"]:
            continue
        box = placed_box(component, lef)
        for role, macro_box in boxes.items():
            grown = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
            if overlaps(box, grown):
                intruders.append(f"{name} at {role}")
    report.item("keep-outs", not intruders,
                f"{len(intruders)} cells within {halo} um of a macro" + (f", such as {intruders[0]}" if intruders else ""))


def check_pins(report, design):
    die = design["die"]
    wrong = []
    unplaced = []
    count = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        count += 1
        if not pin["shapes"]:
            unplaced.append(name)
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, die)
        base = name.split("[")[0]
        expected = next((side for pattern, side in PORT_EDGES if fnmatch.fnmatch(base, pattern)), None)
        if expected is None or edge != expected or layer not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {edge} {layer}, planned {expected}")
    report.item("pin edges", not wrong and not unplaced and count > 0,
                f"{count} ports" + (f", {len(wrong)} off their edge, such as {wrong[0]}" if wrong else "")
                + (f", {len(unplaced)} unplaced" if unplaced else ""))

    width = die[2] - die[0]
    for net, edges in TAPS.items():
        pin = design["pins"].get(net)
        shapes = pin["shapes"] if pin else []
        found = sorted((edge_of(box, die), round(((box[0] + box[2]) / 2 - die[0]) * 6 / width, 3), layer)
                       for layer, box in shapes)
        planned = sorted((edge, float(sixth), "TopMetal2") for edge, sixths in edges.items() for sixth in sixths)
        report.item("taps " + net, found == planned,
                    ", ".join(f"{edge} {sixth:g}W/6 {layer}" for edge, sixth, layer in found) or "none")


def check_layers(report, settings, design):
    low = settings["MIN_ROUTING_LAYER"]
    high = settings["MAX_ROUTING_LAYER"]
    ok = low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1] and \
        SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
    above = sorted(design["wiring_layers"] - set(SIGNAL_LAYERS))
    report.item("routing layers", ok and not above,
                f"signals on {low} to {high}" + (f", wires on {' '.join(above)}" if above else "")
                + ("" if design["wiring_layers"] else ", no signal wiring yet"))


def check_scan(report, settings, design, lef):
    components = design["components"]
    scan_masters = {pair.split(":")[1] for pair in settings["SCAN_FLOP_MAP"].split()}
    plain_masters = {pair.split(":")[0] for pair in settings["SCAN_FLOP_MAP"].split()}
    pins_of = {}
    driver_of = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                continue
            pins_of[(inst, pin)] = net
            if lef[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                driver_of[net] = (inst, pin)
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def is_buffer(master):
        return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None

    def loads_through_buffers(net):
        reached, ports, todo, seen = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                    continue
                master = components[inst]["master"]
                if pin == "SCD" and master in scan_masters:
                    reached.append(inst)
                elif is_buffer(master) and lef[master]["pins"].get(pin) == "INPUT":
                    out = pins_of.get((inst, "X"), pins_of.get((inst, "Y")))
                    if out:
                        todo.append(out)
        return reached, ports

    def root_port(net, through):
        for _ in range(200):
            ports = [pin for inst, pin in design["nets"].get(net, []) if inst == "PIN"]
            if ports:
                return ports[0]
            driver = driver_of.get(net)
            if driver is None:
                return None
            inst = driver[0]
            master = components[inst]["master"]
            source = next((pin for pin in through(master) if (inst, pin) in pins_of), None)
            if source is None:
                return None
            net = pins_of[(inst, source)]
        return None

    def clock_inputs(master):
        if is_buffer(master):
            return ["A"]
        if "lgcp" in master:
            return ["CLK"]
        return []

    leftover = [name for name, c in components.items() if c["master"] in plain_masters]
    report.item("scan flops", not leftover,
                f"{sum(c['master'] in scan_masters for c in components.values())} scan flops"
                + (f", {len(leftover)} plain flops left, such as {leftover[0]}" if leftover else ""))

    expected = []
    for entry in settings["SCAN_CHAINS"].split():
        clock, count = entry.split(":")
        expected += [clock] * int(count)
    scan_in = settings["SCAN_IN_PORT"]
    scan_out = settings["SCAN_OUT_PORT"]
    no_end = settings["SCAN_NO_CHAIN_END"]
    on_chain = {}
    lengths = {}
    for index, clock in enumerate(expected):
        net = port_net.get(f"{scan_in}[{index}]")
        chain = []
        problem = None
        while net is not None and problem is None:
            flops, ports = loads_through_buffers(net)
            if f"{scan_out}[{index}]" in ports and not flops:
                break
            if len(flops) != 1:
                problem = f"{len(flops)} scan inputs after {chain[-1] if chain else scan_in}"
                break
            flop = flops[0]
            if flop in on_chain:
                problem = f"{flop} is on chains {on_chain[flop]} and {index}"
                break
            on_chain[flop] = index
            chain.append(flop)
            net = pins_of.get((flop, "Q"))
        if net is None and problem is None:
            problem = f"chain ends at {chain[-1] if chain else scan_in} without reaching {scan_out}[{index}]"
        domains = {root_port(pins_of.get((flop, "CLK")), clock_inputs) for flop in chain}
        if problem is None and domains != {clock}:
            problem = f"clocked by {' '.join(sorted(str(d) for d in domains))}, planned {clock}"
        if problem is None and chain and fnmatch.fnmatch(chain[-1], no_end):
            problem = f"ends on the synchronizer stage {chain[-1]}"
        lengths[index] = len(chain)
        report.item(f"scan chain {index}", problem is None and chain,
                    problem or f"{len(chain)} flops on {clock}")

    # Spare flops stay off the chains, with their scan pins tied
    spares = {name for name, c in components.items() if c["master"] in scan_masters and name.startswith("spare_")}
    off_chain = [name for name, c in components.items()
                 if c["master"] in scan_masters and name not in on_chain and name not in spares]
    report.item("scan coverage", not off_chain,
                f"{len(on_chain)} flops on chains, {len(spares)} spare flops left out"
                + (f", {len(off_chain)} off, such as {off_chain[0]}" if off_chain else ""))

    enable = settings["SCAN_ENABLE_PORT"]
    wrong_enable = [name for name, c in components.items() if c["master"] in scan_masters and name not in spares
                    and root_port(pins_of.get((name, "SCE")), lambda m: ["A"] if is_buffer(m) else []) != enable]
    report.item("scan enable", not wrong_enable,
                f"SCE of every chained scan flop from {enable}" if not wrong_enable else
                f"{len(wrong_enable)} flops not on {enable}, such as {wrong_enable[0]}")

    core_chains = [lengths[i] for i, clock in enumerate(expected) if clock == expected[0]]
    if core_chains:
        spread = max(core_chains) - min(core_chains)
        report.item("scan balance", spread <= max(2, 0.02 * max(core_chains)),
                    f"{expected[0]} chains of {min(core_chains)} to {max(core_chains)} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        lef = read_lef([settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split())
        design = read_def(args.def_file)
        unknown = sorted({c["master"] for c in design["components"].values()} - set(lef))
        if unknown:
            raise Failed(f"no LEF for {' '.join(unknown)}")
        roles, columns = macro_roles(settings, lef)
        core = check_utilization(report, settings, design, lef)
        macros = find_macros(report, design, lef, roles)
        check_macros(report, settings, design, lef, macros, core, roles, columns)
        check_pins(report, design)
        check_layers(report, settings, design)
        check_scan(report, settings, design, lef)
    except (Failed, KeyError, OSError, ValueError) as error:
        print(f"FAIL  floorplan check could not run: {error}")
        sys.exit(1)
    print(f"floorplan check: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
