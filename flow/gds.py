import os
import sys

import pya

# Run as klayout -zz -r flow/gds.py -rd input_def=DEF -rd output_gds=GDS,
# with the settings of the flow in the environment


def paths(name):
    return os.environ[name].split()


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


platform = os.environ["PLATFORM_DIR"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

# LEF AND DEF
# The LEF files and the layer map are given by their full paths: the
# technology file would look for them beside the DEF, and without them the
# vias are lost with no more than a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + paths("ADDITIONAL_LEFS")
lefdef.read_lef_with_def = False
# Cells come empty from the DEF and take their layout from the kit's GDS
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(input_def, options)
design = os.environ.get("DESIGN", "batken_tpr")
top = layout.top_cell()
if top is None or top.name != design:
    fail(f"the DEF {input_def} gives no top cell {design}")

# CELL LAYOUTS
cell_gds = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
] + [
    os.path.join(kit, "sg13g2_sram", "gds", os.path.basename(lef).replace(".lef", ".gds"))
    for lef in paths("ADDITIONAL_LEFS")
]
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cell_gds:
    if not os.path.exists(path):
        fail(f"no cell layout {path}")
    layout.read(path, merge)

# Every cell that the DEF places must now have a layout. Cells inside the
# SRAMs' own layout are left as the kit gives them, some of them empty.
empty = sorted(
    layout.cell(index).name for index in top.each_child_cell()
    if layout.cell(index).is_empty()
)
if empty:
    fail(f"{len(empty)} cells have no layout, among them {' '.join(empty[:5])}")

# Only the design and what it places stay in the file
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Without write dates the same layout gives the same bytes. The option
# is the GDS writer's own: an unknown attribute name is taken without
# an error and leaves the dates in.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(output_gds, save)
print(f"gds: {output_gds} with {layout.cells()} cells")
