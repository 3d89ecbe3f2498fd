#!/usr/bin/env python3
# ============================================================================
# check_targets.py  Targets that sign-off leaves to the project
# ============================================================================
"""Reads the final DEF of the lane bank and of the top with their LEF files,
and the clock arrivals written by the flat timing runs, and fails unless
lane bank utilization, channel width, SLVT share, scan chains and the clock
arrival spread at port registers meet their targets."""

import argparse
import re
import sys
from collections import defaultdict

# The reader is imported without writing bytecode, so the checkout stays clean.
sys.dont_write_bytecode = True

from def_reader import Def, read_lef
from scan_chains import ChainError, Module, trace

# Targets
# The outline is fixed at RTL freeze, so the routed lane bank may fill it
# to the target and no further; the floor only catches a layout that lost
# its cells.
UTILIZATION = 53.0
UTILIZATION_FLOOR = 40.0
CHANNEL_LIMIT = 12.0
SLVT_LIMIT = 35.0
CHAIN_LIMIT = 600
SKEW_SHARE = 0.05
SKEW_LIMIT_PS = 30.0

LANES = 4
LANE_CHAINS = 8
TOP_CHAINS = 37
LANE_MASTER = "lane_bank"
NOT_PLACED = ("FILLER", "DECAP")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SLVT = re.compile(r"_ASAP7_75t_SL$")
SEQUENTIAL = re.compile(r"(SDF|DFF|ICG|DHL|DLL)")
CLOCK_NAME = re.compile(r"(clkbuf_|clock_|macro_clock_)")
CLOCK_REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")


class Faults:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)
        print(f"FAULT: {text}")


def row(name, value, target, verdict):
    print(f"{name:<34} {value:>14}  {target:<22} {verdict}")


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
class Design(Def):
    def __init__(self, path):
        super().__init__(path)
        self.read("units", "rows", "components", "ports", "nets", "pins")

    def module(self, name, lane=None):
        """The design as a netlist model for the chain tracer."""
        module = Module(name)
        for port, (net, *_) in self.ports.items():
            if net:
                module.parent[port] = "net " + net
            match = re.match(r"(.+)\[(\d+)\]$", port)
            if match:
                base, index = match.group(1), int(match.group(2))
                high, low = module.range.get(base, (index, index))
                module.range[base] = (max(high, index), min(low, index))
        for component, (master, *_) in self.components.items():
            pins = {pin: ["net " + net] for pin, net in self.pins[component].items()}
            if lane and master == lane.name:
                for base in ("scan_in", "scan_out"):
                    pins[base] = ["net " + self.pins[component][bit] if bit in self.pins[component]
                                  else f"open {component} {bit}" for bit in lane.bits(base)]
            module.instances.append((master, component, pins))
        return module


# ----------------------------------------------------------------------------
# Utilization, channels and Vt mix
# ----------------------------------------------------------------------------
def utilization(faults, design, sizes, classes):
    if not design.rows:
        raise ChainError(f"{design.path} has no rows")
    # Core, as the rows cover it, each row ending one site beyond its last step
    units = design.units
    boxes = []
    for core_row in design.rows:
        x, y = core_row.x, core_row.y
        span_x = (core_row.count_x - 1) * core_row.step_x
        span_y = (core_row.count_y - 1) * core_row.step_y
        width, height = sizes["site " + core_row.site]
        boxes.append((x / units, y / units, x / units + span_x / units + width, y / units + span_y / units + height))
    x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
    x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
    core = (x1 - x0) * (y1 - y0)
    cells = macros = 0.0
    for master, *_ in design.components.values():
        if master.startswith(NOT_PLACED) or classes[master].startswith("CORE SPACER"):
            continue
        width, height = sizes[master]
        if classes[master].startswith("BLOCK"):
            macros += width * height
        else:
            cells += width * height
    share = 100 * (cells + macros) / core
    low, high = UTILIZATION_FLOOR, UTILIZATION
    verdict = "pass" if low <= share <= high else "FAIL"
    row("lane bank utilization", f"{share:.1f} %", f"{low:.1f} to {high:.1f} %", verdict)
    print(f"{'':<4}cells {cells:.1f} um2, macros {macros:.1f} um2, core {core:.1f} um2")
    if verdict != "pass":
        faults.add(f"lane bank utilization {share:.1f}% lies outside {low:.1f} to {high:.1f}%")


