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
