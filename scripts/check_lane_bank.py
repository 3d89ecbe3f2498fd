#!/usr/bin/env python3
# ============================================================================
# check_lane_bank.py  Lane bank layout against floorplan and scan targets
# ============================================================================
"""Reads a placed or routed lane bank DEF with its LEF files and the flow's
layer settings, and fails unless utilization, keep-outs, pin sides, macro
orientation, scan chains and routing layers meet the implementation plan."""

import argparse
import re
import sys
from collections import defaultdict

# The reader is imported without writing bytecode, so the checkout stays clean.
sys.dont_write_bytecode = True

from def_reader import Def, read_lef

# Targets
# The outline is fixed at RTL freeze, so placed and routed the lane bank
# may fill it to the target and no further; the floor only catches a
# layout that lost its cells.
UTILIZATION = 53.0
UTILIZATION_FLOOR = 40.0
TOP_LAYER = 6
CHAINS = 8
CHAIN_LIMIT = 600
MIRROR_PITCH = 48
MIRROR_REMAINDER = 24
HALO_X = 4.0
HALO_Y = 1.0

EDGES = {
    "north": ("opnd_", "st_", "wb_", "ld_", "scan_in", "scan_out"),
    "east": ("perm_out_", "perm_wr_"),
    "south": ("sched_", "nfull", "err_", "inj_", "cfg_", "clk", "rst_n", "scan_en"),
}
EDGE_LAYER = {"north": "M5", "south": "M5", "east": "M4"}
TRACKS = {"M4": (12, 48), "M5": (12, 48)}


class Faults:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)
        print(f"FAULT: {text}")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_def(path):
    """The DEF with the sections that the checks use. A missing section
    reads as empty, so the checks report what it lacks."""
    layout = Def(path, required=False)
    return layout.read("units", "die", "rows", "components", "ports", "nets", "pins", "net_layers",
                       "special_layers", "placement_blockages")


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_utilization(faults, layout, sizes, stage):
    units = layout.units
    rows = [(r.x, r.y, r.x + r.count_x * r.step_x, r.y + r.count_y * max(r.step_y, 1)) for r in layout.rows]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    used = 0.0
    for master, *_ in layout.components.values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = 100 * used / core_area
    print(f"utilization         {utilization:6.1f} %  ({used:.0f} of {core_area:.0f} um2)")
    if not UTILIZATION_FLOOR <= utilization <= UTILIZATION:
        faults.add(f"{stage} utilization {utilization:.1f}% lies outside {UTILIZATION_FLOOR} to {UTILIZATION}%")
    return core


def macro_boxes(layout, sizes):
    units = layout.units
    boxes = {}
    for name, (master, _, x, y, orient) in layout.components.items():
        if not master.startswith("fakeregfile"):
            continue
        width, height = sizes[master]
        boxes[unescape(name)] = (x / units, y / units, x / units + width, y / units + height, orient)
    return boxes


def check_macros(faults, boxes, die_height):
    slices = defaultdict(list)
    for name, (x0, y0, x1, y1, orient) in boxes.items():
        match = re.search(r"g_bank\[(\d+)\].*g_slice\[(\d+)\]", name)
        if not match:
            faults.add(f"macro {name} names no sub-bank and slice")
            continue
        bank, slice_ = int(match.group(1)), int(match.group(2))
        slices[slice_].append((bank, x0, y0, x1, y1, orient))
        want = "FN" if bank % 2 == 0 else "N"
        if orient != want:
            faults.add(f"macro {name} is {orient}, the plan has {want} (sub-bank {bank})")
        if y1 > die_height / 2:
            faults.add(f"macro {name} reaches above the southern half")
    print(f"macros              {len(boxes)} in {len(slices)} slice clusters")
    if len(boxes) != 24 or sorted(slices) != [0, 1, 2]:
        faults.add(f"expected 24 macros in slices 0 to 2, found {len(boxes)} in {sorted(slices)}")

    # Slice clusters apart, pairs facing across their channel
    spans = sorted((min(m[1] for m in members), max(m[3] for m in members), s) for s, members in slices.items())
    for (_, end, first), (start, _, second) in zip(spans, spans[1:]):
        if start < end:
            faults.add(f"slice clusters {first} and {second} overlap")
    channels = set()
    for slice_, members in slices.items():
        by_bank = {m[0]: m for m in members}
        for bank in range(0, 8, 2):
            if bank not in by_bank or bank + 1 not in by_bank:
                faults.add(f"slice {slice_} lacks the pair of sub-banks {bank} and {bank + 1}")
                continue
            left, right = by_bank[bank], by_bank[bank + 1]
            if abs(left[2] - right[2]) > 0.001 or right[1] <= left[3]:
                faults.add(f"slice {slice_} sub-banks {bank} and {bank + 1} do not face each other")
            channels.add(round(right[1] - left[3], 3))
    if len(channels) > 1:
        faults.add(f"pin channels differ in width: {sorted(channels)}")
    return channels


