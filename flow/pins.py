#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from floorplan import outline, read_settings  # noqa: E402

PIN_LENGTH = 1.0


def netlist_ports(path, top):
    text = open(path).read()
    body = re.search(r"\bmodule\s+\\?%s\b(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not body:
        sys.exit(f"pins: module {top} not found in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
            body.group(1), re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def expand(entry):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", entry)
    if not match:
        return [entry]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_order(path):
    edges = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] in ("west", "east", "south", "north"):
            if len(words) != 3:
                sys.exit(f"pins: {path}:{number}: an edge line needs a start and an end")
            edges.append((words[0], float(words[1]), float(words[2]), []))
        elif len(words) == 1 and edges:
            edges[-1][3].extend(expand(words[0]))
        else:
            sys.exit(f"pins: {path}:{number}: cannot read '{line}'")
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default=os.environ.get("DESIGN", "batken_tpr"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    die, _ = outline(settings)
    pitch_x = float(settings["TRACK_PITCH_X"])
    pitch_y = float(settings["TRACK_PITCH_Y"])
    ports = netlist_ports(args.netlist, args.top)
    edges = read_order(settings["PIN_ORDER"])

    placed = [pin for edge in edges for pin in edge[3]]
    twice = sorted({pin for pin in placed if placed.count(pin) > 1})
    unknown = sorted(set(placed) - set(ports))
    missing = sorted(set(ports) - set(placed))
    for problem, pins in (("listed twice", twice), ("not in the netlist", unknown),
                          ("not in the pin order", missing)):
        if pins:
            sys.exit(f"pins: {len(pins)} ports {problem}: {' '.join(pins[:8])}")

    commands = []
    for edge, start, end, pins in edges:
        vertical_edge = edge in ("west", "east")
        length = die[3] if vertical_edge else die[2]
        pitch = pitch_y if vertical_edge else pitch_x
        step = (end - start) * length / len(pins)
        for index, pin in enumerate(pins):
            along = round((start * length + (index + 0.5) * step) / pitch) * pitch
            if vertical_edge:
                layer = settings["IO_PLACER_H"]
                x = die[0] if edge == "west" else die[2]
                location, size = (x, along), (PIN_LENGTH, 0.2)
            else:
                layer = settings["IO_PLACER_V"]
                y = die[1] if edge == "south" else die[3]
                location, size = (along, y), (0.2, PIN_LENGTH)
            commands.append(
                "place_pin -pin_name {%s} -layer %s -location {%.2f %.2f} "
                "-pin_size {%.2f %.2f} -force_to_die_boundary"
                % (pin, layer, location[0], location[1], size[0], size[1]))
    with open(args.output, "w") as out:
        out.write("\n".join(commands) + "\n")
    print(f"pins: {len(commands)} ports on {len(edges)} edges")


if __name__ == "__main__":
    main()
