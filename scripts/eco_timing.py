#!/usr/bin/env python3
# ============================================================================
# eco_timing.py  Slack of a fix's top against its base
# ============================================================================
"""Reads the endpoint slacks that sign-off wrote for the base top and for
the fix's top, in every mode and corner, and reports the paths of the fix
(endpoints on its cells or pins, or started by its flops) and how far the
slack of every other endpoint moved."""

import argparse
import csv
import os
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")


def slacks(run, mode, corner):
    path = os.path.join(run, "timing", mode, corner, "sta.tsv")
    table = {}
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise ValueError(f"{path}: short slack line: {line.strip()}")
            kind = f"{fields[1]} {fields[2]}"
            key = (kind, fields[5])
            value = float(fields[4]) * 1000.0
            if key not in table or value < table[key][0]:
                table[key] = (value, fields[6])
    if not table:
        raise ValueError(f"{path}: no slack lines")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="sign-off folder of the base top")
    parser.add_argument("--eco", required=True, help="sign-off folder of the fix's top")
    parser.add_argument("--binding", required=True)
    args = parser.parse_args()

    with open(args.binding) as table:
        rows = list(csv.DictReader(table))
    spares = {row["cell"] for row in rows if row["group"].strip()}
    moved_pins = {row["term"] for row in rows if not row["group"].strip()}

    def ours(pin):
        return pin.split("/")[0] in spares or pin in moved_pins

    worst_new = {}
    worst_other = {}
    worst_base = {}
    moved = []
    try:
        for mode in MODES:
            for corner in CORNERS:
                base = slacks(args.base, mode, corner)
                eco = slacks(args.eco, mode, corner)
                for (kind, endpoint), (value, start) in eco.items():
                    if ours(endpoint) or ours(start) or endpoint == "apb_prdata[3]":
                        key = (mode, corner, kind)
                        if key not in worst_new or value < worst_new[key][0]:
                            worst_new[key] = (value, endpoint, start)
                        continue
                    key = (mode, corner, kind)
                    if key not in worst_base:
                        worst_base[key] = min(v for (k, _), (v, _) in base.items() if k == kind)
                    before_worst = worst_base[key]
                    if key not in worst_other or value < worst_other[key][1]:
                        worst_other[key] = (before_worst, value, endpoint)
                    if (kind, endpoint) in base:
                        before = base[(kind, endpoint)][0]
                        moved.append((abs(value - before), value - before, mode, corner, kind, endpoint))
    except (OSError, ValueError) as error:
        sys.exit(f"eco_timing: FAIL, {error}")

    print("paths of the fix, worst by mode, corner and check:")
    for (mode, corner, kind), (value, endpoint, start) in sorted(worst_new.items()):
        print(f"  {mode:5s} {corner} {kind:14s} {value:9.1f} ps  {start} -> {endpoint}")
    if not worst_new:
        sys.exit("eco_timing: FAIL, no path of the fix found")
    print("worst slack of the other endpoints, base and fix:")
    for (mode, corner, kind), (before, after, endpoint) in sorted(worst_other.items()):
        print(f"  {mode:5s} {corner} {kind:14s} {before:9.1f} {after:9.1f} ps  {endpoint}")
    moved.sort(reverse=True)
    print(f"other endpoints compared: {len(moved)}")
    for size, change, mode, corner, kind, endpoint in moved[:5]:
        print(f"  moved {change:+7.1f} ps  {mode:5s} {corner} {kind:14s} {endpoint}")


if __name__ == "__main__":
    main()
