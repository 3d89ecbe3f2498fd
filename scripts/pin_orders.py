#!/usr/bin/env python3
# ============================================================================
# pin_orders.py  Top pin order lists by edge
# ============================================================================
"""Writes the signal pins of the top's routed DEF as one ordered CSV list per
edge, with layer and coordinates in um."""

import argparse
import hashlib
import os
import sys

EDGES = ("north", "south", "west", "east")

# Pin orientations as DEF defines them: the map of a shape's (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


class Port:
    def __init__(self):
        self.shapes = []
        self.location = None
        self.orientation = None


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.net = None
        self.direction = None
        self.use = "SIGNAL"
        self.special = False
        self.ports = []


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
class Words:
    """The words of one pin statement, with the line each starts on."""

    def __init__(self, words, path):
        self.words = words
        self.path = path
        self.index = 0

    def where(self):
        line = self.words[min(self.index, len(self.words) - 1)][1]
        return f"{self.path}:{line}"

    def more(self):
        return self.index < len(self.words)

    def peek(self):
        return self.words[self.index][0] if self.more() else None

    def take(self, expected=None):
        if not self.more():
            raise DefError(f"{self.where()}: the pin statement ends early")
        word = self.words[self.index][0]
        if expected is not None and word != expected:
            raise DefError(f"{self.where()}: expected '{expected}', found '{word}'")
        self.index += 1
        return word

    def number(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            raise DefError(f"{self.where()}: expected a number, found '{word}'") from None

    def point(self):
        self.take("(")
        x = self.number()
        y = self.number()
        self.take(")")
        return x, y


def read_layer(words, port, keyword):
    """A LAYER or POLYGON shape, as a bounding box relative to the port."""
    layer = words.take()
    while words.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        words.take()
        words.number()
    points = [words.point()]
    while words.peek() == "(":
        points.append(words.point())
    if keyword == "LAYER" and len(points) != 2 or keyword == "POLYGON" and len(points) < 3:
        raise DefError(f"{words.where()}: {keyword} {layer} has {len(points)} points")
    port.shapes.append((layer, points))


def read_pin(words):
    words.take("-")
    pin = Pin(words.take(), words.words[0][1])
    port = None
    while words.more():
        words.take("+")
        keyword = words.take()
        if keyword == "NET":
            pin.net = words.take()
        elif keyword == "SPECIAL":
            pin.special = True
        elif keyword == "DIRECTION":
            pin.direction = words.take()
        elif keyword == "USE":
            pin.use = words.take()
        elif keyword == "PORT":
            port = Port()
            pin.ports.append(port)
        elif keyword in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER"):
            # A pin without PORT has one implicit port
            if port is None:
                port = Port()
                pin.ports.append(port)
            if keyword in ("LAYER", "POLYGON"):
                read_layer(words, port, keyword)
            else:
                port.location = words.point()
                port.orientation = words.take()
                if port.orientation not in ORIENTATIONS:
                    raise DefError(f"{words.where()}: unknown orientation '{port.orientation}'")
        else:
            raise DefError(f"{words.where()}: cannot read '+ {keyword}' in pin {pin.name}")
    return pin


def read_def(path):
    units = None
    die = None
    design = None
    declared = None
    pins = []
    section = None
    statement = []
    with open(path, encoding="utf-8") as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue

            # Header
            if section is None:
                try:
                    if words[0] == "DESIGN":
                        design = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[0] == "DIEAREA":
                        values = [int(word) for word in words[1:] if word not in ("(", ")", ";")]
                        if len(values) != 4:
                            raise DefError(f"{path}:{number}: the die is not a rectangle")
                        die = tuple(values)
                    elif words[0] == "PINS":
                        if len(words) != 3 or words[2] != ";":
                            raise ValueError
                        declared = int(words[1])
                        section = "PINS"
                except (ValueError, IndexError):
                    raise DefError(f"{path}:{number}: cannot read '{line.strip()}'") from None
                continue

            # Pins
            if section == "PINS":
                if words[:2] == ["END", "PINS"]:
                    if statement:
                        raise DefError(f"{path}:{statement[0][1]}: pin statement without ';'")
                    section = "done"
                    break
                if not statement and words[0] != "-":
                    raise DefError(f"{path}:{number}: cannot read '{line.strip()}'")
                for word in words:
                    if word == ";":
                        pins.append(read_pin(Words(statement, path)))
                        statement = []
                    else:
                        statement.append((word, number))

    if design is None or units is None or die is None:
        raise DefError(f"{path}: no DESIGN, UNITS or DIEAREA before the pins")
    if section != "done":
        raise DefError(f"{path}: no complete PINS section")
    if len(pins) != declared:
        raise DefError(f"{path}: PINS declares {declared} pins, {len(pins)} read")
    return design, units, die, pins


# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------
def placed_box(pin, path):
    """Layer and absolute bounding box of a signal pin's one port."""
    if len(pin.ports) != 1:
        raise DefError(f"{path}:{pin.line}: pin {pin.name} has {len(pin.ports)} ports, one expected")
    port = pin.ports[0]
    if port.location is None:
        raise DefError(f"{path}:{pin.line}: pin {pin.name} is not placed")
    layers = {layer for layer, _ in port.shapes}
    if len(layers) != 1:
        raise DefError(f"{path}:{pin.line}: pin {pin.name} has shapes on {len(layers)} layers, one expected")
    turn = ORIENTATIONS[port.orientation]
    xs, ys = [], []
    for _, points in port.shapes:
        for x, y in points:
            dx, dy = turn(x, y)
            xs.append(port.location[0] + dx)
            ys.append(port.location[1] + dy)
    return layers.pop(), (min(xs), min(ys), max(xs), max(ys))


def edge_of(box, die):
    x0, y0, x1, y1 = box
    found = []
    if y1 == die[3]:
        found.append("north")
    if y0 == die[1]:
        found.append("south")
    if x0 == die[0]:
        found.append("west")
    if x1 == die[2]:
        found.append("east")
    return found


def order_pins(pins, die, units, path, edges):
    lists = {edge: [] for edge in edges}
    supplies = []
    for pin in pins:
        if pin.use in ("POWER", "GROUND"):
            supplies.append(pin.name)
            continue
        layer, box = placed_box(pin, path)
        found = edge_of(box, die)
        if len(found) != 1:
            where = "no edge" if not found else " and ".join(found)
            raise DefError(f"{path}:{pin.line}: pin {pin.name} lies on {where} of the die")
        edge = found[0]
        if edge not in lists:
            raise DefError(f"{path}:{pin.line}: pin {pin.name} lies on the {edge} edge, which has no list")
        x = (box[0] + box[2]) / 2 / units
        y = (box[1] + box[3]) / 2 / units
        along = x if edge in ("north", "south") else y
        lists[edge].append((along, layer, pin.name, pin.direction or "", x, y))

    for edge, items in lists.items():
        items.sort(key=lambda item: (item[0], item[1], item[2]))
        for before, after in zip(items, items[1:]):
            if before[0] == after[0] and before[1] == after[1]:
                raise DefError(f"{path}: pins {before[2]} and {after[2]} share one place on {before[1]}")
    return lists, supplies


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def write_lists(lists, out, prefix, source, design, stamp):
    os.makedirs(out, exist_ok=True)
    for edge, items in lists.items():
        path = os.path.join(out, f"{prefix}_{edge}.csv")
        with open(path, "w", encoding="utf-8") as csv:
            csv.write(f"# Generated by scripts/pin_orders.py from {source} "
                      f"(design {design}, sha256 {stamp}); do not edit by hand.\n")
            csv.write("order,pin,direction,layer,x_um,y_um\n")
            for order, (_, layer, name, direction, x, y) in enumerate(items, 1):
                csv.write(f"{order},{name},{direction.lower()},{layer},{x:.3f},{y:.3f}\n")
        layers = sorted({item[1] for item in items})
        print(f"{edge:6s} {len(items):5d} pins  {' '.join(layers):12s} {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--out", default="doc/generated", help="folder of the lists")
    parser.add_argument("--prefix", default="vrf_pins")
    parser.add_argument("--edges", nargs="+", default=["north", "south", "west"], choices=EDGES,
                        help="edges that carry pins; a pin on any other edge is an error")
    args = parser.parse_args()

    try:
        design, units, die, pins = read_def(args.def_file)
        lists, supplies = order_pins(pins, die, units, args.def_file, args.edges)
    except (DefError, OSError) as error:
        sys.exit(f"pin_orders.py: {error}")
    empty = [edge for edge, items in lists.items() if not items]
    if empty:
        sys.exit(f"pin_orders.py: no pins on the {' and '.join(empty)} edge")

    write_lists(lists, args.out, args.prefix, args.def_file, design, digest(args.def_file))
    print(f"supply  {len(supplies):5d} pins  not listed: {' '.join(supplies)}")


if __name__ == "__main__":
    main()
