#!/usr/bin/env python3
# ============================================================================
# hold_budgets.py  Minimum input delays of the lane bank from flat timing
# ============================================================================
"""Reads boundary_pins.tsv of the flat timing runs at FF in both modes and
prints, for each lane bank input group, the shortest delay from the top's
launching clock to the pin in each placement, the clock spread against the
lane bank's mean register arrival, and the -min input delay that the top can
promise. The SS runs, where present, are read to show the room there."""

import argparse
import math
import os
import sys

# The targets are imported without writing bytecode, so the checkout stays clean.
sys.dont_write_bytecode = True

from check_targets import SKEW_LIMIT_PS, SKEW_SHARE

LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
MODES = ("func", "shift")
STEP = 5.0


class HoldError(Exception):
    pass


def read_pins(path):
    """Header means and the timed input pins of one run."""
    if not os.path.isfile(path):
        raise HoldError(f"no {path}")
    means, period, rows, columns = {}, None, [], None
    for line in open(path, encoding="utf-8").read().splitlines():
        if line.startswith("# mean register clock arrival (ps):"):
            words = line.split(":", 1)[1].split()
            means = {name: float(value) for name, value in zip(words[::2], words[1::2])}
            continue
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if columns is None:
            columns = fields
            continue
        if len(fields) != len(columns):
            raise HoldError(f"{path}: cannot read '{line}'")
        row = dict(zip(columns, fields))
        if row["direction"] != "input" or row["untimed"] != "-":
            continue
        try:
            for key in ("arrival_early_ps", "launch_clock_early_ps", "launch_clock_late_ps"):
                row[key] = float(row[key])
        except ValueError:
            raise HoldError(f"{path}: cannot read '{line}'")
        rows.append(row)
    missing = [name for name in ("all",) + LANES if name not in means]
    if missing or not rows:
        raise HoldError(f"{path}: no mean arrival of {', '.join(missing)} or no timed input")
    return means, rows


def read_period(path):
    for line in open(path, encoding="utf-8"):
        if line.startswith("# clock clk period"):
            return float(line.split()[4])
    raise HoldError(f"{path}: no period of clk")


def floor_step(value):
    return max(0.0, math.floor(value / STEP) * STEP)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", default="build/checks/flat", help="folder of the flat timing runs, MODE/CORNER")
    args = parser.parse_args()

    try:
        period = read_period(os.path.join(args.flat, "func", "FF", "clock_arrivals.tsv"))
        target = min(SKEW_SHARE * period, SKEW_LIMIT_PS)
        groups = {}
        room_ss = {}
        for mode in MODES:
            means, rows = read_pins(os.path.join(args.flat, mode, "FF", "boundary_pins.tsv"))
            for row in rows:
                lane = row["lane"]
                mean = means[lane]
                early, late = row["launch_clock_early_ps"], row["launch_clock_late_ps"]
                entry = groups.setdefault(row["group"], {"pins": set(), "delay": {}, "spread_early": [],
                                                         "spread_middle": [], "half": [], "above": [],
                                                         "allowed": [], "room": []})
                entry["pins"].add(row["pin"])
                delay = row["arrival_early_ps"] - early
                half = (late - early) / 2
                above = max(0.0, mean - means["all"])
                entry["delay"][lane] = min(entry["delay"].get(lane, delay), delay)
                entry["spread_early"].append(early - mean)
                entry["spread_middle"].append((early + late) / 2 - mean)
                entry["half"].append(half)
                entry["above"].append(above)
                entry["allowed"].append(delay - half - target - above)
                entry["room"].append(row["arrival_early_ps"] - mean)
            ss = os.path.join(args.flat, mode, "SS", "boundary_pins.tsv")
            if os.path.isfile(ss):
                means_ss, rows_ss = read_pins(ss)
                for row in rows_ss:
                    value = row["arrival_early_ps"] - means_ss[row["lane"]]
                    room_ss[row["group"]] = min(room_ss.get(row["group"], value), value)
    except (OSError, HoldError) as error:
        print(f"hold_budgets.py: FAIL, {error}")
        return 1

    print(f"Rule: -min = largest multiple of {STEP:g} ps, at least 0, below the least over every pin, placement and")
    print(f"mode at FF of d - h - {target:g} - e, where d is launch clock (early) to pin, h half the launch clock's")
    print("early to late spread, the spread target bounds the launching register's mean arrival against the clock's")
    print("mean, and e is the lane bank's mean above the clock's mean.")
    print()
    print(f"{'group':<10} {'pins':>5}  {'shortest launch to pin, FF (ps)':^35}  {'launch - lane mean (ps)':^17}"
          f"  {'h':>5} {'e':>5} {'bound':>6}  {'-min':>5}  {'room now (ps)':^15}")
    print(f"{'':<10} {'':>5}  {'u_lane0':>8} {'u_lane1':>8} {'u_lane2':>8} {'u_lane3':>8}  {'early':>8} {'middle':>8}"
          f"  {'':>5} {'':>5} {'':>6}  {'':>5}  {'FF':>7} {'SS':>7}")
    failed = 0
    for group, entry in sorted(groups.items()):
        missing = [lane for lane in LANES if lane not in entry["delay"]]
        if missing:
            print(f"{group:<10} FAIL: no timed input pin in {', '.join(missing)}")
            failed += 1
            continue
        proposed = floor_step(min(entry["allowed"]))
        room = min(entry["room"])
        bound = target + max(entry["half"]) + max(entry["above"])
        delays = " ".join(f"{entry['delay'][lane]:8.1f}" for lane in LANES)
        ss = f"{room_ss[group]:7.1f}" if group in room_ss else f"{'n/a':>7}"
        print(f"{group:<10} {len(entry['pins']):>5}  {delays}  {min(entry['spread_early']):8.1f}"
              f" {min(entry['spread_middle']):8.1f}  {max(entry['half']):5.1f} {max(entry['above']):5.1f}"
              f" {bound:6.1f}  {proposed:5.0f}  {room:7.1f} {ss}")
        if proposed > room or (group in room_ss and proposed > room_ss[group]):
            print(f"{'':<10} FAIL: the proposal exceeds the room that this build gives")
            failed += 1
    if failed:
        print(f"hold_budgets.py: {failed} groups fail")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
