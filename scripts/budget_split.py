#!/usr/bin/env python3
# ============================================================================
# budget_split.py  Lane bank port budgets from the measured sides
# ============================================================================
"""Reads boundary_groups.tsv of the four flat timing runs (func and shift,
SS and FF) and gives, for each lane bank pin group and check, the least room
of the top's side and of the lane bank's side over the four placements, and
the budget that leaves the top its margin.

A budget moves room from one side to the other and keeps the sum. Raising a
group's setup budget by x, or lowering its hold budget by x, gives the top x
more and the lane bank x less, at every corner and in every mode. A group is
moved where the top's least room is below the margin of its check, by the
least x that restores the margin everywhere, rounded to a whole step (up
for setup, down for hold). The lane bank is then closed again against the
new budget. Where the lane bank's side would fall below zero at a corner
before that, one number cannot serve both corners, and the group is listed
as a fault for the top to mend on its own side."""

import argparse
import math
import os
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
STEP = 5.0


class SplitError(Exception):
    pass


def read_groups(path):
    """{(group, check): row with the least top and lane room over the lanes}."""
    if not os.path.isfile(path):
        raise SplitError(f"no {path}")
    columns, least = None, {}
    seen = set()
    for line in open(path, encoding="utf-8").read().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if columns is None:
            columns = fields
            continue
        if len(fields) != len(columns):
            raise SplitError(f"{path}: cannot read '{line}'")
        row = dict(zip(columns, fields))
        try:
            top, lane, budget = (float(row[key]) for key in ("top_margin_ps", "lane_margin_ps", "budget_ps"))
        except (KeyError, ValueError):
            raise SplitError(f"{path}: cannot read '{line}'")
        key = (row["group"], row["check"])
        seen.add((row["lane"],) + key)
        entry = least.setdefault(key, {"top": (math.inf, ""), "lane": (math.inf, ""), "budgets": set()})
        if top < entry["top"][0]:
            entry["top"] = (top, f"{row['lane']}/{row['top_pin']}")
        if lane < entry["lane"][0]:
            entry["lane"] = (lane, f"{row['lane']}/{row['lane_pin']}")
        entry["budgets"].add(budget)
    if not least:
        raise SplitError(f"{path}: no group row")
    for key in least:
        missing = [lane for lane in LANES if (lane,) + key not in seen]
        if missing:
            raise SplitError(f"{path}: {key[0]} {key[1]} has no row for {', '.join(missing)}")
    return least


def rounded(value, check):
    if check == "setup":
        return math.ceil(value / STEP - 1e-9) * STEP
    return math.floor(value / STEP + 1e-9) * STEP


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", default="build/checks/flat", help="folder of the flat timing runs, MODE/CORNER")
    parser.add_argument("--setup-margin", type=float, default=20.0, help="room the top keeps in setup, ps")
    parser.add_argument("--hold-margin", type=float, default=10.0, help="room the top keeps in hold, ps")
    args = parser.parse_args()
    margins = {"setup": args.setup_margin, "hold": args.hold_margin}

    try:
        runs = {(mode, corner): read_groups(os.path.join(args.flat, mode, corner, "boundary_groups.tsv"))
                for mode in MODES for corner in CORNERS}
    except (OSError, SplitError) as error:
        print(f"budget_split.py: FAIL, {error}")
        return 1

    print(f"Top margin: setup {args.setup_margin:g} ps, hold {args.hold_margin:g} ps;"
          f" budgets rounded to {STEP:g} ps. Rooms are the least over the four lane banks, in ps.")
    print()
    print(f"{'group':<10} {'check':<6} {'mode':<6} {'budget':>7}  {'top SS':>7} {'top FF':>7}"
          f" {'lane SS':>7} {'lane FF':>7}  {'new':>7}  {'lane SS':>7} {'lane FF':>7}  result")
    faults = 0
    keys = sorted({key for groups in runs.values() for key in groups})
    for group, check in keys:
        for mode in MODES:
            rows = {corner: runs[(mode, corner)].get((group, check)) for corner in CORNERS}
            if any(row is None for row in rows.values()):
                print(f"{group:<10} {check:<6} {mode:<6} FAIL: no row at every corner")
                faults += 1
                continue
            budgets = set.union(*(row["budgets"] for row in rows.values()))
            if len(budgets) != 1:
                print(f"{group:<10} {check:<6} {mode:<6} FAIL: the pins hold budgets {sorted(budgets)}")
                faults += 1
                continue
            budget = budgets.pop()
            top = {corner: rows[corner]["top"][0] for corner in CORNERS}
            lane = {corner: rows[corner]["lane"][0] for corner in CORNERS}
            shift = max(margins[check] - room for room in top.values())
            new, result = budget, "kept"
            if shift > 0:
                new = rounded(budget + shift if check == "setup" else budget - shift, check)
                shift = abs(new - budget)
                result = "moved"
            after = {corner: lane[corner] - max(shift, 0.0) if result == "moved" else lane[corner]
                     for corner in CORNERS}
            short = [corner for corner in CORNERS if after[corner] < 0]
            if short:
                result = f"FAIL: the lane bank's side falls below zero at {', '.join(short)}"
                faults += 1
            print(f"{group:<10} {check:<6} {mode:<6} {budget:>7g}  {top['SS']:>7.1f} {top['FF']:>7.1f}"
                  f" {lane['SS']:>7.1f} {lane['FF']:>7.1f}  {new:>7g}  {after['SS']:>7.1f} {after['FF']:>7.1f}  {result}")
            if result != "kept":
                for corner in CORNERS:
                    print(f"{'':<10} {corner}: top least at {rows[corner]['top'][1]},"
                          f" lane bank least at {rows[corner]['lane'][1]}")
    if faults:
        print(f"budget_split.py: {faults} groups cannot be split with one number")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
