import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Drawn shapes in grey and blue, fill in orange, and for Activ the NWell
# outline that the fill keeps its distance from
STYLES = {
    "Metal3": [("30/0", 0x7f8fa6, 0x2f4f7f), ("30/22", 0xf08a24, 0xb35900)],
    "Activ": [("31/0", None, 0x808080), ("1/0", 0x5fa35f, 0x2f6f2f), ("1/22", 0xf08a24, 0xb35900)],
}

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layer", choices=sorted(STYLES), required=True)
parser.add_argument("--area", required=True, help="x0 y0 x1 y1 in um")
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

x0, y0, x1, y1 = (float(value) for value in arguments.area.split())
if x1 <= x0 or y1 <= y0:
    sys.exit(f"fill picture: the area {arguments.area} is empty")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(arguments.gds, False)
view.max_hier()
view.clear_layers()
for source, fill, frame in STYLES[arguments.layer]:
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = frame
    if fill is None:
        properties.dither_pattern = 1
    else:
        properties.fill_color = fill
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

height = int(round(arguments.width * (y1 - y0) / (x1 - x0)))
box = db.DBox(x0, y0, x1, y1)
view.zoom_box(box)
view.save_image_with_options(arguments.output, arguments.width, height, 0, 0, 0, box, False)
print(f"fill picture: {arguments.output}, {arguments.layer} in ({x0:.0f}, {y0:.0f}) to ({x1:.0f}, {y1:.0f}) um")
