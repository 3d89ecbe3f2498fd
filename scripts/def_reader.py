# ============================================================================
# def_reader.py  LEF and DEF reading for the layout checks
# ============================================================================
"""Reads LEF files into sizes, classes and pin directions, and one DEF into
its rows, components, pins, nets and regions. A DEF section is read when it
is first used, or at once through Def.read."""

import re
from collections import defaultdict, namedtuple
from functools import cached_property

Row = namedtuple("Row", "name site x y orient count_x count_y step_x step_y")
Component = namedtuple("Component", "master status x y orient")
Port = namedtuple("Port", "net direction use layers location")

LAYER = re.compile(r"\b(M\d+)\b")


class DefError(ValueError):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Library:
    def __init__(self):
        self.sizes = {}
        self.classes = {}
        self.directions = defaultdict(dict)


def read_lef(paths):
    """Sizes (um) of every macro and of every site (as "site NAME"), the
    class of every macro and the direction of every macro pin."""
    library = Library()
    for path in paths:
        macro = pin = site = None
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                library.sizes["site " + site] = (float(words[1]), float(words[3]))
            elif words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "CLASS" and pin is None:
                library.classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                library.sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                library.directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == site:
                    site = None
                elif words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return library


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def boxes_of(text):
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
    return [(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
            for a, b in zip(points[0::2], points[1::2])]


class Def:
    """One DEF file. A missing section raises DefError, or reads as empty
    when the file is opened with required=False."""

    def __init__(self, path, required=True):
        self.path = path
        self.required = required
        self.text = open(path, encoding="utf-8").read()

    def read(self, *names):
        for name in names:
            getattr(self, name)
        return self

    def statements(self, section):
        """The '-' statements of one section, without their ';'."""
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", self.text, re.S | re.M)
        if not match:
            if self.required:
                raise DefError(f"no {section} section")
            return []
        return [chunk.strip() for chunk in match.group(1).split(";") if chunk.strip().startswith("-")]

    @cached_property
    def units(self):
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", self.text, re.M)
        if not match:
            raise DefError(f"{self.path} has no UNITS")
        return int(match.group(1))

    @cached_property
    def die(self):
        match = re.search(r"^DIEAREA (.*?);", self.text, re.M)
        if not match:
            raise DefError(f"{self.path} has no DIEAREA")
        return boxes_of(match.group(1))[0]

    @cached_property
    def rows(self):
        pattern = r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)"
        return [Row(name, site, int(x), int(y), orient, *(int(value) for value in counts))
                for name, site, x, y, orient, *counts in re.findall(pattern, self.text, re.M)]

    @cached_property
    def components(self):
        found = {}
        for statement in self.statements("COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if place:
                found[words[1]] = Component(words[2], place.group(1), int(place.group(2)), int(place.group(3)),
                                            place.group(4))
            else:
                found[words[1]] = Component(words[2], "UNPLACED", None, None, None)
        return found

    @cached_property
    def ports(self):
        found = {}
        for statement in self.statements("PINS"):
            words = statement.split()
            net = re.search(r"\+ NET (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
            place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
            location = (int(words[place + 2]), int(words[place + 3])) if place is not None else None
            found[words[1]] = Port(net.group(1) if net else None, direction.group(1) if direction else "INPUT",
                                   use, layers, location)
        return found

    @cached_property
    def nets(self):
        """Members of every net as (component, pin), with "PIN" as the
        component of a port."""
        found = {}
        for statement in self.statements("NETS"):
            head = statement.split(" + ")[0]
            found[head.split()[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        return found

    @cached_property
    def pins(self):
        """Net on each pin of each component."""
        found = defaultdict(dict)
        for net, members in self.nets.items():
            for component, pin in members:
                if component != "PIN":
                    found[component][pin] = net
        return found

    @cached_property
    def net_layers(self):
        """Metal layers named in each net's statement."""
        return {statement.split()[1]: set(LAYER.findall(statement)) for statement in self.statements("NETS")}

    @cached_property
    def special_layers(self):
        return set(LAYER.findall("\n".join(self.statements("SPECIALNETS"))))

    @cached_property
    def placement_blockages(self):
        pattern = r"PLACEMENT (?:\+ SOFT )?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)"
        return [tuple(int(value) for value in box) for box in re.findall(pattern, self.text)]

    @cached_property
    def regions(self):
        return {statement.split()[1]: boxes_of(statement.split("+")[0]) for statement in self.statements("REGIONS")}

    @cached_property
    def groups(self):
        """Region and member patterns of every group."""
        found = {}
        for statement in self.statements("GROUPS"):
            head, _, tail = statement.partition("+ REGION")
            words = head.split()
            found[words[1]] = (tail.split()[0] if tail.strip() else None, words[2:])
        return found