def channels(faults, design, sizes):
    units = design.units
    boxes = {}
    for name, (master, _, x, y, orient) in design.components.items():
        if master != LANE_MASTER:
            continue
        if x is None:
            faults.add(f"{name} is not placed")
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x / units, y / units, x / units + width, y / units + height)
    if len(boxes) != LANES:
        faults.add(f"the top places {len(boxes)} lane banks, not {LANES}")
        return
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            across_x = min(a[2], b[2]) - max(a[0], b[0])
            across_y = min(a[3], b[3]) - max(a[1], b[1])
            if across_x > 0 and across_y > 0:
                faults.add(f"{first} and {second} overlap")
            elif across_x > 0:
                gap = max(b[1] - a[3], a[1] - b[3])
                verdict = "pass" if gap <= CHANNEL_LIMIT else "FAIL"
                row(f"channel {first} to {second}", f"{gap:.3f} um", f"at most {CHANNEL_LIMIT} um", verdict)
                if verdict != "pass":
                    faults.add(f"the channel between {first} and {second} is {gap:.3f} um wide")
            elif across_y > 0:
                # The spine holds the permute and the fill stages, so it is
                # a placement region and not a plain channel.
                gap = max(b[0] - a[2], a[0] - b[2])
                row(f"spine {first} to {second}", f"{gap:.3f} um", "region, no limit", "")


