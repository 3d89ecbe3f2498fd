#!/usr/bin/env python3
# ============================================================================
# check_spares.py  Spare cell groups of one level against the plan
# ============================================================================
"""Reads the DEF of one level with its LEF files and the implementation
plan, and fails unless the spare groups have the plan's count and mix, sit
FIXED in two abutting rows, are tied and clocked as planned, and lie within
reach of every standard-cell site."""

import argparse
import csv
import fnmatch
import math
import re
import sys
from collections import Counter, defaultdict

# The reader is imported without writing bytecode, so the checkout stays clean.
sys.dont_write_bytecode = True

from def_reader import Def, read_lef

try:
    import numpy
except ImportError:
    numpy = None

UNIT_REGIONS = ("west", "centre", "fill_south", "fill_north")
KINDS = (("flop", "SDFH"), ("nand2", "NAND2"), ("nor2", "NOR2"), ("inv", "INV"), ("aoi22", "AOI22"),
         ("oai22", "OAI22"), ("xor2", "XOR2"), ("ao22", "AO22"), ("buf", "BUF"), ("hold", "HB"),
         ("tielo", "TIELO"), ("tiehi", "TIEHI"))
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"^spare_(\d+)_tie_(\d+)$")
CLOCK_REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_PORT = re.compile(r"^scan_(en|in)\b")
SITE = "asap7sc7p5t"


class InputError(Exception):
    pass


class Faults:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)
        print(f"FAULT: {text}")


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def simple_table(lines, title):
    """Header and body rows of the reStructuredText simple table under a title."""
    starts = [index for index, line in enumerate(lines) if line.strip() == f".. table:: {title}"]
    if len(starts) != 1:
        raise InputError(f"the plan has {len(starts)} tables titled '{title}'")
    rules = []
    for index in range(starts[0] + 1, len(lines)):
        if re.match(r"^\s*=+(\s+=+)*\s*$", lines[index]):
            rules.append(index)
            if len(rules) == 3:
                break
        elif lines[index].strip() and not rules:
            break
    if len(rules) != 3:
        raise InputError(f"table '{title}' is not a simple table")
    rule = lines[rules[0]]
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", rule)]
    columns[-1] = (columns[-1][0], None)

    def cut(line):
        return [line[start:end].strip() for start, end in columns]

    header = cut(lines[rules[0] + 1])
    body = [cut(line) for line in lines[rules[1] + 1:rules[2]] if line.strip()]
    return header, body


def count_of(text, title):
    try:
        return int(text.replace(",", ""))
    except ValueError:
        raise InputError(f"table '{title}' holds '{text}' where a count belongs") from None


def read_plan(path, level):
    text = open(path, encoding="utf-8").read()
    lines = text.splitlines()

    header, body = simple_table(lines, "Spare group")
    if header[:3] != ["Cell", "Full", "Logic"]:
        raise InputError(f"table 'Spare group' has the columns {header}")
    mix = {}
    for cell, full, logic, *_ in body:
        kinds = [kind for kind, prefix in KINDS if cell.startswith(prefix)]
        if len(kinds) != 1 or kinds[0] in mix:
            raise InputError(f"table 'Spare group': no single spare kind for {cell}")
        mix[kinds[0]] = (cell, count_of(full, "Spare group"), count_of(logic, "Spare group"))
    if len(mix) != len(KINDS):
        raise InputError(f"table 'Spare group' lacks {', '.join(k for k, _ in KINDS if k not in mix)}")

    header, body = simple_table(lines, "Spare groups by level")
    if header[:3] != ["Level", "Full", "Logic"]:
        raise InputError(f"table 'Spare groups by level' has the columns {header}")
    counts = [(count_of(full, "Spare groups by level"), count_of(logic, "Spare groups by level"))
              for name, full, logic, *_ in body if name == level]
    if len(counts) != 1:
        raise InputError(f"table 'Spare groups by level' has {len(counts)} rows for {level}")

    # The two bounds are read from fixed sentences of section 10.2 ("Each tie
    # cell drives at most 12 inputs") and 10.3 ("The bound is 20 um from
    # every standard-cell site centre").
    flat = " ".join(text.split())
    fanout = re.search(r"Each tie cell drives at most (\d+) inputs", flat)
    reach = re.search(r"The bound is (\d+(?:\.\d+)?) um from every standard-cell site centre", flat)
    if not fanout:
        raise InputError("the plan states no tie fanout bound")
    if not reach:
        raise InputError("the plan states no reach bound")
    return mix, counts[0], int(fanout.group(1)), float(reach.group(1))


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def read_layout(path, level):
    """The DEF with every section that the checks use read at once, so a
    missing one is reported as an input that cannot be read."""
    layout = Def(path).read("units", "die", "rows")
    for row in layout.rows:
        if row.count_y != 1:
            raise InputError(f"row {row.name} is not a single row")
    if not layout.rows:
        raise InputError(f"{path} has no ROW")
    layout.read("components", "ports", "nets", "pins")
    # Unit regions matter only in the top
    if level == "vrf":
        layout.read("regions", "groups")
    return layout


