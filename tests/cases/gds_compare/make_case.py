import argparse
import sys

import klayout.db as db

# Layers of the kit
ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
GATPOLY = (5, 0)
METAL1 = (8, 0)
METAL1_TEXT = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)
METAL3_FILL = (30, 22)
TOP_METAL1 = (126, 0)
TOP_METAL2 = (134, 0)
TOP_METAL2_TEXT = (134, 25)


def um(value):
    return int(round(value * 1000))


def box(x0, y0, x1, y1):
    return db.Box(um(x0), um(y0), um(x1), um(y1))


# SMALL LAYOUT
# A cell placed twice, a wire and a via in the top cell, fill squares, a
# TopMetal1 strap and a pin label, in a 100 um square
def small_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("small_top")
    cell = layout.create_cell("small_cell")
    cell.shapes(layout.layer(*ACTIV)).insert(box(0.5, 0.5, 2.5, 1.5))
    cell.shapes(layout.layer(*GATPOLY)).insert(box(1.3, 0.2, 1.43, 1.8))
    cell.shapes(layout.layer(*METAL1)).insert(box(0.3, 2.0, 2.7, 2.3))
    cell.shapes(layout.layer(*METAL1_TEXT)).insert(db.Text("A", db.Trans(um(1.0), um(2.1))))
    for x in (10.0, 30.0):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(um(x), um(10.0))))
    top.shapes(layout.layer(*METAL2)).insert(box(10.0, 12.0, 40.0, 12.2))
    top.shapes(layout.layer(*VIA1)).insert(box(11.0, 12.0, 11.19, 12.19))
    for x in range(50, 90, 4):
        top.shapes(layout.layer(*ACTIV_FILL)).insert(box(x, 50.0, x + 2.0, 52.0))
        top.shapes(layout.layer(*METAL3_FILL)).insert(box(x, 60.0, x + 2.5, 62.5))
    top.shapes(layout.layer(*TOP_METAL1)).insert(box(70.0, 0.0, 80.0, 100.0))
    top.shapes(layout.layer(*TOP_METAL2)).insert(box(0.0, 90.0, 100.0, 98.0))
    top.shapes(layout.layer(*TOP_METAL2_TEXT)).insert(db.Text("VDD", db.Trans(um(50.0), um(94.0))))
    return layout, top


def first_shape(layout, top, layer, kind):
    index = layout.find_layer(*layer)
    if index is None:
        sys.exit(f"make_case: no layer {layer[0]}/{layer[1]} in the layout")
    for shape in top.shapes(index).each():
        if kind == "box" and (shape.is_box() or shape.is_polygon() or shape.is_path()):
            return shape
        if kind == "text" and shape.is_text():
            return shape
    sys.exit(f"make_case: no {kind} on {layer[0]}/{layer[1]} in the top cell")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, choices=["released", "metal", "activ_fill", "top_metal", "label"])
    parser.add_argument("--source", help="change this layout instead of the small one")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if arguments.source:
        layout = db.Layout()
        layout.read(arguments.source)
        top = layout.top_cell()
    else:
        layout, top = small_layout()

    # CHANGES
    # One shape of the top cell is moved or widened by 1 um
    shift = db.Trans(db.Vector(um(1.0), 0))
    if arguments.case == "metal":
        first_shape(layout, top, METAL2, "box").transform(db.Trans(db.Vector(0, um(1.0))))
        first_shape(layout, top, VIA1, "box").transform(db.Trans(db.Vector(0, um(1.0))))
    elif arguments.case == "activ_fill":
        first_shape(layout, top, ACTIV_FILL, "box").transform(shift)
    elif arguments.case == "top_metal":
        shape = first_shape(layout, top, TOP_METAL1, "box")
        shape.box = shape.bbox().enlarged(um(1.0), 0)
    elif arguments.case == "label":
        first_shape(layout, top, TOP_METAL2_TEXT, "text").transform(shift)

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(arguments.output, save)
    print(f"make_case: {arguments.case} written to {arguments.output}")


if __name__ == "__main__":
    main()
