#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


class Failed(Exception):
    pass


# TECHNOLOGY LEF
def read_technology(path):
    text = open(path).read()
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", body, re.M)
        layers[name] = {"type": kind.group(1), "width": float(width.group(1)) if width else None,
                        "limit_ma": float(limit.group(1)) if limit else None}
    vias = read_lef_vias(text, layers)
    return layers, vias


def read_lef_vias(text, layers):
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
        cut, cuts = None, 0
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)", body):
            if layers.get(layer, {}).get("type") == "CUT":
                cut, cuts = layer, len(re.findall(r"RECT", rects))
        if cut:
            vias[name] = {"cut": cut, "cuts": cuts}
    return vias


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
            depth, index = 1, match.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            body = text[match.end():index].split("test_cell", 1)[0]
            pins = {}
            for pin, pin_body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)", body, re.S):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                capacitance = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", pin_body)
                if direction and pin not in pins:
                    pins[pin] = {"direction": direction.group(1),
                                 "function": function.group(1).replace(" ", "") if function else None,
                                 "capacitance": float(capacitance.group(1)) if capacitance else 0.0}
            cells[match.group(1)] = pins
    if not cells:
        raise Failed("no Liberty cell was read")
    return cells


def repeater(pins):
    inputs = [pin for pin, entry in pins.items() if entry["direction"] == "input"]
    outputs = [pin for pin, entry in pins.items() if entry["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = pins[outputs[0]]["function"]
    if function in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'", f"({inputs[0]})'"):
        return inputs[0], outputs[0]
    return None


# DEF
def statements(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        raise Failed(f"the DEF has no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path, layers):
    text = open(path).read()
    scale = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))

    rules = {}
    if re.search(r"^NONDEFAULTRULES", text, re.M):
        for statement in statements(text, "NONDEFAULTRULES"):
            name = re.match(r"-\s+(\S+)", statement).group(1)
            rules[name] = {layer: int(width) / scale
                           for layer, width in re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", statement)}

    vias = {}
    if re.search(r"^VIAS", text, re.M):
        for statement in statements(text, "VIAS"):
            name = re.match(r"-\s+(\S+)", statement).group(1)
            generated = re.search(r"\+\s+LAYERS\s+\S+\s+(\S+)\s+\S+", statement)
            if generated:
                rowcol = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", statement)
                vias[name] = {"cut": generated.group(1),
                              "cuts": int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1}
            else:
                rects = re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", statement)
                cuts = [layer for layer in rects if layers.get(layer, {}).get("type") == "CUT"]
                if not cuts:
                    raise Failed(f"the DEF via {name} has no cut")
                vias[name] = {"cut": cuts[0], "cuts": len(cuts)}

    components = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        components[match.group(1)] = match.group(2)

    pins = {}
    for statement in statements(text, "PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if match:
            pins[match.group(1)] = match.group(2)

    nets = {}
    for statement in statements(text, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", rest)
        nets[name] = {"terminals": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head),
                      "rule": rule.group(1) if rule else None,
                      "wiring": wiring(rest, scale)}
    return scale, rules, vias, components, pins, nets


def wiring(text, scale):
    """Segments (layer, length in um, taper) and vias (name) of a net's routing."""
    segments, vias = [], []
    for element in re.split(r"(?:\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+", text)[1:]:
        element = re.split(r"\+\s+(?:SOURCE|USE|WEIGHT|PROPERTY|NONDEFAULTRULE|SHIELDNET|PATTERN)\b", element)[0]
        parts = re.match(r"(\S+)\s*(.*)", element, re.S)
        layer, rest = parts.group(1), parts.group(2)
        taper = bool(re.search(r"\bTAPER\b", rest))
        if re.search(r"\bTAPERRULE\b|\bSTYLE\b", rest):
            raise Failed(f"a wire on {layer} has a taper rule or style, which this check does not read")
        rest = re.sub(r"\bTAPER\b|\+\s+MASK\s+\d+|\bMASK\s+\d+", " ", rest)
        rest = re.sub(r"\bRECT\s*\([^)]*\)(\s*\([^)]*\))?", " ", rest)
        last = None
        for point, word in re.findall(r"\(\s*([-\d*]+\s+[-\d*]+)(?:\s+[-\d]+)?\s*\)|(\S+)", rest):
            if point:
                x, y = point.split()
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None and (x, y) != last:
                    segments.append((layer, (abs(x - last[0]) + abs(y - last[1])) / scale, taper,
                                     (last[0] / scale, last[1] / scale)))
                last = (x, y)
            elif word == "VIRTUAL":
                last = None
            else:
                vias.append(word)
        if last is None and not segments:
            raise Failed(f"cannot read the wire '{element[:60]}'")
    return segments, vias


# PARASITICS
def read_layer_capacitance(path):
    text = open(path).read()
    per_layer = {layer: float(value) for layer, value in
                 re.findall(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+\S+\s+-capacitance\s+(\S+)", text)}
    clock = re.search(r"set_wire_rc\s+-clock\s+-resistance\s+\S+\s+-capacitance\s+(\S+)", text)
    if not per_layer or not clock:
        raise Failed(f"{path} gives no layer or clock wire capacitance")
    # A layer below the clock wire figure (Metal1 is a placeholder) takes the clock figure
    return {layer: max(value, float(clock.group(1))) for layer, value in per_layer.items()}, float(clock.group(1))


def read_spef(path, nets):
    text = open(path).read()
    unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+(\w+)", text, re.M)
    if not unit:
        raise Failed(f"{path} has no capacitance unit")
    factor = float(unit.group(1)) * {"FF": 1e-15, "PF": 1e-12}[unit.group(2).upper()]
    names = {number: name for number, name in re.findall(r"^\*(\d+)\s+(\S+)", text, re.M)}
    found = {}
    for net, total in re.findall(r"^\*D_NET\s+(\S+)\s+([\d.eE+-]+)", text, re.M):
        name = names.get(net.lstrip("*"), net) if net.startswith("*") else net
        if name in nets:
            found[name] = float(total) * factor
    missing = [net for net in nets if net not in found]
    if missing:
        raise Failed(f"{path} has no parasitics of {' '.join(missing)}")
    return found


# TRUNK
def trunk(port, pins, nets, components, cells):
    """Nets from the clock pin through single repeaters to the first branch."""
    if port not in pins:
        raise Failed(f"the DEF has no pin {port}")
    net, chain = pins[port], []
    while True:
        if net not in nets:
            raise Failed(f"the DEF has no net {net}")
        chain.append(net)
        loads = []
        for instance, pin in nets[net]["terminals"]:
            if instance == "PIN":
                continue
            master = components.get(instance)
            if master is None:
                raise Failed(f"the net {net} names the unknown instance {instance}")
            entry = cells.get(master, {}).get(pin)
            if entry is None:
                raise Failed(f"no Liberty pin {master}/{pin}")
            if entry["direction"] == "input":
                loads.append((instance, master))
        if len(loads) != 1 or repeater(cells[loads[0][1]]) is None:
            return chain, loads
        instance, master = loads[0]
        output = repeater(cells[master])[1]
        following = [name for name, entry in nets.items() if (instance, output) in entry["terminals"]]
        if len(following) != 1:
            raise Failed(f"the output of {instance} is on {len(following)} nets")
        net = following[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rc", help="layer capacitance per um (set_layer_rc), used without --spef")
    parser.add_argument("--spef")
    parser.add_argument("--port", default="core_clk")
    parser.add_argument("--pieces", action="store_true", help="list every routed piece of the trunk")
    parser.add_argument("--frequency-mhz", type=float, required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--derate", type=float, default=0.6, help="share of the LEF DC limit allowed")
    parser.add_argument("--width-factor", type=float, default=2.0, help="times the minimum width")
    parser.add_argument("--pin-access-um", type=float, default=1.5,
                        help="longest tapered piece at a pin that counts as the pin's access")
    parser.add_argument("--trunk-layers", nargs="+", default=["Metal4", "Metal5"],
                        help="layers the trunk is routed on; shorter pieces below them drop to pins")
    args = parser.parse_args()
    if not args.spef and not args.rc:
        parser.error("give --spef or --rc")

    try:
        layers, lef_vias = read_technology(args.tech_lef)
        cells = read_liberty(args.liberty)
        scale, rules, def_vias, components, pins, nets = read_def(args.def_path, layers)
        chain, branches = trunk(args.port, pins, nets, components, cells)
        capacitance = read_spef(args.spef, chain) if args.spef else {}
        per_layer = {} if args.spef else read_layer_capacitance(args.rc)[0]

        narrow, access, worst, report, pieces = [], [], (0.0, ""), [], []
        for net in chain:
            segments, vias = nets[net]["wiring"]
            if not segments:
                raise Failed(f"the trunk net {net} has no routed wire")
            rule = rules.get(nets[net]["rule"], {}) if nets[net]["rule"] else {}
            if nets[net]["rule"] and nets[net]["rule"] not in rules:
                raise Failed(f"the net {net} names the unknown rule {nets[net]['rule']}")

            # Extracted wire capacitance holds no pin loads, so they are added in both cases
            load = 0.0
            for instance, pin in nets[net]["terminals"]:
                if instance != "PIN":
                    load += cells[components[instance]][pin]["capacitance"] * 1e-12
            if args.spef:
                capacitance[net] += load
            else:
                wire = sum(length * per_layer.get(layer, 0.0) for layer, length, _, _ in segments) * 1e-12
                capacitance[net] = wire + load
            current = capacitance[net] * args.volts * args.frequency_mhz * 1e6

            lengths = defaultdict(float)
            for layer, length, taper, start in segments:
                if layer not in layers or layers[layer]["width"] is None:
                    raise Failed(f"the layer {layer} has no minimum width in the technology LEF")
                width = layers[layer]["width"] if taper else rule.get(layer, layers[layer]["width"])
                lengths[layer] += length
                # The router narrows a wire to the pin's width where it enters a pin
                # (TAPER), and drops from the trunk layers to a pin at the least width.
                # Such short pieces belong to the pin, are listed, and are still held
                # to the current limit at their own width.
                if width < args.width_factor * layers[layer]["width"] - 1e-6:
                    place = f"{net} {layer} {width:g} um from ({start[0]:.2f}, {start[1]:.2f}), {length:.2f} um"
                    drop = taper or layer not in args.trunk_layers
                    if drop and length <= args.pin_access_um:
                        access.append(place)
                    else:
                        narrow.append(place)
                if layers[layer]["limit_ma"] is None:
                    raise Failed(f"{layer} has no DC limit in the technology LEF")
                ratio = current / (args.derate * layers[layer]["limit_ma"] * 1e-3 * width)
                worst = max(worst, (ratio, f"{net} {layer} {width:g} um"))
                pieces.append(f"{net} {layer} {width:g} um wide, {length:.2f} um from ({start[0]:.2f}, "
                              f"{start[1]:.2f}), {current * 1e3:.3f} mA, {100 * ratio:.1f}% of the derated limit")
            for via in vias:
                entry = def_vias.get(via) or lef_vias.get(via)
                if entry is None:
                    raise Failed(f"the via {via} of {net} is in neither the DEF nor the technology LEF")
                limit = layers[entry["cut"]]["limit_ma"]
                if limit is None:
                    raise Failed(f"{entry['cut']} has no DC limit in the technology LEF")
                ratio = current / (args.derate * limit * 1e-3 * entry["cuts"])
                worst = max(worst, (ratio, f"{net} {via} ({entry['cuts']} cuts)"))
            report.append(f"  {net}: {capacitance[net] * 1e15:.1f} fF, {current * 1e3:.3f} mA average, "
                          + ", ".join(f"{layer} {length:.0f} um" for layer, length in sorted(lengths.items())))
    except (Failed, OSError, ValueError, AttributeError, KeyError) as error:
        print(f"FAIL clock trunk: could not run: {error}")
        sys.exit(1)

    for line in report:
        print(line)
    print(f"  first branch: {len(branches)} loads of {chain[-1]}")
    if args.pieces:
        for line in pieces:
            print(f"  piece: {line}")
    for line in access:
        print(f"  pin access: {line}")
    for line in narrow[:20]:
        print(f"  narrow: {line}")
    passed = not narrow and worst[0] <= 1.0
    print(f"{'PASS' if passed else 'FAIL'} clock trunk: {len(chain)} nets, {len(narrow)} segments under "
          f"{args.width_factor:g} times minimum width ({len(access)} pin accesses of at most {args.pin_access_um:g} um "
          f"left out), worst current {100 * worst[0]:.1f}% of {100 * args.derate:g}% "
          f"of the LEF DC limit ({worst[1]}) at {args.frequency_mhz:g} MHz and {args.volts:g} V")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
