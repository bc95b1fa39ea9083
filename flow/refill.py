import argparse
import multiprocessing
import sys
import time

import klayout.db as db

import fill

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66}

# Fill is cleared this far around a changed wire on its own layer: the
# widest keep-out there, which is both the clock wires' and the first
# pass's distance from signal wires
CLEAR_SPACE = max(fill.CLOCK_SPACE, fill.OPEN_SPACE)


def fail(message):
    sys.exit(f"refill: {message}")


def corners(box):
    return (box.left, box.bottom, box.right, box.top)


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.top_cell()
    if top is None or top.name != top_name:
        fail(f"{path} has no single top cell {top_name}")
    if abs(layout.dbu - 0.001) > 1e-9:
        fail(f"{path} has a database unit of {layout.dbu} um, not 1 nm")
    return layout, top


def read_rerouted(path):
    names = set()
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split("#")[0].split()
                if len(fields) > 1:
                    fail(f"{path} has more than a net name on a line: {line.strip()}")
                names.update(fields)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return names


def read_net_shapes(path):
    # Wires and vias of each listed net by layer, and which of them are
    # clock nets
    shapes = {}
    clock = set()
    found = set()
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "absent":
                    continue
                if fields[0] == "unrouted":
                    found.add(fields[1])
                    continue
                if fields[0] not in ("clock", "signal") or len(fields) not in (7, 8):
                    raise ValueError(fields[0])
                name = fields[6]
                found.add(name)
                if fields[0] == "clock":
                    clock.add(name)
                via = fields[7] if len(fields) == 8 else ""
                shapes.setdefault(name, {}).setdefault(fields[1], set()).add((*map(int, fields[2:6]), via))
            except (ValueError, IndexError):
                fail(f"cannot read line {number} of {path}: {line.strip()}")
    return shapes, clock, found


# Shared with the workers, which are forked after these are set
RELEASED = None
RELEASED_TOP = None
LIMITS = {}
KEPT = {}
CHANGES = {}


def routing(layout, top, index, box):
    # The DEF's own wires and vias: shapes of the top cell and of the via
    # cells, which the DEF reader names VIA_*. Placed cells are left out,
    # since a metal-only patch moves none.
    region = db.Region()
    if index is None:
        return region
    shapes = db.RecursiveShapeIterator(layout, top, index, box, True)
    components = [child for child in top.each_child_cell() if not layout.cell(child).name.startswith("VIA_")]
    shapes.unselect_cells(components)
    region.insert(shapes)
    region &= db.Region(box)
    return region


def check_tile(job):
    # Every wire or via that differs from the release must belong to a
    # listed net, else the released fill there was not cleared
    box = db.Box(*job)
    stray = []
    layers = [(name, (fill.LAYERS[name], 0)) for name in METALS] + [(name, (number, 0)) for name, number in VIAS.items()]
    for name, layer in layers:
        old = routing(RELEASED, RELEASED_TOP, RELEASED.find_layer(*layer), box)
        new = routing(fill.LAYOUT, fill.TOP, fill.LAYOUT.find_layer(*layer), box)
        outside = (old ^ new) - CHANGES.get(name, db.Region())
        if not outside.is_empty():
            stray.append((name, outside.area(), outside.bbox().to_s()))
    return stray


def refill_tile(job):
    box = db.Box(*job)
    search = db.Region(box.enlarged(fill.nm(fill.SEARCH_MARGIN), fill.nm(fill.SEARCH_MARGIN)))
    result = {}
    for name in METALS:
        limit = LIMITS[name] & db.Region(box)
        if limit.is_empty():
            continue
        result[name] = fill.fill_layer(name, box, db.Region(fill.DATA[0]), limit, KEPT[name] & search)[0]
    return result


