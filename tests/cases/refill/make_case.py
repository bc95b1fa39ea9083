import argparse
import os

import klayout.db as db

# A 150 um block with a cell, a macro outline, a Metal5 supply strap, a
# Metal3 clock wire and a port. Net a moves 10 um north on Metal2, net b
# stays where it was and net c gains a Metal4 wire. The short list of
# rerouted nets leaves net c out.
DIE = (0, 0, 150000, 150000)
CELL = (10000, 10000, 14000, 13780)
MACRO = (100000, 100000, 140000, 140000)
SUPPLY = ("Metal5", (0, 70000, 150000, 72000))
CLOCK = ("Metal3", (120000, 10000, 120200, 90000))
PORT = ("Metal2", (0, 20000, 200, 20200), "in_a")
BASE_NETS = {
    "a": [("Metal2", (10000, 40000, 90000, 40200))],
    "b": [("Metal2", (10000, 80000, 90000, 80200))],
    "c": [("Metal3", (20000, 30000, 60000, 30200))],
}
REVISED_NETS = {
    "a": [("Metal2", (10000, 50000, 90000, 50200))],
    "b": [("Metal2", (10000, 80000, 90000, 80200))],
    "c": [("Metal3", (20000, 30000, 60000, 30200)), ("Metal4", (20000, 20000, 20200, 60000))],
}
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
PR_BOUNDARY = (189, 0)


def write_layout(path, nets):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("refill_case")
    cell = layout.create_cell("refill_cell")
    cell.shapes(layout.layer(1, 0)).insert(db.Box(500, 500, 3500, 1500))
    cell.shapes(layout.layer(5, 0)).insert(db.Box(1900, 200, 2030, 3000))
    cell.shapes(layout.layer(8, 0)).insert(db.Box(300, 3000, 3700, 3300))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(CELL[0], CELL[1])))
    top.shapes(layout.layer(*PR_BOUNDARY)).insert(db.Box(*DIE))
    top.shapes(layout.layer(LAYERS[SUPPLY[0]], 0)).insert(db.Box(*SUPPLY[1]))
    top.shapes(layout.layer(LAYERS[CLOCK[0]], 0)).insert(db.Box(*CLOCK[1]))
    top.shapes(layout.layer(LAYERS[PORT[0]], 0)).insert(db.Box(*PORT[1]))
    for shapes in nets.values():
        for layer, box in shapes:
            top.shapes(layout.layer(LAYERS[layer], 0)).insert(db.Box(*box))
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(path, save)


def write_keepouts(path):
    with open(path, "w") as handle:
        handle.write("die {} {} {} {}\n".format(*DIE))
        handle.write("clock {} {} {} {} {}\n".format(CLOCK[0], *CLOCK[1]))
        handle.write("supply {} {} {} {} {}\n".format(SUPPLY[0], *SUPPLY[1]))
        handle.write("port {} {} {} {} {} {}\n".format(PORT[0], *PORT[1], PORT[2]))
        handle.write("cell {} {} {} {}\n".format(*CELL))
        handle.write("macro {} {} {} {}\n".format(*MACRO))


def write_nets(path, nets):
    with open(path, "w") as handle:
        for name, shapes in nets.items():
            for layer, box in shapes:
                handle.write("signal {} {} {} {} {} {}\n".format(layer, *box, name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True, help="folder")
    arguments = parser.parse_args()
    folder = arguments.output
    os.makedirs(folder, exist_ok=True)
    write_layout(os.path.join(folder, "base.gds"), BASE_NETS)
    write_layout(os.path.join(folder, "revised.gds"), REVISED_NETS)
    write_keepouts(os.path.join(folder, "keepouts.txt"))
    write_nets(os.path.join(folder, "nets_base.txt"), BASE_NETS)
    write_nets(os.path.join(folder, "nets_revised.txt"), REVISED_NETS)
    with open(os.path.join(folder, "rerouted.txt"), "w") as handle:
        handle.write("a\nb\nc\n")
    with open(os.path.join(folder, "rerouted_short.txt"), "w") as handle:
        handle.write("a\nb\n")
    print(f"make_case: refill case written to {folder}")


if __name__ == "__main__":
    main()
