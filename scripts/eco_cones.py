#!/usr/bin/env python3
# ============================================================================
# eco_cones.py  Fan-in cones of changed registers, as layout edits
# ============================================================================
"""Reads the patched netlist and the list of registers whose next state
changed, walks back from each register's D pin to registers, blocks and
ports, and writes the cells, nets and boundary of those cones as Tcl lists
for the layout ECO stage."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def read_directions(lef_files):
    directions = {}
    for name in lef_files:
        macro = pin = None
        with open(name) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def read_netlist(path):
    cells = {}
    ports = set()
    current = None
    with open(path) as channel:
        for line in channel:
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                if direction == "input":
                    if high is None:
                        ports.add(name)
                    else:
                        for bit in range(int(low), int(high) + 1):
                            ports.add(f"{name}[{bit}]")
                continue
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    name = match.group(2).lstrip("\\")
                    current = {"master": match.group(1), "pins": {}}
                    cells[name] = current
                continue
            match = CONNECTION.match(line)
            if match:
                net = match.group(2).strip()
                if net:
                    current["pins"][match.group(1)] = net.lstrip("\\").strip()
            elif line.strip().startswith(");"):
                current = None
    return cells, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    cells, ports = read_netlist(args.netlist)
    registers = [line.strip() for line in open(args.registers) if line.strip()]
    if not registers:
        sys.exit("eco_cones.py: no changed register")

    # Driver of every net
    drivers = {}
    for name, cell in cells.items():
        pins = directions.get(cell["master"])
        if pins is None:
            sys.exit(f"eco_cones.py: no LEF view of {cell['master']}")
        for pin, net in cell["pins"].items():
            if pins.get(pin) == "OUTPUT":
                drivers[net] = (name, pin)

    def boundary(name):
        master = cell_master = cells[name]["master"]
        pins = directions[master]
        return "CLK" in pins or master == "lane_bank" or cell_master.startswith("ICG")

    # Walk back from each D pin
    cone = []
    seen = set()
    leaves = {}
    roots = []
    pending = []
    for register in registers:
        if register not in cells or "D" not in cells[register]["pins"]:
            sys.exit(f"eco_cones.py: {register} has no D pin in the patched netlist")
        net = cells[register]["pins"]["D"]
        roots.append((register, "D", net))
        pending.append(net)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            leaves[net] = ("port", net, "")
            continue
        if net not in drivers:
            sys.exit(f"eco_cones.py: net {net} has no driver")
        name, pin = drivers[net]
        if boundary(name):
            leaves[net] = ("instance", name, pin)
            continue
        if name in cone:
            continue
        cone.append(name)
        pins = directions[cells[name]["master"]]
        for input_pin, input_net in cells[name]["pins"].items():
            if pins.get(input_pin) == "INPUT":
                pending.append(input_net)

    # Tcl lists
    def brace(text):
        return "{" + text + "}"

    with open(args.out, "w") as channel:
        channel.write("# Generated by scripts/eco_cones.py from the patched netlist\n")
        channel.write(f"# {len(roots)} registers, {len(cone)} cells, {len(leaves)} boundary nets\n")
        channel.write("set eco_cells {\n")
        for name in sorted(cone):
            cell = cells[name]
            pins = " ".join(f"{pin} {brace(net)}" for pin, net in sorted(cell["pins"].items()))
            channel.write(f"    {{{brace(name)} {cell['master']} {{{pins}}}}}\n")
        channel.write("}\n")
        channel.write("set eco_leaves {\n")
        for net, (kind, name, pin) in sorted(leaves.items()):
            channel.write(f"    {{{brace(net)} {kind} {brace(name)} {brace(pin)}}}\n")
        channel.write("}\n")
        channel.write("set eco_roots {\n")
        for register, pin, net in roots:
            channel.write(f"    {{{brace(register)} {pin} {brace(net)}}}\n")
        channel.write("}\n")
    print(f"eco_cones.py: {len(roots)} registers, {len(cone)} cells, {len(leaves)} boundary nets")


if __name__ == "__main__":
    main()