def main():
    global RELEASED, RELEASED_TOP
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="the released, filled GDS")
    parser.add_argument("--revised", required=True, help="the revised DEF streamed without fill")
    parser.add_argument("--top", required=True)
    parser.add_argument("--keepouts", required=True, help="keep-outs of the revised DEF")
    parser.add_argument("--rerouted", required=True, help="nets whose wiring differs from the base, one a line")
    parser.add_argument("--base-nets", required=True, help="their wires in the base DEF")
    parser.add_argument("--revised-nets", required=True, help="their wires in the revised DEF")
    parser.add_argument("--output", required=True)
    parser.add_argument("--workers", type=int, required=True)
    parser.add_argument("--core-margin", type=float, required=True, help="um; no metal fill there in front of a port")
    arguments = parser.parse_args()
    start = time.time()

    # LAYOUTS
    RELEASED, RELEASED_TOP = read_layout(arguments.released, arguments.top)
    fill.LAYOUT, fill.TOP = read_layout(arguments.revised, arguments.top)
    for number in fill.LAYERS.values():
        for datatype in (fill.FILL_DATATYPE, fill.NO_FILL_DATATYPE):
            index = fill.LAYOUT.find_layer(number, datatype)
            if index is not None and not fill.TOP.begin_shapes_rec(index).at_end():
                fail(f"{arguments.revised} already holds fill or no-fill shapes on {number}/{datatype}")
            index = RELEASED.find_layer(number, datatype)
            if index is not None and any(not RELEASED.cell(child).shapes(index).is_empty() for child in RELEASED_TOP.called_cells()):
                fail(f"{arguments.released} holds {number}/{datatype} shapes below its top cell")
    die, clock, supply, ports, cells, macros = fill.read_keepouts(arguments.keepouts)
    if fill.TOP.bbox() != die or RELEASED_TOP.bbox() != die:
        fail(f"the layouts' extents {fill.TOP.bbox()} and {RELEASED_TOP.bbox()} are not the DEF's die {die}")
    fill.DATA = (die, clock, supply, fill.port_channels(die, ports, arguments.core_margin), cells, macros)

    # CHANGED WIRES
    # Wires and vias of a listed net that are not where they were, and the
    # ones that took their place, by layer. Those of its wires that stayed
    # keep the fill around them.
    rerouted = read_rerouted(arguments.rerouted)
    old_shapes, old_clock, old_found = read_net_shapes(arguments.base_nets)
    new_shapes, new_clock, new_found = read_net_shapes(arguments.revised_nets)
    missing = sorted(rerouted - old_found - new_found)
    if missing:
        fail(f"{len(missing)} listed nets are in neither DEF, among them {' '.join(missing[:5])}")
    changes = {}
    clock_changes = {}
    changed_nets = 0
    for name in sorted(rerouted):
        old_layers = old_shapes.get(name, {})
        new_layers = new_shapes.get(name, {})
        moved = False
        for layer in sorted(set(old_layers) | set(new_layers)):
            boxes = old_layers.get(layer, set()) ^ new_layers.get(layer, set())
            if not boxes:
                continue
            moved = True
            region = db.Region([db.Box(*box[:4]) for box in sorted(boxes)])
            changes.setdefault(layer, db.Region()).insert(region)
            if name in old_clock or name in new_clock:
                clock_changes.setdefault(layer, db.Region()).insert(region)
        changed_nets += moved
    for layer, region in list(changes.items()) + list(clock_changes.items()):
        if layer not in METALS and layer not in VIAS:
            fail(f"the listed nets changed on {layer}, which a metal-only patch keeps")
        region.merge()
    CHANGES.update(changes)
    clocks = sorted(rerouted & (old_clock | new_clock))
    print(f"refill: {len(rerouted)} nets listed, {len(clocks)} of them clock nets, {changed_nets} with changed wires")

    # The fill of TopMetal1 is frozen, so a changed clock wire on Metal5
    # must keep its distance from that fill as it lies
    if "Metal5" in clock_changes:
        index = RELEASED.find_layer(fill.LAYERS["TopMetal1"], fill.FILL_DATATYPE)
        if index is not None:
            near = db.Region(RELEASED_TOP.shapes(index)) & clock_changes["Metal5"].sized(fill.nm(fill.CLOCK_NEIGHBOUR_SPACE))
            if not near.is_empty():
                fail(f"a changed clock wire on Metal5 comes within {fill.CLOCK_NEIGHBOUR_SPACE} um of TopMetal1 fill at {near.bbox()}")

    # CLEARED AREAS
    # Around the changed wires on the layer itself, and around changed clock
    # wires on the layers below and above. A released piece that reaches
    # into that area goes, and the fill is redone where it was.
    released_fill = {}
    cleared = {}
    for name in METALS:
        zone = db.Region()
        if name in changes:
            zone += changes[name].sized(fill.nm(CLEAR_SPACE))
        for neighbour in fill.NEIGHBOURS[name]:
            if neighbour in clock_changes:
                zone += clock_changes[neighbour].sized(fill.nm(fill.CLOCK_NEIGHBOUR_SPACE))
        zone.merge()
        index = RELEASED.find_layer(fill.LAYERS[name], fill.FILL_DATATYPE)
        pieces = []
        if index is not None:
            for shape in RELEASED_TOP.shapes(index).each():
                if not shape.is_box():
                    fail(f"{arguments.released} holds a {name} fill shape that is not a box: {shape}")
                pieces.append(shape.box)
        released_fill[name] = pieces
        removed = db.Region(pieces)
        removed.merged_semantics = False
        removed = removed.interacting(zone) if not zone.is_empty() else db.Region()
        cleared[name] = {corners(polygon.bbox()) for polygon in removed.each()}
        KEPT[name] = db.Region([box for box in pieces if corners(box) not in cleared[name]])
        LIMITS[name] = zone + removed
        LIMITS[name].merge()

    # WORKERS
    step = fill.nm(fill.TILE)
    tiles = [db.Box(x, y, min(x + step, die.right), min(y + step, die.top))
             for y in range(die.bottom, die.top, step) for x in range(die.left, die.right, step)]
    refill_jobs = [(box.left, box.bottom, box.right, box.top) for box in tiles
                   if any(not (LIMITS[name] & db.Region(box)).is_empty() for name in METALS)]
    check_jobs = [(box.left, box.bottom, box.right, box.top) for box in tiles]
    context = multiprocessing.get_context("fork")
    with context.Pool(arguments.workers) as pool:
        strays = pool.map(check_tile, check_jobs, chunksize=1)
        refilled = pool.map(refill_tile, refill_jobs, chunksize=1)
    stray = [entry for tile in strays for entry in tile]
    if stray:
        for name, area, box in stray[:10]:
            print(f"refill: {name} differs from the release outside the listed nets' changed wires, {area * 1e-6:.3f} um2 in {box}")
        fail(f"the wiring differs from the release outside the listed nets in {len(stray)} places: the list of rerouted nets is short")

    # RESULT
    # The revised wiring, the released fill and no-fill markers of every
    # layer, and on Metal1 to Metal5 the released fill less what was
    # cleared, with the new fill after it
    lines = []
    for name, number in fill.LAYERS.items():
        for datatype in (fill.FILL_DATATYPE, fill.NO_FILL_DATATYPE):
            index = RELEASED.find_layer(number, datatype)
            if index is None:
                continue
            target = fill.TOP.shapes(fill.LAYOUT.layer(number, datatype))
            if name not in METALS or datatype != fill.FILL_DATATYPE:
                target.insert(RELEASED_TOP.shapes(index))
                continue
            for box in released_fill[name]:
                if corners(box) not in cleared[name]:
                    target.insert(box)
            new = [box for result in refilled for box in result.get(name, [])]
            for box in new:
                target.insert(db.Box(*box))
            cleared_area = sum((right - left) * (top - bottom) for left, bottom, right, top in cleared[name])
            new_area = sum((right - left) * (top - bottom) for left, bottom, right, top in new)
            limit = LIMITS[name]
            where = f" within {limit.bbox().to_s()}" if not limit.is_empty() else ""
            lines.append(f"refill: {name:<7} cleared {len(cleared[name]):>5} pieces {cleared_area * 1e-6:9.2f} um2,"
                         f" refilled {len(new):>5} pieces {new_area * 1e-6:9.2f} um2, area redone {limit.area() * 1e-6:9.2f} um2{where}")
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    fill.LAYOUT.write(arguments.output, save)

    print("\n".join(lines))
    print(f"refill: {len(refill_jobs)} of {len(tiles)} tiles redone, {len(check_jobs)} checked, on {arguments.workers} workers in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
