# =============================================================================
# picture.py  New cells of the ECO beside the APB block
# =============================================================================
"""Draws the cells of the ECO top's DEF in a window around the changed
registers: release cells grey, changed registers blue, the ECO's new cells
red. Run with a Python that has the klayout module."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def cell_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        macro = None
        for line in open(name):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    sizes = cell_sizes(os.environ["LEF_FILES"].split())
    added = {line.split()[0] for line in open(os.environ["ADDED"]) if line.strip()}
    changed = [line.strip() for line in open(os.environ["REGISTERS"]) if line.strip()]
    cells = []
    units = 1000.0
    for line in open(os.environ["IN_DEF"]):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = COMPONENT.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            master = match.group(2)
            if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in sizes:
                continue
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            kind = "new" if name in added else "changed" if name in changed else "release"
            cells.append((x, y, *sizes[master], kind))
    marked = [cell for cell in cells if cell[4] == "changed"]
    if len(marked) != len(changed) or not any(cell[4] == "new" for cell in cells):
        sys.exit("picture.py: changed registers or new cells missing from the DEF")

    # Window: the changed registers, 20 um above and below, the west strip
    low = min(cell[1] for cell in marked) - 20.0
    high = max(cell[1] for cell in marked) + 20.0
    right = max(cell[0] + cell[2] for cell in marked) + 6.0

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("release", "changed", "new"), 1)}
    for x, y, width, height, kind in cells:
        if x < right and y + height > low and y < high:
            top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height).to_itype(layout.dbu))

    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    colours = {"release": 0xb0b0b0, "changed": 0x2060ff, "new": 0xff2020}
    for number, kind in enumerate(("release", "changed", "new"), 1):
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    view.zoom_box(db.DBox(0.0, low, right, high))
    height = 800
    width = max(160, int(height * right / (high - low)))
    view.save_image(os.environ["OUT_PNG"], width, height)


if __name__ == "__main__":
    main()
