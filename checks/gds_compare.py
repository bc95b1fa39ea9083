import argparse
import os
import sys
import time

import klayout.db as db

# LAYERS
# Layer numbers of the kit, for the report. A metal-only change may touch
# every datatype of these layers and no other layer.
NAMES = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 8: "Metal1", 10: "Metal2", 14: "pSD", 16: "DigiBnd",
    19: "Via1", 25: "SRAM", 26: "TRANS", 28: "SalBlock", 29: "Via2", 30: "Metal3", 31: "NWell",
    32: "nBuLay", 39: "EdgeSeal", 44: "ThickGateOx", 49: "Via3", 50: "Metal4", 63: "TEXT", 66: "Via4",
    67: "Metal5", 99: "Recog", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
    189: "prBoundary",
}
CHANGEABLE = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}

# Changes closer than this are reported as one area
CLUSTER = 10.0
LARGEST = 5


def fail(message):
    print(f"FAIL gds-compare: {message}")
    sys.exit(1)


def read(path):
    if not os.path.exists(path):
        fail(f"no layout {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def layer_name(info):
    name = NAMES.get(info.layer)
    label = f"{info.layer}/{info.datatype}"
    return f"{name} {label}" if name else label


def texts(layout, top, index):
    found = {}
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        key = (text.string, text.x, text.y)
        found[key] = found.get(key, 0) + 1
        shapes.next()
    return found


def box_text(box, dbu):
    return f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}; {box.right * dbu:.2f}, {box.top * dbu:.2f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("revised")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--tile", type=float, default=400.0, help="um")
    parser.add_argument("--report", help="also write the report to this file")
    arguments = parser.parse_args()
    start = time.time()

    released, released_top = read(arguments.released)
    revised, revised_top = read(arguments.revised)
    if abs(released.dbu - revised.dbu) > 1e-12:
        fail(f"the database units differ: {released.dbu} and {revised.dbu} um")
    if released_top.name != revised_top.name:
        fail(f"the top cells differ: {released_top.name} and {revised_top.name}")
    dbu = released.dbu

    # LAYER PAIRS
    # Every layer and datatype of either file, also where one file has none
    pairs = {}
    for side, layout in enumerate((released, revised)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.setdefault((info.layer, info.datatype), [None, None])[side] = index
    if not pairs:
        fail("neither layout holds a layer")

    # XOR
    # Tiled, since both layouts are a few hundred MB flat. Each tile's result
    # is clipped to the tile, so the areas add up exactly.
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.tile_size(arguments.tile, arguments.tile)
    processor.threads = arguments.threads
    results = {}
    script = []
    for number, (key, (old, new)) in enumerate(sorted(pairs.items())):
        terms = []
        if old is not None:
            processor.input(f"a{number}", released, released_top.cell_index(), old)
            terms.append(f"a{number}")
        if new is not None:
            processor.input(f"b{number}", revised, revised_top.cell_index(), new)
            terms.append(f"b{number}")
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        script.append(f"_output(x{number}, {' ^ '.join(terms)})")
    processor.queue("; ".join(script))
    processor.execute("gds compare")

    # REPORT
    lines = [
        f"released {arguments.released}",
        f"revised  {arguments.revised}",
        f"top cell {released_top.name}, {len(pairs)} layer/datatype pairs, {arguments.threads} threads, tiles of {arguments.tile:.0f} um",
        "",
        f"{'layer':<22} {'changed um2':>12} {'areas':>6} {'texts':>6}  verdict",
    ]
    failures = []
    details = []
    for key, (old, new) in sorted(pairs.items()):
        info = db.LayerInfo(*key)
        name = layer_name(info)
        difference = results[key]
        difference.merge()
        old_texts = texts(released, released_top, old)
        new_texts = texts(revised, revised_top, new)
        moved_texts = sorted(text for text in set(old_texts) | set(new_texts) if old_texts.get(text, 0) != new_texts.get(text, 0))
        text_changes = sum(abs(old_texts.get(text, 0) - new_texts.get(text, 0)) for text in moved_texts)
        if difference.is_empty() and text_changes == 0:
            continue
        changeable = NAMES.get(info.layer) in CHANGEABLE
        clusters = difference.sized(int(round(CLUSTER / 2 / dbu)))
        clusters.merge()
        clusters = sorted(clusters.each(), key=lambda polygon: -polygon.bbox().area())
        verdict = "changed" if changeable else "FAIL frozen layer changed"
        lines.append(f"{name:<22} {difference.area() * dbu * dbu:12.2f} {len(clusters):6d} {text_changes:6d}  {verdict}")
        # Largest changed areas
        largest = []
        for cluster in clusters[:4 * LARGEST]:
            inside = difference & db.Region(cluster)
            largest.append((inside.area(), inside.bbox()))
        largest.sort(key=lambda entry: -entry[0])
        shown = [f"    {box_text(box, dbu)} {area * dbu * dbu:.2f} um2" for area, box in largest[:LARGEST]]
        if clusters:
            details.append(f"{name}: the {len(shown)} largest of {len(clusters)} changed areas")
            details.extend(shown)
        if moved_texts:
            details.append(f"{name}: {len(moved_texts)} texts differ, among them")
            for string, x, y in moved_texts[:LARGEST]:
                side = "released" if old_texts.get((string, x, y), 0) > new_texts.get((string, x, y), 0) else "revised"
                details.append(f"    '{string}' at ({x * dbu:.2f}, {y * dbu:.2f}) more often in the {side} layout")
        if not changeable:
            failures.append(f"{name} ({difference.area() * dbu * dbu:.2f} um2, {text_changes} texts"
                            f"{', at ' + box_text(difference.bbox(), dbu) if not difference.is_empty() else ''})")
    if len(lines) == 5:
        lines.append("no layer differs")
    lines.append("")
    lines.extend(details)
    lines.append("")
    lines.append(f"compared in {time.time() - start:.0f} s")
    if failures:
        lines.append(f"FAIL gds-compare: layers outside Metal1 to Metal5 and Via1 to Via4 differ: {'; '.join(failures)}")
    else:
        lines.append("PASS gds-compare: only Metal1 to Metal5 and Via1 to Via4 differ")
    report = "\n".join(lines)
    print(report)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(report + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
