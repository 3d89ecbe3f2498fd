#!/usr/bin/env python3
# ============================================================================
# split_supply_pins.py  Supply straps of the lane bank abstract in segments
# ============================================================================
# Usage: split_supply_pins.py IN.lef OUT.lef LAYER PITCH NET=FIRST..
#
# The top's drop analysis draws a hardened block's current at the centre of
# each shape of its supply pins. Written as full-length straps, the lane
# bank's 172 mW came down at one column in the middle of the block, through
# one via stack a strap (run 016). Each strap on LAYER is written here as
# abutting segments, one to each landing point of the top's via stacks
# (FIRST + k x PITCH um from the west edge, as drawn), so that the current is
# drawn along the straps as in the block. The metal is the same; only its
# description in the abstract changes.
#
# The script fails on a pin with no strap on LAYER, on a landing point
# outside a strap, and on any RECT line that it cannot read.

import re
import sys


def segments(x0, x1, first, pitch):
    """Cut [x0, x1] half way between landing points."""
    cuts = []
    k = 0
    while True:
        cut = first + (k + 0.5) * pitch
        if cut >= x1:
            break
        if cut > x0:
            cuts.append(cut)
        k += 1
    edges = [x0] + cuts + [x1]
    return list(zip(edges[:-1], edges[1:]))


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: split_supply_pins.py IN.lef OUT.lef LAYER PITCH NET=FIRST..")
    source, target, layer, pitch = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    firsts = {}
    for item in sys.argv[5:]:
        net, first = item.split("=")
        firsts[net] = float(first)

    out = []
    pin = None
    on_layer = False
    split = {net: 0 for net in firsts}
    for line in open(source):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[:1] == ["LAYER"] and pin in firsts:
            on_layer = words[1] == layer
        if pin in firsts and on_layer and words[:1] == ["RECT"]:
            match = re.fullmatch(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*", line)
            if not match:
                sys.exit(f"split_supply_pins.py: cannot read {line.strip()!r}")
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            if x1 - x0 < y1 - y0:
                sys.exit(f"split_supply_pins.py: {pin} strap at y {y0} is not horizontal")
            if firsts[pin] < x0 or firsts[pin] > x1:
                sys.exit(f"split_supply_pins.py: landing point {firsts[pin]} is off the {pin} strap at y {y0}")
            indent = line[: len(line) - len(line.lstrip())]
            for a, b in segments(x0, x1, firsts[pin], pitch):
                out.append(f"{indent}RECT {a:.3f} {y0:.3f} {b:.3f} {y1:.3f} ;\n")
            split[pin] += 1
            continue
        out.append(line)

    for net, count in split.items():
        if not count:
            sys.exit(f"split_supply_pins.py: no {layer} strap of {net}")
    open(target, "w").writelines(out)
    print("split_supply_pins.py: " + ", ".join(f"{net} {count} straps" for net, count in split.items()))


if __name__ == "__main__":
    main()
