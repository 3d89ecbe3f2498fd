#!/usr/bin/env python3
# ============================================================================
# eco_rerouted.py  Nets whose routing differs between two DEFs
# ============================================================================
"""Compares the regular wiring of every net in the NETS sections of the
release and ECO DEFs, paths and vias taken in any order, and lists the nets
that are new, changed or removed, the changed nets that the ECO did not
touch, and the layers on which a wire, patch or via differs."""

import argparse
import re
import sys
from collections import Counter

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
KINDS = ("new", "changed", "removed")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Via layers
# ----------------------------------------------------------------------------
def lef_vias(paths):
    """Layer order of the technology and the layers of every LEF via."""
    order, vias = [], {}
    for path in paths:
        via = None
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "LAYER" and len(words) == 2 and via is None:
                order.append(words[1])
            elif words[0] == "LAYER" and via is not None:
                vias[via].append(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None
    return order, vias


def def_vias(text):
    vias = {}
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for statement in (match.group(1).split(";") if match else []):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        vias[words[1]] = list(layers.groups()) if layers else re.findall(r"\+ (?:RECT|POLYGON) (\S+)", statement)
    return vias


# ----------------------------------------------------------------------------
# NETS section
# ----------------------------------------------------------------------------
def number(token, last, where):
    if token == "*":
        if last is None:
            raise InputError(f"{where}: '*' with no point before it")
        return last
    try:
        return int(token)
    except ValueError:
        raise InputError(f"{where}: '{token}' is not a coordinate") from None


def closing(words, index, where):
    try:
        return words.index(")", index)
    except ValueError:
        raise InputError(f"{where}: unclosed '('") from None


def wiring(words, start, where):
    """Shapes of the wiring that starts at words[start], as hashable tuples,
    and the index after it. Segments are kept with their end points sorted,
    so a path and the same path written backwards or split compare equal."""
    shapes = []
    index = start
    while index < len(words):
        layer = words[index]
        index += 1
        taper = mask = None
        point = None
        while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
            taper = (words[index], words[index + 1]) if words[index] != "TAPER" else ("TAPER",)
            index += 1 if words[index] == "TAPER" else 2
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "MASK":
                mask = words[index + 1]
                index += 2
                continue
            if word in ("(", "VIRTUAL", "RECT"):
                virtual = word == "VIRTUAL"
                if word != "(":
                    index += 1
                if index >= len(words) or words[index] != "(":
                    raise InputError(f"{where}: '(' missing after {word}")
                close = closing(words, index, where)
                values = words[index + 1:close]
                index = close + 1
                if word == "RECT":
                    if len(values) != 4 or point is None:
                        raise InputError(f"{where}: RECT needs a point and four offsets")
                    dx1, dy1, dx2, dy2 = (number(value, None, where) for value in values)
                    shapes.append(("rect", layer, point[0] + dx1, point[1] + dy1, point[0] + dx2,
                                   point[1] + dy2, mask))
                    mask = None
                    continue
                if len(values) not in (2, 3):
                    raise InputError(f"{where}: a point has {len(values)} values")
                x = number(values[0], point[0] if point else None, where)
                y = number(values[1], point[1] if point else None, where)
                extension = number(values[2], None, where) if len(values) == 3 else None
                here = (x, y, extension)
                if point is not None and not virtual:
                    ends = sorted((point, here), key=lambda end: (end[0], end[1], end[2] or 0))
                    shapes.append(("wire", layer, *ends[0], *ends[1], taper, mask))
                elif point is None and (index >= len(words) or words[index] in ("NEW", "+")):
                    shapes.append(("point", layer, x, y, extension, taper, mask))
                point = here
                mask = None
                continue
            if point is None:
                raise InputError(f"{where}: via {word} before any point")
            orient = None
            if index + 1 < len(words) and re.fullmatch(r"F?[NSEW]", words[index + 1]):
                orient = words[index + 1]
            shapes.append(("via", word, point[0], point[1], orient, mask, layer))
            index += 2 if orient else 1
            mask = None
        if index >= len(words) or words[index] == "+":
            return shapes, index
        index += 1
    return shapes, index


def read_nets(path):
    """Name and shape count of every net in the NETS section, and the via
    layers of the DEF."""
    try:
        text = open(path, encoding="utf-8").read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}") from None
    if not re.search(r"^DESIGN \S+ ;", text, re.M):
        raise InputError(f"{path}: no DESIGN statement, not a DEF")
    header = re.search(r"^NETS (\d+) ;", text, re.M)
    if not header:
        raise InputError(f"{path}: no NETS section")
    end = text.find("\nEND NETS", header.end())
    if end < 0:
        raise InputError(f"{path}: NETS section has no END NETS (truncated?)")

    nets = {}
    body = text[header.end():end]
    line = text.count("\n", 0, header.end()) + 1
    for statement in body.split(";"):
        first = line + statement.count("\n", 0, len(statement) - len(statement.lstrip()))
        line += statement.count("\n")
        words = statement.split()
        if not words:
            continue
        where = f"{path}:{first}"
        if words[0] != "-" or len(words) < 2:
            raise InputError(f"{where}: net statement does not start with '- name'")
        name = words[1]
        if name in nets:
            raise InputError(f"{where}: net {name} given twice")
        shapes = Counter()
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] != "(":
                raise InputError(f"{where}: net {name} has '{words[index]}' among its pins")
            index = closing(words, index, f"{where} ({name})") + 1
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                raise InputError(f"{where}: net {name} has '{words[index]}' where an option belongs")
            option = words[index + 1]
            index += 2
            if option in WIRING:
                found, index = wiring(words, index, f"{where} ({name})")
                shapes.update(found)
            else:
                while index < len(words) and words[index] != "+":
                    index += 1
        nets[name] = shapes
    if len(nets) != int(header.group(1)):
        raise InputError(f"{path}: NETS gives {header.group(1)} nets, the section holds {len(nets)}")
    return nets, def_vias(text)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def layers_of(shape, vias, unknown):
    if shape[0] != "via":
        return [shape[1]]
    if shape[1] in vias:
        return vias[shape[1]]
    unknown.add(shape[1])
    return [shape[-1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the release top")
    parser.add_argument("--eco", required=True, help="DEF of the ECO top")
    parser.add_argument("--touched", help="nets whose pins the ECO changed, one a line")
    parser.add_argument("--lef", default="", help="technology LEF files, space separated, for via layers")
    parser.add_argument("--out", required=True, help="list of differing nets, name and kind")
    args = parser.parse_args()

    try:
        order, vias = lef_vias(args.lef.split())
        base, base_vias = read_nets(args.base)
        eco, eco_vias = read_nets(args.eco)
        touched = set()
        if args.touched:
            touched = {line.strip() for line in open(args.touched) if line.strip()}
    except (InputError, OSError) as error:
        sys.exit(f"eco_rerouted: FAIL, cannot read the inputs: {error}")

    # Differing nets and their shapes
    kinds, moved = {}, Counter()
    unknown = set()
    for name in sorted(set(base) | set(eco)):
        before, after = base.get(name, Counter()), eco.get(name, Counter())
        if name not in base:
            kinds[name] = "new"
        elif name not in eco:
            kinds[name] = "removed"
        elif before != after:
            kinds[name] = "changed"
        else:
            continue
        for side, shapes in (("base", before - after), ("eco", after - before)):
            for shape, count in shapes.items():
                known = base_vias if side == "base" else eco_vias
                for layer in layers_of(shape, {**vias, **known}, unknown):
                    moved[(layer, side, "via" if shape[0] == "via" else "wire")] += count

    with open(args.out, "w") as channel:
        for name, kind in sorted(kinds.items()):
            channel.write(f"{name} {kind}\n")

    # Report
    counts = Counter(kinds.values())
    print(f"eco_rerouted: {len(base)} nets in {args.base}, {len(eco)} in {args.eco}")
    for kind in KINDS:
        print(f"  {kind + ' nets':<16} {counts[kind]:6d}")
    print(f"  {'listed':<16} {len(kinds):6d}  in {args.out}")
    if args.touched:
        neighbours = sorted(name for name in kinds if name not in touched)
        quiet = sorted(name for name in touched if name not in kinds)
        print(f"  {'touched':<16} {len(touched):6d}  of which {len(touched) - len(quiet)} listed")
        print(f"  {'neighbours':<16} {len(neighbours):6d}  {' '.join(neighbours)}".rstrip())
        if quiet:
            print(f"  {'touched, same':<16} {len(quiet):6d}  {' '.join(quiet)}")
    layers = sorted({layer for layer, _, _ in moved},
                    key=lambda layer: (order.index(layer) if layer in order else len(order), layer))
    print(f"  {'layers changed':<16} {len(layers):6d}  {' '.join(layers)}")
    print(f"  {'layer':<8} {'release wires':>14} {'release vias':>13} {'ECO wires':>10} {'ECO vias':>9}")
    for layer in layers:
        counts = [moved[(layer, side, shape)] for side in ("base", "eco") for shape in ("wire", "via")]
        print(f"  {layer:<8} {counts[0]:14d} {counts[1]:13d} {counts[2]:10d} {counts[3]:9d}")
    if unknown:
        print(f"  vias of unknown layers, counted on their routing layer: {' '.join(sorted(unknown))}")


if __name__ == "__main__":
    main()
