# ==============================================================================
# gds.py  Stream the final DEF into GDS with the cells' layouts
# ==============================================================================
#
# Run in KLayout: klayout -zz -r flow/gds.py -rd tech=LYT -rd source=DEF -rd out=GDS
#   -rd lefs="A.lef B.lef" -rd layouts="A.gds B.gds" -rd blocks="BLOCK.gds"
# Every cell takes its GDS layout; the memories have none and stay empty.

import pya

technology = pya.Technology()
technology.load(tech)

options = technology.load_layout_options
config  = options.lefdef_config
config.lef_files               = lefs.split()
config.macro_layout_files      = layouts.split()
config.read_lef_with_def       = False
config.macro_resolution_mode   = 2
options.lefdef_config          = config

layout = pya.Layout()
layout.read(source, options)

# Hardened blocks come from their own final GDS, whose cells replace the
# empty views that the DEF leaves
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for block in blocks.split():
    layout.read(block, block_options)

top_cells = layout.top_cells()
if len(top_cells) != 1:
    raise RuntimeError("gds: expected one top cell, found %d" % len(top_cells))

empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
print("gds: top %s, %d cells, empty cells: %s" % (top_cells[0].name, layout.cells(), " ".join(sorted(empty)) or "none"))

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.gds2_write_timestamps = False
layout.write(out, writer)