def slvt(faults, level, design, classes):
    cells = [master for master, *_ in design.components.values()
             if not classes[master].startswith("BLOCK") and not master.startswith(PHYSICAL)]
    if not cells:
        faults.add(f"{level} has no standard cells")
        return
    share = 100 * sum(1 for master in cells if SLVT.search(master)) / len(cells)
    verdict = "pass" if share <= SLVT_LIMIT else "FAIL"
    row(f"{level} SLVT share", f"{share:.1f} %", f"at most {SLVT_LIMIT} %", verdict)
    if verdict != "pass":
        faults.add(f"{level} has {share:.1f}% SLVT cells")

    # Flops, clock gates and the clock tree stay LVT, so that the clock
    # arrivals and the shortest paths at FF do not follow the Vt mix.
    clock_cells = [name for name, (master, *_) in design.components.items()
                   if SLVT.search(master) and (SEQUENTIAL.match(master) or CLOCK_NAME.match(name))]
    verdict = "pass" if not clock_cells else "FAIL"
    row(f"{level} SLVT clock cells and flops", f"{len(clock_cells)}", "none", verdict)
    if clock_cells:
        faults.add(f"{level} has {len(clock_cells)} SLVT sequential or clock cells, such as {clock_cells[0]}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def clock_sources(design, directions):
    """A function giving the port that clocks a pin, through the tree."""
    drivers, port_nets = {}, {}
    for name, port in design.ports.items():
        if port.net and port.direction == "INPUT":
            port_nets[port.net] = name
    for net, members in design.nets.items():
        for component, pin in members:
            if component != "PIN" and directions.get(design.components[component][0], {}).get(pin) == "OUTPUT":
                drivers[net] = component

    def source(component, pin):
        net = design.pins[component].get(pin)
        for _ in range(200):
            if net is None:
                return "nothing"
            if net in port_nets:
                return port_nets[net]
            driver = drivers.get(net)
            if driver is None:
                return f"undriven net {net}"
            master = design.components[driver][0]
            if CLOCK_REPEATER.match(master):
                net = design.pins[driver].get("A")
            elif master.startswith("ICG"):
                net = design.pins[driver].get("CLK")
            else:
                return f"{master} {driver}"
        return "a loop"

    return source


def chains(faults, lane_design, top_design, directions):
    lane_module = lane_design.module(LANE_MASTER)
    lane_traced = trace(lane_module, LANE_CHAINS)
    lane_source = clock_sources(lane_design, directions)
    lane_domains = {index: {lane_source(flop, "CLK") for flop in chain[3]} for index, chain in lane_traced.items()}

    top_module = top_design.module("vrf", lane_module)
    top_traced = trace(top_module, TOP_CHAINS, (lane_module, {index: chain[:2] for index, chain in lane_traced.items()}))
    top_source = clock_sources(top_design, directions)

    for level, traced in (("lane_bank", lane_traced), ("vrf", top_traced)):
        for index, (length, _, lanes, flops) in sorted(traced.items()):
            if level == "lane_bank":
                domains = lane_domains[index]
            else:
                domains = {top_source(flop, "CLK") for flop in flops}
                for lane, chain in lanes:
                    domains |= {top_source(lane, port) for port in lane_domains[chain]}
            verdict = "pass" if length <= CHAIN_LIMIT and len(domains) == 1 else "FAIL"
            row(f"{level} scan chain {index}", f"{length} flops", f"at most {CHAIN_LIMIT}, one clock",
                f"{verdict}, {', '.join(sorted(domains))}")
            if length > CHAIN_LIMIT:
                faults.add(f"{level} scan chain {index} holds {length} flops")
            if len(domains) != 1:
                faults.add(f"{level} scan chain {index} is clocked from {', '.join(sorted(domains))}")


# ----------------------------------------------------------------------------
# Clock arrivals at port registers
# ----------------------------------------------------------------------------
def arrivals(faults, path):
    header, periods, registers = {}, {}, defaultdict(list)
    lines = open(path, encoding="utf-8").read().splitlines()
    for line in lines:
        words = line.split()
        if line.startswith("# mode"):
            header = dict(zip(words[1::2], words[2::2]))
        elif line.startswith("# clock"):
            periods[words[2]] = float(words[4])
        elif line.startswith("clock\t") or not line.strip():
            continue
        else:
            fields = line.split("\t")
            if len(fields) != 7:
                raise ChainError(f"{path}: cannot read '{line}'")
            clock, name, early, late, level, top_port, lane_pin = fields
            registers[clock].append((name, (float(early) + float(late)) / 2, level,
                                     top_port == "1", lane_pin == "1"))
    run = f"{header.get('mode', '?')} {header.get('corner', '?')}"
    if header.get("clocks") != "propagated":
        faults.add(f"{path}: clocks are {header.get('clocks', 'not stated')}, so no tree was timed")
        return
    if "clk" not in registers:
        faults.add(f"{path}: no register of clk")
    for clock, found in sorted(registers.items()):
        mean = sum(arrival for _, arrival, _, _, _ in found) / len(found)
        ports = [entry for entry in found if entry[3] or entry[4]]
        if not ports:
            faults.add(f"{path}: no port register of {clock}")
            continue
        limit = min(SKEW_SHARE * periods[clock], SKEW_LIMIT_PS)
        name, arrival, level, _, _ = max(ports, key=lambda entry: abs(entry[1] - mean))
        spread = abs(arrival - mean)
        verdict = "pass" if spread <= limit else "FAIL"
        row(f"{run} {clock} port register spread", f"{spread:.1f} ps", f"at most {limit:.1f} ps", verdict)
        for part in ("top", "lane_bank"):
            own = [entry[1] for entry in ports if entry[2] == part]
            if own:
                print(f"{'':<4}{part} port registers {len(own)}, arrival {min(own):.1f} to {max(own):.1f} ps,"
                      f" mean {sum(own) / len(own):.1f} ps against {mean:.1f} ps over {len(found)} registers")
        if verdict != "pass":
            faults.add(f"{run} {clock}: {name} ({level}) arrives {arrival - mean:+.1f} ps from the mean")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-bank-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", required=True, help="LEF files of both levels, space separated")
    parser.add_argument("--clock-arrivals", action="append", required=True,
                        help="clock_arrivals.tsv of one flat timing run; give each mode and corner")
    args = parser.parse_args()

    faults = Faults()
    try:
        library = read_lef(args.lef.split())
        sizes, classes, directions = library.sizes, library.classes, library.directions
        lane_design = Design(args.lane_bank_def)
        top_design = Design(args.top_def)
        for design in (lane_design, top_design):
            unknown = {master for master, *_ in design.components.values()} - set(sizes)
            if unknown:
                raise ChainError(f"{design.path}: no LEF for {', '.join(sorted(unknown)[:5])}")

        utilization(faults, lane_design, sizes, classes)
        channels(faults, top_design, sizes)
        slvt(faults, "lane_bank", lane_design, classes)
        slvt(faults, "vrf", top_design, classes)
        chains(faults, lane_design, top_design, directions)
        for path in args.clock_arrivals:
            arrivals(faults, path)
    except (ChainError, OSError, ValueError, KeyError, AttributeError) as error:
        sys.exit(f"check_targets.py: cannot judge the layouts: {error}")

    if faults.items:
        sys.exit(f"check_targets.py: {len(faults.items)} faults")
    print("check_targets.py: every target met")


if __name__ == "__main__":
    main()