def check_keepouts(faults, layout, sizes, boxes, channels):
    units = layout.units
    intruders = 0
    for name, (master, _, x, y, _) in layout.components.items():
        if master.startswith("fakeregfile") or x is None:
            continue
        width, height = sizes[master]
        x0, y0 = x / units, y / units
        for bx0, by0, bx1, by1, _ in boxes.values():
            if x0 < bx1 + HALO_X and bx0 - HALO_X < x0 + width and y0 < by1 + HALO_Y and by0 - HALO_Y < y0 + height:
                intruders += 1
                if intruders <= 5:
                    faults.add(f"cell {unescape(name)} lies in the keep-out of a macro")
                break
    print(f"keep-out intruders  {intruders}")
    if intruders > 5:
        faults.add(f"{intruders} cells in all lie in macro keep-outs")
    mouths = len(layout.placement_blockages)
    if mouths != 6:
        faults.add(f"expected a placement blockage at each of the 6 channel mouths, found {mouths}")


def check_pins(faults, layout):
    units = layout.units
    width, height = layout.die[2], layout.die[3]
    for side, size in (("width", width), ("height", height)):
        if size % MIRROR_PITCH != MIRROR_REMAINDER:
            faults.add(f"die {side} {size / units} um puts pins off the top's tracks when mirrored")
    sides = defaultdict(int)
    for name, (_, _, use, layers, location) in layout.ports.items():
        if use in ("POWER", "GROUND"):
            if any(int(layer[1:]) > TOP_LAYER for layer in layers):
                faults.add(f"supply pin {name} lies above M{TOP_LAYER}")
            continue
        if location is None:
            faults.add(f"pin {name} is not placed")
            continue
        x, y = location
        edge = {0: "west", width: "east"}.get(x) or {0: "south", height: "north"}.get(y)
        if edge is None:
            margin = min((x, "west"), (width - x, "east"), (y, "south"), (height - y, "north"))
            edge = margin[1]
        sides[edge] += 1
        base = name.split("[")[0]
        planned = [side for side, prefixes in EDGES.items() if base.startswith(prefixes) or base in prefixes]
        if planned != [edge]:
            faults.add(f"pin {name} is on the {edge} edge, the plan has {planned or 'no edge'}")
            continue
        layer = layers[0] if layers else "none"
        if layer != EDGE_LAYER[edge]:
            faults.add(f"pin {name} is on {layer}, the {edge} edge takes {EDGE_LAYER[edge]}")
            continue
        offset, pitch = TRACKS[layer]
        along = x if edge in ("north", "south") else y
        if (along - offset) % pitch:
            faults.add(f"pin {name} is off its {layer} track")
        if edge == "east" and y > 0.7 * height:
            faults.add(f"pin {name} is not near the south end of the east edge")
        if edge == "south" and x < 0.65 * width:
            faults.add(f"pin {name} is not near the east end of the south edge")
    print("pins by edge        " + ", ".join(f"{edge} {count}" for edge, count in sorted(sides.items())))


def repeaters(net, by_net, on_pin, components):
    """Output nets of the buffers and inverters that a net drives."""
    return [on_pin[c]["Y"] for c, pin in by_net[net]
            if pin == "A" and components[c][0].startswith(("BUF", "INV", "HB")) and "Y" in on_pin[c]]


def scan_inputs(net, by_net, on_pin, components):
    """Scan inputs that a net reaches, through repair buffers."""
    found, todo, visited = [], [net], set()
    while todo:
        current = todo.pop()
        if current in visited:
            continue
        visited.add(current)
        found += [c for c, pin in by_net[current] if pin == "SI"]
        todo += repeaters(current, by_net, on_pin, components)
    return found


def reach_port(net, port, by_net, on_pin, components):
    """The port's net if the net reaches it through repair buffers."""
    todo, visited = [net], set()
    while todo:
        current = todo.pop()
        if current == port:
            return port
        if current in visited:
            continue
        visited.add(current)
        todo += repeaters(current, by_net, on_pin, components)
    return net


