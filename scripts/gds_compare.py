#!/usr/bin/env python3
# ============================================================================
# gds_compare.py  Layer by layer XOR of two GDS tops
# ============================================================================
"""Flattens the same top cell of two GDS files, XORs every layer in tiles
and compares the labels, then lists the layers that differ. Fails when a
file or its top cell cannot be read, when the top's cell instances differ
or when a base layer differs. Run with a Python that has the klayout
module."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Every layer but M2 to M9 and V1 to V9 (ASAP7 numbers) is a base layer,
# which a metal-only fix keeps. M1 is one, since the router starts at M2.
WIRING = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}

# The DEF reader draws each via of the routing as a cell of this prefix
VIA_PREFIX = "VIA_"


def fail(text):
    sys.exit(f"gds_compare.py: {text}")


def layer_names(path):
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError):
        return names
    for entry in root.iter("properties"):
        source = re.match(r"^(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    return names


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if top_name is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells, name one with --top")
        top_name = tops[0].name
    top = layout.cell(top_name)
    if top is None or not top.is_top():
        fail(f"{path} has no top cell {top_name}")
    return layout, top


def placements(layout, top):
    """Cell instances of the top other than vias, by cell and placement."""
    found = Counter()
    for instance in top.each_inst():
        name = layout.cell_name(instance.cell_index)
        if name.startswith(VIA_PREFIX):
            continue
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
        found[(name, str(instance.cplx_trans)) + array] += 1
    return found


def labels(layout, top, index):
    return Counter((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())


class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="GDS of the release")
    parser.add_argument("second", help="GDS of the fix")
    parser.add_argument("--top", help="top cell, by default the first file's only top cell")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=40.0, help="tile edge in um")
    args = parser.parse_args()

    start = time.time()
    first, first_top = read(args.first, args.top)
    second, second_top = read(args.second, first_top.name)
    if abs(first.dbu - second.dbu) > 1e-12:
        fail(f"database units differ ({first.dbu} and {second.dbu} um)")
    dbu = first.dbu
    names = layer_names(os.path.join(args.platform, "KLayout", "asap7.lyp"))
    if not names:
        print(f"no layer map under {args.platform}, layers are named by number")

    # Top instances
    base_changes = []
    before, after = placements(first, first_top), placements(second, second_top)
    lost, gained = before - after, after - before
    print(f"top instances other than vias: {sum(before.values())} and {sum(after.values())},"
          f" {sum(lost.values())} only in the first, {sum(gained.values())} only in the second")
    for side, keys in (("first", lost), ("second", gained)):
        for key in sorted(keys)[:5]:
            print(f"  only in the {side}: {' '.join(str(item) for item in key)}")
    if lost or gained:
        base_changes.append("top instances")

    # Layers of either file
    layers = sorted({(info.layer, info.datatype) for layout in (first, second) for info in layout.layer_infos()})
    indexes = {layer: (first.layer(*layer), second.layer(*layer)) for layer in layers}

    # Tiled XOR and areas
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = dbu
    processor.tile_size(args.tile, args.tile)
    results = {}
    for number, layer in enumerate(layers):
        a, b = f"a{number}", f"b{number}"
        processor.input(a, first, first_top.cell_index(), indexes[layer][0])
        processor.input(b, second, second_top.cell_index(), indexes[layer][1])
        results[layer] = (Sum(), Sum(), db.Region())
        processor.output(f"area_{a}", results[layer][0])
        processor.output(f"area_{b}", results[layer][1])
        processor.output(f"xor{number}", results[layer][2])
        processor.queue(f"_output(area_{a}, {a}.area(_tile.bbox)); _output(area_{b}, {b}.area(_tile.bbox));"
                        f" _output(xor{number}, ({a} ^ {b}) & _tile)")
    xor_start = time.time()
    processor.execute("gds_compare")
    xor_time = time.time() - xor_start

    # Table
    print(f"\n{'layer':<8} {'name':<18} {'shapes 1st':>11} {'shapes 2nd':>11} {'area 1st um2':>14}"
          f" {'area 2nd um2':>14} {'XOR um2':>10}  result")
    differing = []
    for layer in layers:
        shapes, texts = [], []
        for layout, top, index in ((first, first_top, indexes[layer][0]), (second, second_top, indexes[layer][1])):
            shapes.append(db.Region(top.begin_shapes_rec(index)).count())
            texts.append(labels(layout, top, index))
        xor = results[layer][2].merged()
        found = (["geometry"] if not xor.is_empty() else []) + (["labels"] if texts[0] != texts[1] else [])
        label = f"{layer[0]}/{layer[1]}"
        name = names.get(layer, "")
        print(f"{label:<8} {name:<18} {shapes[0] + sum(texts[0].values()):>11} {shapes[1] + sum(texts[1].values()):>11}"
              f" {results[layer][0].value * dbu * dbu:>14.3f} {results[layer][1].value * dbu * dbu:>14.3f}"
              f" {xor.area() * dbu * dbu:>10.4f}  {'differs (' + ', '.join(found) + ')' if found else 'same'}")
        if found:
            differing.append((layer, f"{name} ({label})" if name else label, xor.bbox().to_dtype(dbu)))
            if layer[0] not in WIRING:
                base_changes.append(f"{name} ({label})" if name else label)

    # Verdict
    print(f"\nlayers that differ: {len(differing)}")
    for _, label, box in differing:
        print(f"  {label:<24} {f'XOR within {box} um' if not box.empty() else 'labels only'}")
    print(f"compared {len(layers)} layers in {time.time() - start:.0f} s ({xor_time:.0f} s in the tiled XOR,"
          f" {args.threads} threads)")
    if base_changes:
        print(f"base layers: CHANGED ({', '.join(base_changes)})")
        sys.exit(1)
    print("base layers: unchanged")


if __name__ == "__main__":
    main()
