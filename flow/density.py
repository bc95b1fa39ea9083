import argparse
import json
import math
import multiprocessing
import os
import sys

import klayout.db as db

# LAYERS
# Shapes that count, shapes taken away (slits), and the kit's rule values
# for the global range and the 800 um window range. A layer without a
# window rule has None there.
LAYERS = [
    ("Activ", [(1, 0), (1, 22), (1, 20)], [], ("AFil_g", "AFil_g1"), ("AFil_g2", "AFil_g3")),
    ("GatPoly", [(5, 0), (5, 22)], [], ("GFil_g", None), (None, None)),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)], ("M1_j", "M1_k"), ("MFil_h", "MFil_k")),
    ("Metal2", [(10, 0), (10, 22)], [(10, 24)], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k")),
    ("Metal3", [(30, 0), (30, 22)], [(30, 24)], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k")),
    ("Metal4", [(50, 0), (50, 22)], [(50, 24)], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k")),
    ("Metal5", [(67, 0), (67, 22)], [(67, 24)], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k")),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)], ("TM1_c", "TM1_d"), (None, None)),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)], ("TM2_c", "TM2_d"), (None, None)),
]
PR_BOUNDARY = (189, 0)
SEAL_BOUNDARY = (39, 4)

# The kit's density deck takes its rule values from the technology file of
# the cell library over its own defaults
DECK = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
RULE_FILES = [
    os.path.join(DECK, "sg13g2_tech_default.json"),
    os.path.join("ihp-sg13g2", "libs.tech", "klayout", "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json"),
]


def fail(message):
    print(f"density: {message}")
    sys.exit(1)


def rule_values():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    rules = {}
    for number, name in enumerate(RULE_FILES):
        path = os.path.join(root, name)
        if not os.path.exists(path):
            if number == 0:
                fail(f"no rule values in {path}")
            continue
        with open(path) as handle:
            rules.update(json.load(handle)["drc_rules"])
    return rules


def window_origins(low, length, size, step):
    # 800 um windows stepped by 400 um from the lower left, and one more
    # flush with the upper or right edge where the steps fall short of it
    count = max(1 + math.floor((length - size) / step), 1)
    origins = [low + number * step for number in range(count)]
    if length > size + (count - 1) * step:
        origins.append(low + max(length - size, 0))
    return origins


LAYOUT = None
TOP = None
CHIP = None


def material_area(job):
    name, box = job
    box = db.Box(*box)
    shapes, slits = next((layer[1], layer[2]) for layer in LAYERS if layer[0] == name)
    region = db.Region()
    for layer in shapes:
        index = LAYOUT.find_layer(*layer)
        if index is not None:
            region.insert(TOP.begin_shapes_rec_touching(index, box))
    for layer in slits:
        index = LAYOUT.find_layer(*layer)
        if index is not None:
            region -= db.Region(TOP.begin_shapes_rec_touching(index, box))
    region &= CHIP & db.Region(box)
    return name, (box.left, box.bottom), region.area()


def has_shapes(layers):
    for layer in layers:
        index = LAYOUT.find_layer(*layer)
        if index is not None and not TOP.begin_shapes_rec(index).at_end():
            return True
    return False


def limits(low, high):
    if low is None and high is None:
        return "-"
    if high is None:
        return f">= {low * 100:.0f}%"
    return f"{low * 100:.0f} to {high * 100:.0f}%"


def at(entry):
    density, left, bottom = entry
    return f"{density * 100:5.1f}% at ({left * LAYOUT.dbu:.0f}, {bottom * LAYOUT.dbu:.0f})"


def main():
    global LAYOUT, TOP, CHIP
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--workers", type=int, required=True)
    parser.add_argument("--report", help="also write the table to this file")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.gds):
        fail(f"no layout {arguments.gds}")
    rules = rule_values()
    LAYOUT = db.Layout()
    try:
        LAYOUT.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    tops = LAYOUT.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells, not one")
    TOP = tops[0]

    # CHIP AREA
    # prBoundary, else the seal ring's boundary, else the layout's extent
    CHIP = None
    source = "extent"
    for layer, label in ((PR_BOUNDARY, "prBoundary"), (SEAL_BOUNDARY, "seal boundary")):
        index = LAYOUT.find_layer(*layer)
        if index is not None:
            region = db.Region(TOP.begin_shapes_rec(index))
            if not region.is_empty():
                CHIP = region
                source = label
                break
    if CHIP is None:
        CHIP = db.Region(TOP.bbox())
    chip_box = CHIP.bbox()
    chip_area = CHIP.area()
    if chip_area <= 0:
        fail(f"{arguments.gds} has no area")

    # WINDOWS
    size = int(round(rules["MFil_h_w"] / LAYOUT.dbu))
    if abs(rules["AFil_g_w"] - rules["MFil_h_w"]) > 1e-9:
        fail("the Activ and metal windows differ in size")
    step = size // 2
    xs = window_origins(chip_box.left, chip_box.width(), size, step)
    ys = window_origins(chip_box.bottom, chip_box.height(), size, step)
    windows = [db.Box(x, y, x + size, y + size) & chip_box for y in ys for x in xs]

    # Areas are summed over the pieces that the window edges cut the chip
    # into, so that every shape is merged and counted once a piece
    cuts_x = sorted({chip_box.left, chip_box.right} | {edge for window in windows for edge in (window.left, window.right)})
    cuts_y = sorted({chip_box.bottom, chip_box.top} | {edge for window in windows for edge in (window.bottom, window.top)})
    pieces = [db.Box(x0, y0, x1, y1) for x0, x1 in zip(cuts_x, cuts_x[1:]) for y0, y1 in zip(cuts_y, cuts_y[1:])]
    jobs = [(layer[0], (piece.left, piece.bottom, piece.right, piece.top)) for layer in LAYERS for piece in pieces]
    context = multiprocessing.get_context("fork")
    with context.Pool(arguments.workers) as pool:
        results = pool.map(material_area, jobs, chunksize=4)
    areas = {}
    for name, corner, area in results:
        areas[(name, corner)] = area

    def window_density(name, window):
        material = sum(areas[(name, (piece.left, piece.bottom))] for piece in pieces if window.contains(piece.center()))
        return material / (CHIP & db.Region(window)).area()

    # TABLE
    lines = [
        f"density of {arguments.gds} over the {source}, {chip_box.width() * LAYOUT.dbu:.1f} x {chip_box.height() * LAYOUT.dbu:.1f} um",
        f"windows: {len(windows)} of {size * LAYOUT.dbu:.0f} um",
        "",
        f"{'layer':<10} {'global':>7} {'range':>13} {'emptiest window':>26} {'fullest window':>26} {'range':>13}  verdict",
    ]
    failed = False
    for name, shapes, slits, global_keys, window_keys in LAYERS:
        total = sum(area for (layer, corner), area in areas.items() if layer == name)
        density = total / chip_area
        low, high = (rules[key] if key else None for key in global_keys)
        verdicts = []
        if not has_shapes(shapes):
            verdicts.append("no shapes")
        if low is not None and density < low:
            verdicts.append("global below")
        if high is not None and density > high:
            verdicts.append("global above")
        by_window = sorted((window_density(name, window), window.left, window.bottom) for window in windows)
        emptiest, fullest = by_window[0], by_window[-1]
        window_low, window_high = (rules[key] if key else None for key in window_keys)
        if window_low is not None and emptiest[0] < window_low:
            verdicts.append("window below")
        if window_high is not None and fullest[0] > window_high:
            verdicts.append("window above")
        failed = failed or bool(verdicts)
        lines.append(
            f"{name:<10} {density * 100:6.1f}% {limits(low, high):>13} {at(emptiest):>26} {at(fullest):>26} "
            f"{limits(window_low, window_high):>13}  {'FAIL ' + ', '.join(verdicts) if verdicts else 'PASS'}"
        )
    lines.append("")
    lines.append(f"density: {'FAIL' if failed else 'PASS'}")
    report = "\n".join(lines)
    print(report)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(report + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
