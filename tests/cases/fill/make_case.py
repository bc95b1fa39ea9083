import argparse

import klayout.db as db

# A 1,700 x 900 um die drawn as vertical stripes on a 10 um pitch, each
# layer at its own coverage. It is large enough for the flush right and top
# windows of the density report.
WIDTH = 1700.0
HEIGHT = 900.0
PITCH = 10.0
LAYERS = {
    "Activ": ((1, 0), 0.40),
    "GatPoly": ((5, 0), 0.20),
    "Metal1": ((8, 0), 0.45),
    "Metal2": ((10, 0), 0.45),
    "Metal3": ((30, 0), 0.45),
    "Metal4": ((50, 0), 0.45),
    "Metal5": ((67, 0), 0.45),
    "TopMetal1": ((126, 0), 0.40),
    "TopMetal2": ((134, 0), 0.40),
}

# BAD CASE
# Metal3 at 55% west of x = 1,100 um and 5% east of it: 37.4% over the die,
# which passes, but 17.5% in the window flush with the east edge. TopMetal2
# is left out.
SPLIT = 1100.0
WEST = 0.55
EAST = 0.05


def stripes(shapes, x0, x1, coverage):
    width = round(PITCH * coverage, 3)
    x = x0
    while x < x1:
        shapes.insert(db.DBox(x, 0, x + width, HEIGHT))
        x += PITCH


parser = argparse.ArgumentParser()
parser.add_argument("--case", choices=["good", "low_window"], required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("density_case")
top.shapes(layout.layer(189, 0)).insert(db.DBox(0, 0, WIDTH, HEIGHT))
for name, (layer, coverage) in LAYERS.items():
    shapes = top.shapes(layout.layer(*layer))
    if arguments.case == "low_window" and name == "TopMetal2":
        continue
    if arguments.case == "low_window" and name == "Metal3":
        stripes(shapes, 0, SPLIT, WEST)
        stripes(shapes, SPLIT, WIDTH, EAST)
    else:
        stripes(shapes, 0, WIDTH, coverage)
layout.write(arguments.output)
