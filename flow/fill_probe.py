import argparse
import sys

import klayout.db as db

# Copies a DEF with the metal fill of a GDS added to the database as
# FILLS, so that the sign-off's extraction can be run on the same wires
# with and without the fill.

FILL_LAYERS = {
    (8, 22): "Metal1",
    (10, 22): "Metal2",
    (30, 22): "Metal3",
    (50, 22): "Metal4",
    (67, 22): "Metal5",
    (126, 22): "TopMetal1",
    (134, 22): "TopMetal2",
}


def fail(message):
    print(f"FAIL fill probe: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    scale = layout.dbu * 1000

    # FILL BOXES
    lines = []
    counts = {}
    for (layer, datatype), name in FILL_LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            fail(f"{args.gds} has no layer {layer}/{datatype} ({name} fill)")
        for shape in top.shapes(index).each():
            if not shape.is_box():
                fail(f"a {name} fill shape is not a box: {shape}")
            box = shape.box
            lines.append(f"    - LAYER {name} RECT ( {round(box.left * scale)} {round(box.bottom * scale)} ) "
                         f"( {round(box.right * scale)} {round(box.top * scale)} ) ;\n")
            counts[name] = counts.get(name, 0) + 1
    if not lines:
        fail(f"{args.gds} has no fill in its top cell")

    # DEF WITH FILLS
    text = open(args.def_path).read()
    if "\nFILLS " in text:
        fail(f"{args.def_path} already has fill")
    at = text.find("\nSPECIALNETS ")
    if at < 0:
        fail(f"{args.def_path} has no SPECIALNETS section")
    block = f"\nFILLS {len(lines)} ;\n" + "".join(lines) + "END FILLS\n"
    with open(args.output, "w") as output:
        output.write(text[:at] + block + text[at:])
    print("fill probe: " + ", ".join(f"{name} {count}" for name, count in counts.items())
          + f" fill boxes added to the database, {len(lines)} in all")


if __name__ == "__main__":
    main()
