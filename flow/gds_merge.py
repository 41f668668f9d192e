import os
import re
import sys

import pya

# SETTINGS
# KLayout passes these in with -rd: the DEF, the GDS to write, the design's
# name, the technology file, the LEF files (technology first), the cell and
# macro GDS files, the GDS of blocks that this level places, and a pattern
# for the SRAMs' empty placeholder cells.
def_file = os.path.abspath(globals()["def_file"])
gds_out = globals()["gds_out"]
design = globals()["design"]
technology_file = globals()["technology"]
layer_map = globals()["layer_map"]
lef_files = [os.path.abspath(path) for path in globals()["lefs"].split()]
cell_gds = globals()["cell_gds"].split()
block_gds = globals().get("block_gds", "").split()
allow_empty = re.compile(globals().get("allow_empty", "^$"))

# READ THE DEF
# Every path is given absolute: the technology's LEF list counts from the
# DEF's folder, and a DEF read from elsewhere loses its vias with a warning
# only. Via cells get the design's name, so that a block's vias never merge
# with a placing level's vias of the same name.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.via_cellname_prefix = design + "_VIA_"
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds_merge: {def_file} holds no cell {design}")

# MERGE THE LAYOUTS
# The cells that the DEF brought from LEF hold abstracts only: they are
# emptied and filled from the kit's GDS. A block's GDS then replaces its
# cell, and its library cells, which are the kit's own, replace theirs.
via_prefix = design + "_VIA_"
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith(via_prefix):
        cell.clear()

fill = pya.LoadLayoutOptions()
fill.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cell_gds:
    layout.read(path, fill)

# PIN MARKS ON THE GRID
# The kit's SRAM layouts carry Metal1 pin marks with corners 1 nm off the
# 5 nm drawing grid (the extra rule metal1_pin_Offgrid). A level that places
# the SRAM as the kit's black box never sees them, but a level that places
# this block reads them as its own. Pin marks (datatype 2) are not mask
# data, so each offgrid one is shrunk onto the grid, inside its old outline.
grid = int(round(0.005 / layout.dbu))
snapped = 0
pin_layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == 2]
for cell in layout.each_cell():
    for index in pin_layers:
        for shape in list(cell.shapes(index).each()):
            if not shape.is_box():
                continue
            box = shape.box
            if all(value % grid == 0 for value in (box.left, box.bottom, box.right, box.top)):
                continue
            left = -(-box.left // grid) * grid
            bottom = -(-box.bottom // grid) * grid
            right = (box.right // grid) * grid
            top_edge = (box.top // grid) * grid
            if right <= left or top_edge <= bottom:
                sys.exit(f"gds_merge: pin mark {box} in {cell.name} is too small for the grid")
            shape.box = pya.Box(left, bottom, right, top_edge)
            snapped += 1
for cell in layout.each_cell():
    for index in pin_layers:
        for shape in cell.shapes(index).each():
            if shape.is_text():
                continue
            points = [shape.box.p1, shape.box.p2] if shape.is_box() else list(shape.polygon.each_point_hull())
            if any(point.x % grid or point.y % grid for point in points):
                sys.exit(f"gds_merge: pin shape off the grid in {cell.name} on {layout.get_info(index)}")
print(f"gds_merge: {snapped} pin marks shrunk onto the {grid} dbu grid")

replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in block_gds:
    layout.read(path, replace)

# CHECK
# A cell of the design that is still empty has no layout in any GDS given.
empty = []
for index in [top.cell_index()] + list(top.called_cells()):
    cell = layout.cell(index)
    if cell.is_empty() and not allow_empty.search(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit(f"gds_merge: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

# WRITE
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds_out, save)
print(f"gds_merge: wrote {gds_out} with {len(list(top.called_cells()))} cells below {design}")