def check_chains(faults, layout, directions):
    components, on_pin = layout.components, layout.pins
    by_net = defaultdict(list)
    for net, members in layout.nets.items():
        for component, pin in members:
            if component != "PIN":
                by_net[net].append((component, pin))
    port_net = {unescape(pin): net for net, members in layout.nets.items() for c, pin in members if c == "PIN"}

    # Spare flops stay out of the chains (Implementation Plan, section 10.4)
    flops = {name for name, (master, *_) in components.items() if master.startswith("SDFH")}
    spares = {name for name in flops if re.match(r"spare_\d+_flop_\d+$", unescape(name))}
    flops -= spares
    print(f"spare flops         {len(spares)}")
    seen = set()
    chains = sorted(name for name in port_net if name.startswith("scan_in["))
    print(f"scan chains         {len(chains)}")
    if len(chains) != CHAINS:
        faults.add(f"expected {CHAINS} scan chains, found {len(chains)}")
    for chain in chains:
        index = chain[chain.index("[") + 1:-1]
        net = port_net[chain]
        length = 0
        while True:
            following = scan_inputs(net, by_net, on_pin, components)
            if len(following) != 1:
                break
            flop = following[0]
            if flop in seen:
                faults.add(f"scan chain {index} loops at {unescape(flop)}")
                break
            seen.add(flop)
            length += 1
            net = on_pin[flop].get("QN")
            if net is None:
                break
        if net != port_net.get(f"scan_out[{index}]"):
            net = reach_port(net, port_net.get(f"scan_out[{index}]"), by_net, on_pin, components)
        ends = port_net.get(f"scan_out[{index}]")
        if net != ends:
            faults.add(f"scan chain {index} does not end at scan_out[{index}] after {length} flops")
        if length > CHAIN_LIMIT:
            faults.add(f"scan chain {index} holds {length} flops, over {CHAIN_LIMIT}")
        print(f"  chain {index}           {length}")
    if seen != flops:
        faults.add(f"{len(flops - seen)} scan flops are on no chain")

    # One clock domain: every scan flop's clock traces back to the clk port
    drivers = {}
    for net, members in by_net.items():
        for component, pin in members:
            master = components[component][0]
            if directions.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = component
    clock = port_net.get("clk")
    foreign = 0
    for flop in flops:
        net, steps = on_pin[flop].get("CLK"), 0
        while net != clock and net in drivers and steps < 64:
            cell = drivers[net]
            source_pin = "CLK" if "CLK" in on_pin[cell] else "A"
            net, steps = on_pin[cell].get(source_pin), steps + 1
        if net != clock:
            foreign += 1
    if foreign:
        faults.add(f"{foreign} scan flops are clocked from outside the clk tree")


def check_layers(faults, layout, settings):
    text = open(settings, encoding="utf-8").read()
    ranges = re.findall(r"set_routing_layers\s+(.*)", text)
    if not ranges:
        faults.add(f"{settings} sets no routing layers")
    for line in ranges:
        for low, high in re.findall(r"M(\d+)-M(\d+)", line):
            if int(high) > TOP_LAYER:
                faults.add(f"{settings} lets routing reach M{high}")
    used = set(layout.special_layers)
    for routed in layout.net_layers.values():
        used |= routed
    for port in layout.ports.values():
        used |= set(port.layers)
    top = max(int(layer[1:]) for layer in used)
    print(f"top layer used      M{top}")
    if top > TOP_LAYER:
        faults.add(f"the layout uses M{top}, above M{TOP_LAYER}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="LEF files, space separated")
    parser.add_argument("--settings", required=True, help="the flow's layer settings")
    parser.add_argument("--stage", choices=("placed", "final"), required=True)
    args = parser.parse_args()

    library = read_lef(args.lef.split())
    sizes, directions = library.sizes, library.directions
    layout = read_def(args.def_file)
    missing = {master for master, *_ in layout.components.values()} - set(sizes)
    if missing or not layout.rows or not layout.components:
        sys.exit(f"check_lane_bank.py: cannot judge {args.def_file}: no rows, no cells or no LEF for {sorted(missing)[:5]}")

    faults = Faults()
    check_utilization(faults, layout, sizes, args.stage)
    boxes = macro_boxes(layout, sizes)
    channels = check_macros(faults, boxes, layout.die[3] / layout.units)
    check_keepouts(faults, layout, sizes, boxes, channels)
    check_pins(faults, layout)
    check_chains(faults, layout, directions)
    check_layers(faults, layout, args.settings)

    if faults.items:
        print(f"check_lane_bank.py: {len(faults.items)} faults")
        sys.exit(1)
    print("check_lane_bank.py: floorplan and scan targets met")


if __name__ == "__main__":
    main()
