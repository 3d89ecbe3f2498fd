# ============================================================================
# stream.py  GDS of a routed block from its DEF and the cell layouts
# ============================================================================
# Run by KLayout with -rd lyt= lef= def_file= cells= empty= top= out=. Cells stay
# instances. A cell without a layout fails the run unless its name matches
# the pattern 'empty', which the black-box macros do.

import re
import sys

import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options

# The technology file names its LEF relative to a flow folder, so every LEF
# is given here by its full path, or the vias would be lost.
options.lefdef_config.lef_files = lef.split()
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream.py: {def_file} has no cell {top}")

# Cells from the DEF are outlines only: cleared and then taken from the
# cell layouts. The vias that the DEF reader made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# The block alone, without the cells of the libraries that it does not use
block = pya.Layout()
block.dbu = layout.dbu
block.create_cell(top).copy_tree(layout.cell(top))

allowed = re.compile(empty)
faults = 0
for cell in block.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"stream.py: {cell.name} is a black box and stays empty")
        else:
            print(f"stream.py: {cell.name} has no layout")
            faults += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"stream.py: {cell.name} is an orphan")
        faults += 1
if faults:
    sys.exit(f"stream.py: {faults} faults, no GDS written")

block.write(out)
print(f"stream.py: {out} written, {block.cells()} cells")
