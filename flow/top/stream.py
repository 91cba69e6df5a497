import os
import re
import sys
import tempfile

import pya

# Run by KLayout with -rd for: tech_file, in_def, design_name, tile_gds, cell_gds (a space-separated
# list), allow_empty (a pattern of cells that have no layout) and out_gds.

PIN_DATATYPE = 251
METALS = (19, 20, 30, 40, 50, 60, 70, 80, 90)

# TOP FROM THE DEF
tech = pya.Technology()
tech.load(tech_file)
layout = pya.Layout()
layout.read(in_def, tech.load_layout_options)
top = layout.cell(design_name)

# Cells that the DEF reader drew from their LEF keep only their name. Vias stay as drawn.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# TILE
# The tile's own vias and other cells of its layout get its name in front, so that none can
# merge with a cell of the top's of the same name. Its standard cells keep theirs.
cell_names = set()
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    cell_names.update(cell.name for cell in library.each_cell())

tile = pya.Layout()
tile.read(tile_gds)
tile_name = tile.top_cell().name
for cell in tile.each_cell():
    if cell.name != tile_name and cell.name not in cell_names:
        cell.name = tile_name + "_" + cell.name
handle, renamed = tempfile.mkstemp(suffix=".gds")
os.close(handle)
tile.write(renamed)
layout.read(renamed)
os.remove(renamed)

# STANDARD CELLS
# The kit's layouts replace whatever the tile brought of the same cells, so that each appears once.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds.split():
    layout.read(path, options)

# CHECKS
errors = 0
empty = re.compile(allow_empty) if allow_empty else None
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.parent_cells() == 0:
        # The kit's unused cells are left behind when the top is copied out.
        if cell.name not in cell_names:
            print(f"[ERROR] cell {cell.name} is placed nowhere")
            errors += 1
    elif cell.is_empty():
        if empty is not None and empty.fullmatch(cell.name):
            print(f"[WARNING] cell {cell.name} has no layout and stays empty")
        else:
            print(f"[ERROR] cell {cell.name} has no layout")
            errors += 1

# PIN SHAPES
# The DEF reader draws the ports on the pin datatype alone. Each is copied onto its metal.
for number in METALS:
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    top.shapes(layout.layer(number, 0)).insert(top.shapes(pins))

if errors:
    sys.exit(1)
writer = pya.Layout()
writer.dbu = layout.dbu
writer.create_cell(design_name).copy_tree(top)

# The header carries no dates, so that two streams of one DEF are equal.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
writer.write(out_gds, save)
