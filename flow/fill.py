import argparse
import math
import multiprocessing
import sys
import time

import klayout.db as db

# LAYERS
FILL_DATATYPE = 22
NO_FILL_DATATYPE = 23
ACTIV = "Activ"
TOP_METALS = ["TopMetal1", "TopMetal2"]
LAYERS = {
    "Activ": 1,
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
# Routing layers directly below and above, for the clock keep-outs
NEIGHBOURS = {
    "Metal1": ["Metal2"],
    "Metal2": ["Metal1", "Metal3"],
    "Metal3": ["Metal2", "Metal4"],
    "Metal4": ["Metal3", "Metal5"],
    "Metal5": ["Metal4"],
    "TopMetal1": ["Metal5"],
    "TopMetal2": [],
}
CONT = (6, 0)
GATPOLY = (5, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
TRANS = (26, 0)

# DISTANCES (um)
# Activ fill rules AFil.c1, AFil.c, AFil.d and AFil.e
ACTIV_SPACE = 0.42
ACTIV_POLY_SPACE = 1.1
ACTIV_WELL_SPACE = 1.0
ACTIV_TRANS_SPACE = 1.0
# Metal fill rule MnFil.c, kept from supply straps and via arrays
METAL_SPACE = 0.42
# Over twice the rule, so a piece couples more to its neighbours than to a wire
SIGNAL_SPACE = 1.0
# Keeps the clock tree's sidewall capacitance as it was routed
CLOCK_SPACE = 3.0
# No fill over or under a clock wire, nor within its fringe field
CLOCK_NEIGHBOUR_SPACE = 2.0
# TMnFil.c; TopMetal carries only the supply here
TOP_METAL_SPACE = 3.0
# The kit's SRAMs overhang their outline by 0.225 um, plus AFil.c (1.1 um)
MACRO_MARGIN = 1.5
# A neighbour may draw up to the outline: AFil.c, and TMnFil.b on TopMetal
EDGE_SPACE = 1.1
TOP_EDGE_SPACE = 3.0
# Either side of a port within the core margin, for the chip router's via stack
PORT_SIDE = 5.0
# Shapes are read this far around a tile, above the largest distance
SEARCH_MARGIN = 5.0

# FILL PIECES
# Pieces are width and height in um, placed largest first, each size into
# what the ones before left, at the space given last. Pieces of 2 to 3 um
# keep each one's coupling to a single wire small against its coupling to
# its neighbours. TopMetal pieces are 5 to 10 um by rule.
METAL_PIECES = [(2.5, 2.5), (1.5, 1.5), (1.0, 2.5), (2.5, 1.0), (1.0, 1.0)]
PIECES = {
    "Activ": ([(3.0, 3.0), (2.0, 2.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0)], 0.42),
    "Metal1": (METAL_PIECES, 0.42),
    "Metal2": (METAL_PIECES, 0.42),
    "Metal3": (METAL_PIECES, 0.42),
    "Metal4": (METAL_PIECES, 0.42),
    "Metal5": (METAL_PIECES, 0.42),
    "TopMetal1": ([(6.0, 6.0), (5.0, 5.0)], 3.0),
    "TopMetal2": ([(6.0, 6.0), (5.0, 5.0)], 3.0),
}

# DENSITY TARGETS
# Metal fill goes first where no signal wire lies within OPEN_SPACE, and
# comes up to SIGNAL_SPACE only where a tile is still short of its target.
# A tile stops at its target, taken over the part of the tile that the
# layer may fill (outside the macros on Activ to Metal4). Tiles in the
# busiest routing fall short, so the targets lie 7 points above the kit's
# global minima to bring the whole die about 5 points above them. Activ,
# Metal2 and Metal3 are filled wherever they fit, because their free room
# is scarce.
OPEN_SPACE = 3.0
TARGETS = {
    "Activ": None,
    "Metal1": 0.42,
    "Metal2": None,
    "Metal3": None,
    "Metal4": 0.42,
    "Metal5": 0.42,
    "TopMetal1": 0.32,
    "TopMetal2": 0.32,
}

# Fill is placed on the manufacturing grid of 5 nm
GRID = 5
TILE = 325.0
# Shapes inside a macro further than this from its outline are not read
MACRO_RING = 10.0


def nm(value):
    return int(round(value * 1000))


def read_keepouts(path):
    die = None
    clock = {}
    supply = {}
    ports = []
    cells = db.Region()
    macros = db.Region()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "die":
                    die = db.Box(*map(int, fields[1:5]))
                elif kind in ("clock", "supply"):
                    table = clock if kind == "clock" else supply
                    table.setdefault(fields[1], db.Region()).insert(db.Box(*map(int, fields[2:6])))
                elif kind == "port":
                    ports.append((fields[1], db.Box(*map(int, fields[2:6])), fields[6]))
                elif kind == "cell":
                    cells.insert(db.Box(*map(int, fields[1:5])))
                elif kind == "macro":
                    macros.insert(db.Box(*map(int, fields[1:5])))
                else:
                    raise ValueError(kind)
            except (ValueError, TypeError, IndexError):
                sys.exit(f"fill: cannot read line {number} of {path}: {line.strip()}")
    if die is None or macros.is_empty() or cells.is_empty() or not clock or not ports:
        sys.exit(f"fill: {path} lacks the die, macros, cells, clock wires or ports")
    return die, clock, supply, ports, cells, macros


# PORT CHANNELS
# No metal fill on any layer between the die edge and the core in front of
# a port, PORT_SIDE either side of the pin, so that the chip's router
# reaches the pins as it did before the fill
def port_channels(die, ports, core_margin):
    channels = db.Region()
    depth = nm(core_margin)
    side = nm(PORT_SIDE)
    for layer, box, name in ports:
        if box.left <= die.left:
            channel = db.Box(die.left, box.bottom - side, die.left + depth, box.top + side)
        elif box.right >= die.right:
            channel = db.Box(die.right - depth, box.bottom - side, die.right, box.top + side)
        elif box.bottom <= die.bottom:
            channel = db.Box(box.left - side, die.bottom, box.right + side, die.bottom + depth)
        elif box.top >= die.top:
            channel = db.Box(box.left - side, die.top - depth, box.right + side, die.top)
        else:
            sys.exit(f"fill: port {name} does not touch the die edge")
        channels.insert(channel)
    channels.merge()
    return channels


# Shared with the workers, which are forked after these are read
LAYOUT = None
TOP = None
DATA = None


def drawn(layer, search):
    index = LAYOUT.find_layer(*layer)
    if index is None:
        return db.Region()
    region = db.Region(db.RecursiveShapeIterator(LAYOUT, TOP, index, search, False))
    region.merge()
    return region


def near(table, name, search):
    if name not in table:
        return db.Region()
    return table[name].interacting(search)


def to_grid(region):
    # Shrunk by 4 nm first, so that rounding to the 5 nm grid can only make
    # the free area smaller
    return region.sized(-(GRID - 1)).transformed(db.ICplxTrans(1.0 / GRID))


def fill_pass(region, width, height, half):
    work = db.Layout()
    work.dbu = GRID / 1000.0
    target = work.create_cell("fill")
    piece = work.create_cell("piece")
    layer = work.layer(1, 0)
    piece.shapes(layer).insert(db.Box(0, 0, width, height))
    remaining = db.Region()
    footprint = db.Box(-half, -half, width + half, height + half)
    target.fill_region(region, piece.cell_index(), footprint, None, remaining, db.Vector(), remaining)
    target.flatten(True)
    boxes = [shape.box for shape in target.shapes(layer).each()]
    return boxes, remaining


def fill_layer(name, tile, area, limit=None, kept=None):
    die, clock, supply, channels, cells, macros = DATA
    layer = (LAYERS[name], 0)
    over_macros = name in TOP_METALS or name == "Metal5"
    part = db.Region(tile) & area
    if not over_macros:
        part -= macros
    edge = nm(TOP_EDGE_SPACE if name in TOP_METALS else EDGE_SPACE)
    free = part & db.Region(die.enlarged(-edge, -edge))
    if not over_macros:
        free -= macros.sized(nm(MACRO_MARGIN))
    if name != ACTIV:
        free -= channels
    search = db.Region(tile.enlarged(nm(SEARCH_MARGIN), nm(SEARCH_MARGIN)))
    if not over_macros:
        search -= macros.sized(-nm(MACRO_RING))

    # KEEP-OUTS
    signal = None
    if name == ACTIV:
        free -= cells.interacting(search)
        if free.is_empty():
            return [], 0, 0
        search = free.sized(nm(SEARCH_MARGIN))
        blocked = drawn(layer, search).sized(nm(ACTIV_SPACE))
        blocked += (drawn(CONT, search) + drawn(GATPOLY, search)).sized(nm(ACTIV_POLY_SPACE))
        blocked += (drawn(NWELL, search) + drawn(NBULAY, search)).sized(nm(ACTIV_WELL_SPACE))
        blocked += drawn(TRANS, search).sized(nm(ACTIV_TRANS_SPACE))
        tiers = [None]
    else:
        metal = drawn(layer, search)
        if name in TOP_METALS:
            blocked = metal.sized(nm(TOP_METAL_SPACE))
            tiers = [None]
        else:
            blocked = metal.sized(nm(METAL_SPACE))
            blocked += near(clock, name, search).sized(nm(CLOCK_SPACE))
            signal = metal - near(supply, name, search)
            tiers = [OPEN_SPACE, SIGNAL_SPACE]
        for neighbour in NEIGHBOURS[name]:
            blocked += near(clock, neighbour, search).sized(nm(CLOCK_NEIGHBOUR_SPACE))
    free -= blocked

    # REFILL
    # Around a patch the fill goes only where the old fill was cleared
    # (limit), clear of the fill that stays (kept), which counts towards the
    # tile's target
    if limit is not None:
        free &= limit
    if kept is not None:
        free -= kept.sized(nm(PIECES[name][1]))

    # TARGET
    target = TARGETS[name]
    have = (metal & part).area() if target is not None else 0
    if kept is not None and target is not None:
        have += (kept & part).area()
    wanted = target * part.area() if target is not None else None

    # PASSES
    pieces, space = PIECES[name]
    half = int(round(space * 1000 / GRID / 2))
    placed = []
    areas = [0, 0]
    footprints = db.Region()
    # Footprints stay inside their own tile, so that pieces of neighbouring
    # tiles keep the fill space between them
    tile_grid = db.Region(tile).transformed(db.ICplxTrans(1.0 / GRID))
    for number, tier in enumerate(tiers):
        if wanted is not None and have >= wanted:
            break
        tier_free = free if tier is None else free - signal.sized(nm(tier))
        region = (to_grid(tier_free).sized(half) & tile_grid) - footprints
        for width, height in pieces:
            if region.is_empty() or (wanted is not None and have >= wanted):
                break
            w = int(round(width * 1000 / GRID))
            h = int(round(height * 1000 / GRID))
            boxes, region = fill_pass(region, w, h, half)
            piece_area = w * h * GRID * GRID
            if wanted is not None and have + len(boxes) * piece_area > wanted:
                # Thinned evenly over the tile, so that it ends at its target
                boxes.sort(key=lambda box: (box.bottom, box.left))
                keep = math.ceil((wanted - have) / piece_area)
                boxes = [boxes[index * len(boxes) // keep] for index in range(keep)]
            have += len(boxes) * piece_area
            areas[number] += len(boxes) * piece_area
            placed.extend(boxes)
            for box in boxes:
                footprints.insert(box.enlarged(half, half))
    placed = [(box.left * GRID, box.bottom * GRID, box.right * GRID, box.top * GRID) for box in placed]
    return placed, areas[0], areas[1]


def fill_tile(job):
    tile, area = job
    tile = db.Box(*tile)
    area = db.Region(db.Box(*area))
    return {name: fill_layer(name, tile, area) for name in LAYERS}


def main():
    global LAYOUT, TOP, DATA
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="batken_tpr")
    parser.add_argument("--keepouts", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--workers", type=int, required=True)
    parser.add_argument("--core-margin", type=float, required=True, help="um; no metal fill there in front of a port")
    parser.add_argument("--window", help="x0 y0 in um: fill only this 800 um window")
    arguments = parser.parse_args()
    start = time.time()

    LAYOUT = db.Layout()
    LAYOUT.read(arguments.gds)
    TOP = LAYOUT.top_cell()
    if TOP is None or TOP.name != arguments.top:
        sys.exit(f"fill: {arguments.gds} has no single top cell {arguments.top}")
    if abs(LAYOUT.dbu - 0.001) > 1e-9:
        sys.exit(f"fill: {arguments.gds} has a database unit of {LAYOUT.dbu} um, not 1 nm")
    for layer in LAYERS.values():
        for datatype in (FILL_DATATYPE, NO_FILL_DATATYPE):
            index = LAYOUT.find_layer(layer, datatype)
            if index is not None and not TOP.begin_shapes_rec(index).at_end():
                sys.exit(f"fill: {arguments.gds} already holds fill or no-fill shapes on {layer}/{datatype}")
    die, clock, supply, ports, cells, macros = read_keepouts(arguments.keepouts)
    if TOP.bbox() != die:
        sys.exit(f"fill: the layout's extent {TOP.bbox()} is not the DEF's die {die}")
    DATA = (die, clock, supply, port_channels(die, ports, arguments.core_margin), cells, macros)

    # TILES
    area = die
    if arguments.window:
        x0, y0 = (nm(float(value)) for value in arguments.window.split())
        area = db.Box(x0, y0, x0 + nm(800), y0 + nm(800)) & die
    step = nm(TILE)
    jobs = []
    for y in range(die.bottom, die.top, step):
        for x in range(die.left, die.right, step):
            tile = db.Box(x, y, min(x + step, die.right), min(y + step, die.top))
            if tile.overlaps(area):
                jobs.append(((tile.left, tile.bottom, tile.right, tile.top),
                             (area.left, area.bottom, area.right, area.top)))

    context = multiprocessing.get_context("fork")
    with context.Pool(arguments.workers) as pool:
        results = pool.map(fill_tile, jobs, chunksize=1)

    # FILL AND NO-FILL MARKERS
    die_area = die.area()
    lines = []
    for name, layer in LAYERS.items():
        shapes = TOP.shapes(LAYOUT.layer(layer, FILL_DATATYPE))
        count = 0
        open_area = 0
        near_area = 0
        for result in results:
            boxes, first, second = result[name]
            for box in boxes:
                shapes.insert(db.Box(*box))
            count += len(boxes)
            open_area += first
            near_area += second
        TOP.shapes(LAYOUT.layer(layer, NO_FILL_DATATYPE)).insert(die)
        lines.append(f"fill: {name:<10} {count:>8} pieces, {100.0 * (open_area + near_area) / die_area:5.1f}% of the die,"
                     f" {100.0 * near_area / die_area:4.1f}% within {OPEN_SPACE:.0f} um of a signal wire")
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    LAYOUT.write(arguments.output, save)

    print("\n".join(lines))
    print(f"fill: {len(jobs)} tiles on {arguments.workers} workers in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
