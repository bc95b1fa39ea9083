import fnmatch
import os
import re
import sys

import pya

# Run as klayout -zz -r flow/spares_map.py -rd input_def=DEF -rd output_png=PNG,
# with the settings of the flow in the environment


def fail(message):
    print(f"spares map: {message}")
    sys.exit(1)


# LEF AND DEF
# Only the placed cells and their names are read, not the wires. The
# reader gives the cells no outline, so each one's size comes from its LEF.
lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
sizes = {}
for path in lef_files[1:]:
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                          open(path).read(), re.S | re.M):
        sizes[name] = (float(width), float(height))

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_pins = False
lefdef.produce_via_geometry = False
lefdef.produce_obstructions = False
lefdef.produce_lef_pins = False
lefdef.instance_property_name = "name"

layout = pya.Layout()
layout.read(input_def, options)
top = layout.top_cell()
head = {}
with open(input_def) as text:
    for line in text:
        if line.startswith(("UNITS", "DIEAREA")):
            head[line.split()[0]] = [int(value) for value in re.findall(r"-?\d+", line)]
        if line.startswith("COMPONENTS"):
            break
if top is None or len(head.get("DIEAREA", [])) != 4 or len(head.get("UNITS", [])) != 1:
    fail(f"no design, units or die area in {input_def}")
die = pya.DBox(*[value / head["UNITS"][0] for value in head["DIEAREA"]])

# PICTURE LAYERS
# Drawn in this order, each over the ones before
units = os.environ["SPARE_DENSE_UNITS"].split()
styles = [
    ("outline", 0x808080, 0x000000),
    ("macros", 0x404040, 0x606060),
    ("cells", 0x2a2a2a, 0x2a2a2a),
    *[(unit, colour, colour) for unit, colour in zip(units, [0x3060c0, 0x30a0a0, 0xc05050, 0xa060c0])],
    ("gates", 0xff40ff, 0xff40ff),
    ("spares", 0xffe000, 0xffffff),
]
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("spares")
layers = {name: picture.layer(number, 0) for number, (name, _, _) in enumerate(styles, 1)}

# Spares are drawn as squares of this size so that a cluster shows at the
# width of the picture
marker = float(os.environ.get("PICTURE_MARKER_UM", "14"))
canvas.shapes(layers["outline"]).insert(pya.DPath([die.p1, pya.DPoint(die.right, die.bottom), die.p2,
                                                   pya.DPoint(die.left, die.top), die.p1], marker / 2))

gate_cell = os.environ["SCAN_CLOCK_GATE"]
spares = 0
gates = 0
for instance in top.each_inst():
    name = instance.property("name")
    master = instance.cell.name
    if name is None or master not in sizes:
        continue
    box = instance.dcplx_trans * pya.DBox(0, 0, *sizes[master])
    if master.startswith("RM_"):
        canvas.shapes(layers["macros"]).insert(box)
    elif master == gate_cell:
        canvas.shapes(layers["gates"]).insert(pya.DBox(box.center(), box.center()).enlarged(marker / 4, marker / 4))
        gates += 1
    elif name.startswith("spare_") and not name.startswith("spare_tie_"):
        canvas.shapes(layers["spares"]).insert(pya.DBox(box.center(), box.center()).enlarged(marker / 2, marker / 2))
        spares += 1
    elif "fill" not in master:
        unit = next((unit for unit in units if fnmatch.fnmatchcase(name, unit)), "cells")
        canvas.shapes(layers[unit]).insert(box)
if not spares or not gates:
    fail(f"no spare cell or clock gate in {input_def}")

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
print(f"spares map: {output_png} with {spares} spares and {gates} clock gates")
