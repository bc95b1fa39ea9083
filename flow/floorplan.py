#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

CHANNEL_TABLE = "RM_IHPSG13_1P_512x64_c2_bm_bist"
COEFFICIENT_TABLE = "RM_IHPSG13_1P_64x64_c2_bm_bist"


def read_settings(path):
    """Plain assignments of a make include, with the environment over them."""
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if not match or line.lstrip().startswith("#"):
            continue
        name, value = match.groups()
        value = re.sub(r"\$\((\w+)\)",
                       lambda m: settings.get(m.group(1), os.environ.get(m.group(1), "")),
                       value)
        settings[name] = value
    for name in settings:
        if name in os.environ:
            settings[name] = os.environ[name]
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(
                r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def bank_master(sizes):
    """The sample bank is the one two-port macro of the level's LEF list."""
    banks = [name for name in sizes if name.startswith("RM_IHPSG13_2P_")]
    if len(banks) != 1:
        sys.exit(f"floorplan: {len(banks)} two-port macros in the LEF list, one bank expected")
    return banks[0]


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def outline(settings):
    width = float(settings["DIE_WIDTH"])
    height = width / 2
    margin = float(settings["CORE_MARGIN"])
    x0 = snap_up(margin, SITE_WIDTH)
    y0 = snap_up(margin, ROW_HEIGHT)
    x1 = snap_down(width - margin, SITE_WIDTH)
    y1 = y0 + snap_down(height - margin - y0, ROW_HEIGHT)
    return (0.0, 0.0, width, height), (x0, y0, x1, y1)


def macro_sites(settings, sizes):
    die, core = outline(settings)
    x0, y0, x1, y1 = core
    halo = float(settings["MACRO_PLACE_HALO"])
    spacing = float(settings["MACRO_SPACING"])
    channel = float(settings["BANK_CHANNEL"])
    columns = int(settings["BANK_COLUMNS"])
    bank = bank_master(sizes)
    bank_w, bank_h = sizes[bank]
    table_w, table_h = sizes[CHANNEL_TABLE]
    coef_w, coef_h = sizes[COEFFICIENT_TABLE]
    sites = {}

    # NORTH BAND
    # One site to spare at the east end: the macro placer moves a macro by
    # up to a site to bring its pins onto the tracks.
    table_x = snap_down(x1 - halo - table_w, SITE_WIDTH) - SITE_WIDTH
    north_y = snap_down(y1 - halo - table_h, ROW_HEIGHT)
    sites["table_even"] = (table_x, north_y, "R0")
    coef_x = min((die[2] - coef_w) / 2, table_x - spacing - coef_w)
    coef_x = snap_down(coef_x, SITE_WIDTH)
    sites["coef_table"] = (coef_x, snap_down(y1 - halo - coef_h, ROW_HEIGHT), "R0")

    # SOUTH BAND
    south_y = snap_up(y0 + halo, ROW_HEIGHT)
    sites["table_odd"] = (table_x, south_y, "MX")

    # MIDDLE BAND
    # Rows are centred between the bands, view 0 above the channel.
    block_h = 2 * bank_h + channel
    lower_y = snap_down((south_y + table_h + north_y - block_h) / 2, ROW_HEIGHT)
    upper_y = snap_up(lower_y + bank_h + channel, ROW_HEIGHT)
    for view, (y, orientation) in enumerate(((upper_y, "R0"), (lower_y, "MX"))):
        x = snap_up(x0 + halo, SITE_WIDTH)
        for column in range(columns):
            sites[f"bank_{columns * view + column}"] = (x, y, orientation)
            x = snap_up(x + bank_w + spacing, SITE_WIDTH)

    boxes = {}
    for role, (x, y, orientation) in sites.items():
        master = bank if role.startswith("bank") else (
            COEFFICIENT_TABLE if role == "coef_table" else CHANNEL_TABLE)
        w, h = sizes[master]
        boxes[role] = (x, y, x + w, y + h)
    check_sites(boxes, core, halo, spacing)
    return die, core, sites, boxes


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return math.hypot(dx, dy) if dx and dy else max(dx, dy)


def check_sites(boxes, core, halo, spacing):
    roles = sorted(boxes)
    for role in roles:
        x0, y0, x1, y1 = boxes[role]
        if (x0 - core[0] < halo - 1e-6 or y0 - core[1] < halo - 1e-6
                or core[2] - x1 < halo - 1e-6 or core[3] - y1 < halo - 1e-6):
            sys.exit(f"floorplan: {role} lies within {halo} um of the core edge")
    for i, a in enumerate(roles):
        for b in roles[i + 1:]:
            if gap(boxes[a], boxes[b]) < spacing - 1e-6:
                sys.exit(f"floorplan: {a} and {b} are {gap(boxes[a], boxes[b]):.2f} um apart")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = lef_sizes(settings["ADDITIONAL_LEFS"].split())
    die, core, sites, boxes = macro_sites(settings, sizes)
    masters = {"bank": bank_master(sizes), "table": CHANNEL_TABLE, "coef": COEFFICIENT_TABLE}

    with open(args.output, "w") as out:
        out.write("set die_area {%s}\n" % " ".join(f"{v:.2f}" for v in die))
        out.write("set core_area {%s}\n" % " ".join(f"{v:.2f}" for v in core))
        out.write("array set macro_site {\n")
        for role in sorted(sites):
            x, y, orientation = sites[role]
            out.write(f"  {role} {{{x:.2f} {y:.2f} {orientation}}}\n")
        out.write("}\n")
        out.write("array set role_master {\n")
        for role in sorted(masters):
            out.write(f"  {role} {masters[role]}\n")
        out.write("}\n")
    for role in sorted(boxes):
        print("%-11s %8.2f %8.2f %8.2f %8.2f" % (role, *boxes[role]))


if __name__ == "__main__":
    main()
