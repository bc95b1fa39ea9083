import json
import os
import re
import sys

import pya

# Run as klayout -zz -r flow/eco_map.py -rd input_def=DEF -rd patch=JSON -rd output_png=PNG,
# with the settings of the flow in the environment


def fail(message):
    print(f"eco map: {message}")
    sys.exit(1)


# PATCH
record = json.load(open(patch))
taken = set(record["spares"])
flops = {item["spare"] for item in record["registers"]}
nets = set(record["touched_nets"])
if not taken or not nets:
    fail(f"no spare or net in {patch}")

# LEF AND DEF
lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
sizes = {}
for path in lef_files[1:]:
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                          open(path).read(), re.S | re.M):
        sizes[name] = (float(width), float(height))

units = None
die = None
places = []
wires = []
section = None
current = None
with open(input_def) as text:
    statement = ""
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            values = [int(value) / units for value in re.findall(r"-?\d+", line)]
            die = pya.DBox(*values)
        elif re.match(r"^(COMPONENTS|NETS) ", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section:
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", statement)
                if match:
                    places.append((match.group(1).replace("\\", ""), match.group(2),
                                   int(match.group(3)) / units, int(match.group(4)) / units, match.group(5)))
            else:
                name = re.match(r"\s*- (\S+)", statement).group(1).replace("\\", "")
                if name in nets:
                    for segment in re.split(r"\+ ROUTED|NEW", statement)[1:]:
                        points = []
                        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                            last = points[-1] if points else (0, 0)
                            points.append((last[0] if x == "*" else int(x) / units,
                                           last[1] if y == "*" else int(y) / units))
                        if len(points) > 1:
                            wires.append(points)
            statement = ""
if die is None or not places:
    fail(f"no die or components in {input_def}")

# PICTURE LAYERS
styles = [
    ("outline", 0x808080, 0x000000),
    ("macros", 0x404040, 0x606060),
    ("cells", 0x262626, 0x262626),
    ("spares", 0x707070, 0x909090),
    ("wires", 0x40ff60, 0x40ff60),
    ("taken", 0xffe000, 0xffffff),
    ("flops", 0xff3030, 0xffffff),
]
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("eco")
layers = {name: picture.layer(number, 0) for number, (name, _, _) in enumerate(styles, 1)}
marker = float(os.environ.get("PICTURE_MARKER_UM", "14"))
canvas.shapes(layers["outline"]).insert(pya.DPath([die.p1, pya.DPoint(die.right, die.bottom), die.p2,
                                                   pya.DPoint(die.left, die.top), die.p1], marker / 2))
found = 0
for name, master, x, y, _ in places:
    if master not in sizes or "fill" in master:
        continue
    box = pya.DBox(x, y, x + sizes[master][0], y + sizes[master][1])
    point = box.center()
    if master.startswith("RM_"):
        canvas.shapes(layers["macros"]).insert(box)
    elif name in flops:
        canvas.shapes(layers["flops"]).insert(pya.DBox(point, point).enlarged(marker, marker))
        found += 1
    elif name in taken:
        canvas.shapes(layers["taken"]).insert(pya.DBox(point, point).enlarged(marker * 0.7, marker * 0.7))
        found += 1
    elif name.startswith("spare_") and not name.startswith("spare_tie_"):
        canvas.shapes(layers["spares"]).insert(pya.DBox(point, point).enlarged(marker / 4, marker / 4))
    else:
        canvas.shapes(layers["cells"]).insert(box)
for points in wires:
    canvas.shapes(layers["wires"]).insert(pya.DPath([pya.DPoint(*point) for point in points], marker / 5))
if found != len(taken):
    fail(f"{found} of {len(taken)} taken spares found in {input_def}")

# RENDERING
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, (name, fill, frame) in enumerate(styles, 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(die.enlarged(marker, marker))
width = int(os.environ.get("PICTURE_WIDTH", "1000"))
height = round(width * die.height() / die.width())
view.save_image(output_png, width, height)
print(f"eco map: {output_png} with {found} taken spares and {len(wires)} wire pieces of {len(nets)} nets")
