# =============================================================================
# picture.py  Rewired spares and rerouted nets of the west strip
# =============================================================================
"""Draws the ECO top's DEF from the die's west edge to x = 40 um, over the
rows of the used spares and the cells on their nets: cells grey, spares of
the used groups light, used spares red, base cells with moved pins blue and
the rerouted nets by layer. Each used group is repeated magnified, with its
terms, in the macro area to the right. Run with a Python that has the
klayout module."""

import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|\bRECT\s*\([^)]*\)")

RIGHT       = 40.0
MARGIN      = 3.0
WIRE_WIDTH  = 0.03
INSET_LEFT  = 23.0
INSET_WIDTH = 15.5
LABEL_SIZE  = 0.55
LABEL_PITCH = 0.85
NOTE_SIZE   = 0.6

# Fill, frame and pattern (0 solid, 1 hollow) of each kind
STYLES = {"cell":   (0xa0a0a0, 0xa0a0a0, 1), "spare":  (0xffc890, 0xc08040, 0),
          "used":   (0xe00000, 0x700000, 0), "base":   (0x2060ff, 0x002080, 0),
          "M1":     (0x808000, 0x808000, 0), "M2":     (0x00a8e0, 0x00a8e0, 0),
          "M3":     (0x00a000, 0x00a000, 0), "M4":     (0xff8c00, 0xff8c00, 0),
          "M5":     (0xc000c0, 0xc000c0, 0), "M6":     (0x8b4513, 0x8b4513, 0),
          "M7":     (0x404040, 0x404040, 0), "leader": (0x606060, 0x606060, 1),
          "text":   (0x000000, 0x000000, 1)}
WIRES = [kind for kind in STYLES if re.fullmatch(r"M\d", kind)]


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


def read_def(path, sizes, rerouted):
    """Cell boxes, cells on each rerouted net and its wires as boxes."""
    units, cells, pins, wires = 1000.0, {}, {}, []
    section, statement = None, ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS", "END"):
            section = None if words[0] == "END" else words[0]
            continue

        if section == "COMPONENTS":
            match = COMPONENT.match(line)
            master = match.group(2) if match else None
            if master in sizes and not master.startswith(("FILLER", "DECAP", "TAP")):
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                cells[match.group(1)] = db.DBox(x, y, x + sizes[master][0], y + sizes[master][1])

        elif section == "NETS":
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            name = statement.split()[1]
            if name in rerouted:
                head, _, routing = statement.partition("+ ROUTED")
                pins[name] = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head)
                for path in re.split(r"\bNEW\b", routing):
                    layer, last = (path.split() or [None])[0], None
                    for match in POINT.finditer(path):
                        if match.group(1) is None:
                            continue
                        x = last[0] if match.group(1) == "*" else int(match.group(1)) / units
                        y = last[1] if match.group(2) == "*" else int(match.group(2)) / units
                        if last and layer in WIRES:
                            box = db.DBox(db.DPoint(*last), db.DPoint(x, y)).enlarged(WIRE_WIDTH / 2)
                            wires.append((layer, box))
                        last = (x, y)
            statement = ""
    return cells, pins, wires


