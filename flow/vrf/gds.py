# =============================================================================
# gds.py  Top GDS from the final DEF and the layouts of its cells
# =============================================================================

import os
import sys

import pya

# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
# Cells of the DEF stay empty, to be filled from the layouts below, so that
# no abstract shape of a LEF reaches the GDS.
technology = pya.Technology()
technology.load(os.environ["TECH_FILE"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in os.environ["LEF_FILES"].split()]
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.environ["IN_DEF"], options)
top = layout.top_cell()

# -----------------------------------------------------------------------------
# Layouts of the cells
# -----------------------------------------------------------------------------
# The first file that holds a cell fills it and later ones are skipped, so
# a standard cell is drawn once. A via cell of a lane bank can share its
# name with a via of the top that is drawn otherwise, so a cell whose name
# is taken by one of other shapes is renamed after its block first.
def shapes_of(owner, cell):
    found = []
    for index in owner.layer_indexes():
        if cell.shapes(index).size():
            info = owner.get_info(index)
            found.append((info.layer, info.datatype, cell.shapes(index).size(), str(cell.bbox_per_layer(index))))
    return sorted(found)


merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for number, gds in enumerate(os.environ["GDS_FILES"].split()):
    part = pya.Layout()
    part.read(gds)
    prefix = part.top_cells()[0].name
    for cell in list(part.each_cell()):
        taken = layout.cell(cell.name)
        if taken is not None and not taken.is_ghost_cell() and shapes_of(layout, taken) != shapes_of(part, cell):
            cell.name = prefix + "_" + cell.name
    copy = "%s.part%d.gds" % (os.environ["OUT_GDS"], number)
    part.write(copy)
    layout.read(copy, merge)
    os.remove(copy)

# -----------------------------------------------------------------------------
# Check and write
# -----------------------------------------------------------------------------
# The kit ships no layout for the register file macros inside the lane
# banks, so those alone may stay empty.
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() and not cell.name.startswith("fakeregfile"):
        missing.append(cell.name)
if missing:
    print("gds.py: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(os.environ["OUT_GDS"], save)
print("gds.py: wrote %s, %d cells" % (os.environ["OUT_GDS"], len(top.called_cells()) + 1))