# ----------------------------------------------------------------------------
# Groups, rows and orientation
# ----------------------------------------------------------------------------
def cell_box(layout, sizes, name):
    master, _, x, y, orient = layout.components[name]
    width, height = (round(value * layout.units) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def inside(box, outer):
    return outer[0] <= box[0] and box[2] <= outer[2] and outer[1] <= box[1] and box[3] <= outer[3]


def check_groups(faults, layout, sizes, mix, expected, site_height):
    groups = defaultdict(dict)
    for name in layout.components:
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match or match.group(2) not in mix:
            faults.add(f"{name} is not a spare name of the plan")
            continue
        groups[int(match.group(1))][name] = (match.group(2), int(match.group(3)))

    full = {number for number, cells in groups.items() if any(kind == "flop" for kind, _ in cells.values())}
    total = sum(expected)
    for number in range(total):
        if number not in groups:
            faults.add(f"spare group {number} is missing")
    for number in sorted(set(groups) - set(range(total))):
        faults.add(f"spare group {number} is beyond the plan's {total} groups")
    if (len(full), len(groups) - len(full)) != expected:
        faults.add(f"{len(full)} full and {len(groups) - len(full)} logic groups, the plan gives"
                   f" {expected[0]} and {expected[1]}")

    rows_at = defaultdict(list)
    for row in layout.rows:
        rows_at[row.y].append(row)

    centres, full_centres = {}, {}
    for number, cells in sorted(groups.items()):
        for kind, (_, full_count, logic_count) in mix.items():
            wanted = full_count if number in full else logic_count
            indices = sorted(index for own, index in cells.values() if own == kind)
            if indices != list(range(wanted)):
                faults.add(f"spare group {number} has {kind} {indices}, the plan gives {wanted}")
        used = set()
        for name, (kind, _) in sorted(cells.items()):
            master, status, x, y, orient = layout.components[name]
            if master != mix[kind][0]:
                faults.add(f"{name} is a {master}, not a {mix[kind][0]}")
            if status != "FIXED":
                faults.add(f"{name} is {status}, not FIXED")
            if x is None:
                continue
            box = cell_box(layout, sizes, name)
            if not inside(box, layout.die):
                faults.add(f"{name} lies outside the die")
            row = [r for r in rows_at[y]
                   if r.x <= x and box[2] <= r.x + r.count_x * r.step_x and (x - r.x) % r.step_x == 0]
            if not row:
                faults.add(f"{name} at ({x / layout.units:.3f}, {y / layout.units:.3f}) is on no row site")
                continue
            used.add(y)
            if orient != row[0].orient:
                faults.add(f"{name} is {orient} in row {row[0].name}, which is {row[0].orient}")
        if len(used) != 2 or max(used) - min(used) != site_height:
            faults.add(f"spare group {number} lies in {len(used)} rows"
                       f"{'' if len(used) != 2 else ' that do not abut'}, not two abutting rows")

        placed = [cell_box(layout, sizes, name) for name in cells if layout.components[name][2] is not None]
        if placed:
            box = (min(b[0] for b in placed), min(b[1] for b in placed),
                   max(b[2] for b in placed), max(b[3] for b in placed))
            centres[number] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if number in full:
                full_centres[number] = centres[number]
    return groups, full, centres, full_centres


# ----------------------------------------------------------------------------
# Ties and open outputs
# ----------------------------------------------------------------------------
def check_ties(faults, layout, directions, groups, fanout, used):
    loads_seen = []
    for net, members in sorted(layout.nets.items()):
        match = TIE.match(net)
        if not match:
            continue
        number, index = match.groups()
        driver = (f"spare_{number}_tielo_{index}", "L")
        if driver not in members:
            faults.add(f"tie net {net} is not driven by {driver[0]} L")
        loads = [member for member in members if member != driver]
        loads_seen.append((len(loads), net))
        if len(loads) > fanout:
            faults.add(f"tie net {net} has {len(loads)} loads, at most {fanout}")
        for component, pin in loads:
            if component == "PIN" or not component.startswith(f"spare_{number}_"):
                faults.add(f"tie net {net} reaches {component} {pin}, outside group {number}")

    for number, cells in sorted(groups.items()):
        for name, (kind, index) in sorted(cells.items()):
            master = layout.components[name][0]
            for pin, direction in sorted(directions[master].items()):
                net = layout.pins[name].get(pin)
                if name in used:
                    # A used spare reads design nets, and its output drives one.
                    if direction in ("INPUT", "OUTPUT") and not net:
                        faults.add(f"{name} {pin} of a used spare is on no net")
                    continue
                if direction == "INPUT" and not (kind == "flop" and pin == "CLK"):
                    tie = TIE.match(net or "")
                    if not tie or int(tie.group(1)) != number:
                        faults.add(f"{name} {pin} is on {net or 'no net'}, not a tie of group {number}")
                elif direction == "OUTPUT":
                    own = f"spare_{number}_tie_{index}" if kind == "tielo" else None
                    if net != own:
                        faults.add(f"{name} {pin} is on {net or 'no net'}"
                                   f"{f', not {own}' if own else ', not open'}")
    return max(loads_seen, default=(0, "none"))


# ----------------------------------------------------------------------------
# Clocks and scan
# ----------------------------------------------------------------------------
def tracer(layout, directions):
    """A function giving the port a net comes from through buffers and
    inverters, with the clock gate passed on the way, if any."""
    drivers = defaultdict(list)
    for name, port in layout.ports.items():
        if port.net and port.direction == "INPUT":
            drivers[port.net].append(("PIN", name))
    for net, members in layout.nets.items():
        for component, pin in members:
            if component != "PIN" and directions[layout.components[component][0]].get(pin) == "OUTPUT":
                drivers[net].append((component, pin))

    def source(net):
        gate = None
        for _ in range(200):
            if net is None:
                return "no net", gate
            if len(drivers[net]) != 1:
                return f"{len(drivers[net])} drivers on {net}", gate
            component, pin = drivers[net][0]
            if component == "PIN":
                return pin, gate
            master = layout.components[component][0]
            if CLOCK_REPEATER.match(master) and pin == "Y":
                net = layout.pins[component].get("A")
            elif CLOCK_GATE.match(master):
                gate = gate or component
                net = layout.pins[component].get("CLK")
            else:
                return f"{master} {component}", gate
        return "a loop", gate

    return source


def check_clocks(faults, level, layout, directions, groups, full, west):
    source = tracer(layout, directions)
    clocks = Counter()
    for number in sorted(full):
        for name, (kind, index) in sorted(groups[number].items()):
            if kind != "flop":
                continue
            port, gate = source(layout.pins[name].get("CLK"))
            clocks[f"{port} gated" if gate else port] += 1
            wanted = "pclk" if level == "vrf" and index == 1 and number in west else "clk"
            if gate:
                faults.add(f"{name} CLK passes clock gate {gate}")
            if port != wanted:
                faults.add(f"{name} CLK comes from {port}, not {wanted}")
            for pin in ("SE", "SI"):
                port, _ = source(layout.pins[name].get(pin))
                if SCAN_PORT.match(port):
                    faults.add(f"{name} {pin} comes from scan port {port}")
    return clocks


# ----------------------------------------------------------------------------
# Unit regions of the top
# ----------------------------------------------------------------------------
def check_regions(faults, layout, sizes, groups, full, centres):
    missing = [name for name in UNIT_REGIONS if name not in layout.regions]
    if missing:
        faults.add(f"no unit region {', '.join(missing)}")
    members = {}
    for region, names in layout.groups.values():
        if region in UNIT_REGIONS:
            for name in names:
                members[name] = region
    patterns = [(pattern, region) for region, names in layout.groups.values() if region in UNIT_REGIONS
                for pattern in names if "*" in pattern]

    west = set()
    for number, cells in sorted(groups.items()):
        if number not in full:
            x, y = centres.get(number, (None, None))
            for region in UNIT_REGIONS:
                if x is not None and any(b[0] <= x <= b[2] and b[1] <= y <= b[3]
                                         for b in layout.regions.get(region, [])):
                    faults.add(f"logic spare group {number} lies in unit region {region}")
            continue
        for name, (kind, _) in sorted(cells.items()):
            if kind != "flop":
                continue
            region = members.get(name) or next((r for p, r in patterns if fnmatch.fnmatchcase(name, p)), None)
            if region is None:
                faults.add(f"{name} is in no unit region group")
                continue
            if layout.components[name][2] is None or \
                    not any(inside(cell_box(layout, sizes, name), b) for b in layout.regions.get(region, [])):
                faults.add(f"{name} is in group {region} but outside its region")
            if region == "west":
                west.add(number)
    return west


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
def worst_on_segment(x0, step, count, y, centres):
    """Largest distance from a site centre x0 + k * step (k < count) at
    height y to the nearest centre. The nearest-centre distance along a row
    is a lower envelope of V shapes, so its maximum lies at a segment end or
    at a site beside the crossing of two neighbouring V shapes."""
    shapes = [(cx, abs(y - cy)) for cx, cy in centres]
    kept = [(cx, d) for i, (cx, d) in enumerate(shapes)
            if not any(e + abs(cx - ox) < d or (e + abs(cx - ox) == d and j < i)
                       for j, (ox, e) in enumerate(shapes) if j != i)]
    kept.sort()
    candidates = {0, count - 1}
    for (xa, da), (xb, db) in zip(kept, kept[1:]):
        k = ((xa + xb + db - da) / 2 - x0) / step
        for site in (math.floor(k), math.ceil(k)):
            if 0 <= site < count:
                candidates.add(site)
    return max((min(abs(x0 + k * step - cx) + d for cx, d in kept), x0 + k * step) for k in candidates)


def worst_reach(layout, height_site, centres, boxes=None):
    """Worst distance in DEF units, its site and row, over every site centre
    of every row (only those inside the boxes, when given). The site width
    is the row's step."""
    if not centres:
        return None
    points = list(centres.values())
    if numpy is not None:
        cx = numpy.array([p[0] for p in points])
        cy = numpy.array([p[1] for p in points])
    worst = (-1.0, None, None, None)
    for row in layout.rows:
        x, count, step = row.x, row.count_x, row.step_x
        centre_y = row.y + height_site / 2
        spans = [(0, count - 1)]
        if boxes is not None:
            spans = []
            for b in boxes:
                if b[1] <= centre_y <= b[3]:
                    first = max(0, math.ceil((b[0] - x - step / 2) / step))
                    last = min(count - 1, math.floor((b[2] - x - step / 2) / step))
                    if first <= last:
                        spans.append((first, last))
        for first, last in spans:
            start = x + step / 2 + first * step
            if numpy is not None:
                xs = start + step * numpy.arange(last - first + 1)
                distance = (numpy.abs(xs[:, None] - cx[None, :]) + numpy.abs(centre_y - cy)[None, :]).min(axis=1)
                at = int(distance.argmax())
                value, where = float(distance[at]), float(xs[at])
            else:
                value, where = worst_on_segment(start, step, last - first + 1, centre_y, points)
            if value > worst[0]:
                worst = (value, where, centre_y, row.name)
    return worst if worst[1] is not None else None


def read_used(path):
    """Spares that a fix's binding table names."""
    with open(path) as table:
        rows = list(csv.DictReader(table))
    if not rows or "cell" not in rows[0] or "group" not in rows[0]:
        raise InputError(f"{path} is not a binding table")
    return {row["cell"] for row in rows if row["group"].strip()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("lane_bank", "vrf"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="LEF files, space separated")
    parser.add_argument("--plan", default="doc/plan.rst")
    parser.add_argument("--used", help="binding table of a fix; its spares are checked as used")
    args = parser.parse_args()

    level = args.level
    faults = Faults()
    try:
        mix, expected, fanout, reach = read_plan(args.plan, level)
        library = read_lef(args.lef.split())
        sizes, directions = library.sizes, library.directions
        layout = read_layout(args.def_file, level)
        unknown = {master for master, *_ in layout.components.values()} - set(sizes)
        if unknown:
            raise InputError(f"no LEF for {', '.join(sorted(unknown)[:5])}")
        if "site " + SITE not in sizes:
            raise InputError(f"no LEF site {SITE}")
        if any(row.site != SITE for row in layout.rows):
            raise InputError(f"rows of a site other than {SITE}")
        used = read_used(args.used) if args.used else set()
    except (InputError, OSError, ValueError, IndexError, KeyError) as error:
        faults.add(f"cannot read the inputs: {error}")
        print(f"spares: FAIL ({len(faults.items)} faults)")
        sys.exit(1)

    units = layout.units
    site_height = round(sizes["site " + SITE][1] * units)
    groups, full, centres, full_centres = check_groups(faults, layout, sizes, mix, expected, site_height)
    spares = {name for cells in groups.values() for name in cells}
    groups_of = {name: number for number, cells in groups.items() for name in cells}
    for name in sorted(used - spares):
        faults.add(f"{name} of the binding table is not a spare of this level")
    most, busiest = check_ties(faults, layout, directions, groups, fanout, used)
    west = check_regions(faults, layout, sizes, groups, full, centres) if level == "vrf" else set()
    clocks = check_clocks(faults, level, layout, directions, groups, full, west)

    worst = worst_reach(layout, site_height, centres)
    worst_unit = None
    if level == "vrf":
        unit_boxes = [b for name in UNIT_REGIONS for b in layout.regions.get(name, [])]
        worst_unit = worst_reach(layout, site_height, full_centres, unit_boxes)
    for label, result in (("any group", worst), ("a full group in a unit region", worst_unit)):
        if result and result[0] / units > reach + 1e-9:
            value, x, y, row = result
            faults.add(f"the site at ({x / units:.3f}, {y / units:.3f}) in {row} is {value / units:.2f} um"
                       f" from {label}, over {reach:g} um")
    if worst is None:
        faults.add("no group to measure reach from")
    if level == "vrf" and worst_unit is None:
        faults.add("no full group or no unit region site to measure reach from")

    # Report
    cells = [name for cells in groups.values() for name in cells]
    area = sum(sizes[layout.components[name][0]][0] * sizes[layout.components[name][0]][1] for name in cells)
    print(f"spares, {level}: {len(full)} full and {len(groups) - len(full)} logic groups (plan {expected[0]} and"
          f" {expected[1]}), {len(cells)} cells, {area:.1f} um2")
    for label, result in (("worst reach", worst), ("worst full-group reach in unit regions", worst_unit)):
        if result:
            value, x, y, row = result
            print(f"{label:<40} {value / units:6.2f} um at ({x / units:.3f}, {y / units:.3f}) in {row},"
                  f" bound {reach:g} um")
    print(f"{'largest tie fanout':<40} {most:6d}    on {busiest}, bound {fanout}")
    by_clock = ", ".join(f"{port} {count}" for port, count in sorted(clocks.items())) or "none"
    print(f"{'flops by clock':<40} {by_clock}")
    if args.used:
        groups_used = sorted({groups_of[name] for name in used & spares})
        print(f"{'used spares':<40} {len(used & spares):6d}    in groups {', '.join(map(str, groups_used))}")
        if level == "vrf":
            left = Counter(kind for number in west for name, (kind, _) in groups[number].items()
                           if name not in used and kind not in ("tielo", "tiehi"))
            untouched = [number for number in sorted(west) if not set(groups[number]) & used]
            print(f"{'west groups left whole':<40} {len(untouched):6d}    of {len(west)}")
            print(f"{'west cells left':<40} " + ", ".join(f"{kind} {left[kind]}" for kind, _ in KINDS
                                                           if left[kind]))
    if faults.items:
        print(f"spares: FAIL ({len(faults.items)} faults)")
        sys.exit(1)
    print("spares: PASS")


if __name__ == "__main__":
    main()