def main():
    sizes = cell_sizes(os.environ["LEF_FILES"].split())
    rerouted = {line.split()[0] for line in open(os.environ["REROUTED"]) if line.strip()}
    binding = list(csv.DictReader(open(os.environ["BINDING"])))
    cells, pins, wires = read_def(os.environ["IN_DEF"], sizes, rerouted)
    terms = {row["cell"]: row["term"] for row in binding}
    used = {row["cell"]: row["group"] for row in binding if row["group"]}
    missing = [name for name in terms if name not in cells] + [name for name in rerouted if name not in pins]
    if missing:
        sys.exit(f"picture.py: not found in the DEF: {' '.join(sorted(missing))}")

    # Window over the used spares and every cell on their nets
    nets = {pin.split("=")[1] for row in binding for pin in row["nets"].split() if "=" in pin}
    near = set(terms) | {cell for net in nets & set(pins) for cell in pins[net] if cell in cells}
    low = min(cells[name].bottom for name in near) - MARGIN
    high = max(cells[name].top for name in near) + MARGIN
    window = db.DBox(0.0, low, RIGHT, high)

    shapes = []
    for name, box in cells.items():
        spare = re.match(r"spare_(\d+)_", name)
        kind = "used" if name in used else "base" if name in terms else \
            "spare" if spare and spare.group(1) in used.values() else "cell"
        shapes.append((kind, box))
    shapes += wires
    lines, texts = [], []

    def label(string, x, y, size, rotated=False, align=db.HAlign.HAlignLeft):
        text = db.DText(string, db.DTrans(db.DTrans.R90 if rotated else db.DTrans.R0, db.DVector(x, y)), size, -1)
        text.halign, text.valign = align, db.VAlign.VAlignCenter
        texts.append(text)

    def line(*points):
        lines.append(db.DPath([db.DPoint(*point) for point in points], 0.02))

    def frame(box):
        line((box.left, box.bottom), (box.right, box.bottom), (box.right, box.top), (box.left, box.top),
             (box.left, box.bottom))

    # Insets, one per used group, centred on the group where there is room
    panels, floor = [], low
    for group in sorted(set(used.values()), key=lambda g: min(cells[n].bottom for n in used if used[n] == g)):
        spares = db.DBox()
        for name, box in cells.items():
            if name.startswith(f"spare_{group}_"):
                spares += box
        source = spares
        for name in terms:
            if name not in used and cells[name].top > spares.bottom - 1.5 and cells[name].bottom < spares.top + 1.5:
                source += cells[name]
        source = source.enlarged(db.DVector(0.3, 0.3))
        longest = max(len(terms[name]) for name in terms if source.contains(cells[name].center()))
        room = longest * LABEL_SIZE * 0.7 + 0.6
        scale = min(4.0, INSET_WIDTH / source.width())
        height = source.height() * scale
        bottom = max(source.center().y - height / 2, floor + room)
        floor = bottom + height + room
        panel = db.DBox(INSET_LEFT, bottom, INSET_LEFT + source.width() * scale, bottom + height)
        panels.append((group, source, panel, scale, spares.center().y, room))

    def in_panel(box):
        return any(box.overlaps(panel.enlarged(db.DVector(0.0, space))) for _, _, panel, _, _, space in panels)

    drawn = [(kind, box) for kind, box in shapes if box.overlaps(window) and not in_panel(box)]
    for group, source, panel, scale, middle, room in panels:
        move = db.DCplxTrans(scale, 0, False, panel.left - source.left * scale, panel.bottom - source.bottom * scale)
        drawn += [(kind, move * (box & source)) for kind, box in shapes if box.overlaps(source)]
        frame(source)
        frame(panel)
        label(f"group {group}", source.right + 0.3, source.center().y, NOTE_SIZE)
        label(f"group {group}, x{scale:.1f}", panel.right + 0.6, panel.center().y, NOTE_SIZE, True,
              db.HAlign.HAlignCenter)

        # Terms above the upper row and below the lower one, spread apart
        for side in (1, -1):
            marked = [(move * cells[name], name) for name in terms if source.contains(cells[name].center())
                      and (cells[name].center().y > middle) == (side > 0)]
            marked.sort(key=lambda item: item[0].center().x)
            places = []
            for box, _ in marked:
                place = box.center().x
                if places:
                    place = max(place, places[-1] + LABEL_PITCH)
                places.append(place)
            for number in range(len(places) - 1, -1, -1):
                limit = panel.right if number == len(places) - 1 else places[number + 1] - LABEL_PITCH
                places[number] = min(places[number], limit)
            for (box, name), place in zip(marked, places):
                edge = box.top if side > 0 else box.bottom
                end = panel.top + 0.4 if side > 0 else panel.bottom - 0.4
                line((box.center().x, edge), (box.center().x, (edge + end) / 2), (place, end))
                label(terms[name], place, end + 0.15 * side, LABEL_SIZE, True,
                      db.HAlign.HAlignLeft if side > 0 else db.HAlign.HAlignRight)

    # Marked cells left outside the insets, named beside the strip
    for name in terms:
        box = cells[name]
        if not any(source.contains(box.center()) for _, source, _, _, _, _ in panels):
            line((box.right, box.center().y), (9.8, box.center().y))
            label(terms[name], 10.0, box.center().y, LABEL_SIZE)

    # Title and legend above the window
    label("vrf release 1.6 ECO: used spares and rerouted nets", 0.3, high + 6.0, 0.8)
    legend = [("used spare", "used"), ("spare of a used group", "spare"), ("base cell, pin moved", "base"),
              ("cell", "cell")] + [(f"{kind} wire", kind) for kind in WIRES]
    for index, (string, kind) in enumerate(legend):
        x, y = 0.3 + (index // 4) * 13.0, high + 4.6 - (index % 4) * 1.0
        drawn.append((kind, db.DBox(x, y - 0.35, x + 0.7, y + 0.35)))
        label(string, x + 1.0, y, NOTE_SIZE)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("vrf_eco")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(STYLES, 1)}
    for kind, box in drawn:
        if not box.empty():
            top.shapes(layers[kind]).insert(box)
    for path in lines:
        top.shapes(layers["leader"]).insert(path)
    for text in texts:
        top.shapes(layers["text"]).insert(text)

    # Later layers are drawn on top: wires over cells, marked cells over wires
    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    order = ["cell", "spare"] + WIRES + ["used", "base", "leader", "text"]
    for kind in order:
        fill, outline, pattern = STYLES[kind]
        properties = lay.LayerProperties()
        properties.source = f"{list(STYLES).index(kind) + 1}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = outline
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("text-color", "#000000")
    extent = db.DBox(0.0, low, RIGHT, high + 7.0)
    view.zoom_box(extent)
    width = 1400
    view.save_image(os.environ["OUT_PNG"], width, int(width * extent.height() / extent.width()))


if __name__ == "__main__":
    main()
