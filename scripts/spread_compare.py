#!/usr/bin/env python3
# ============================================================================
# spread_compare.py  Port register clock spread of two flat timing sets
# ============================================================================
"""Reads clock_arrivals.tsv of two sets of flat timing runs of one build,
for example one on the flow's extraction and one on sign-off's, and prints
for each mode and corner the mean register arrival, the mean of each lane
bank, the earliest and latest port register against the mean, and the
spread, with what moved between the two sets."""

import argparse
import os
import sys
from collections import defaultdict

RUNS = (("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF"))


def read(path):
    """(mean, lane means, port registers {name: (arrival, level)}) of clk."""
    if not os.path.isfile(path):
        raise SystemExit(f"spread_compare.py: FAIL, no {path}")
    total, lanes, ports = [], defaultdict(list), {}
    for line in open(path, encoding="utf-8").read().splitlines():
        if line.startswith("#") or line.startswith("clock\t") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise SystemExit(f"spread_compare.py: FAIL, cannot read '{line}' in {path}")
        clock, name, early, late, level, top_port, lane_pin = fields
        if clock != "clk":
            continue
        arrival = (float(early) + float(late)) / 2
        total.append(arrival)
        if level == "lane_bank":
            lanes[name.split("/", 1)[0]].append(arrival)
        if top_port == "1" or lane_pin == "1":
            ports[name] = (arrival, level)
    if not total or not ports:
        raise SystemExit(f"spread_compare.py: FAIL, no register or no port register of clk in {path}")
    mean = sum(total) / len(total)
    return mean, {lane: sum(values) / len(values) for lane, values in sorted(lanes.items())}, ports


def extremes(mean, ports, level):
    found = [(arrival - mean, name) for name, (arrival, part) in ports.items() if part == level]
    return min(found), max(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="folder of flat timing runs, MODE/CORNER")
    parser.add_argument("second", help="folder of flat timing runs, MODE/CORNER")
    parser.add_argument("--names", nargs=2, default=["first", "second"], help="labels of the two sets")
    args = parser.parse_args()

    for mode, corner in RUNS:
        print(f"{mode} {corner}")
        sets = []
        for folder, label in zip((args.first, args.second), args.names):
            mean, lanes, ports = read(os.path.join(folder, mode, corner, "clock_arrivals.tsv"))
            top_low, top_high = extremes(mean, ports, "top")
            lane_low, lane_high = extremes(mean, ports, "lane_bank")
            worst = max((abs(arrival - mean), name) for name, (arrival, _) in ports.items())
            sets.append((mean, lanes, top_low, top_high, worst))
            lane_text = " ".join(f"{value - mean:+.1f}" for value in lanes.values())
            print(f"  {label:<10} mean {mean:7.1f} ps, lane bank means {lane_text} ps from it,"
                  f" top port registers {top_low[0]:+.1f} to {top_high[0]:+.1f} ps,"
                  f" lane bank port registers {lane_low[0]:+.1f} to {lane_high[0]:+.1f} ps,"
                  f" spread {worst[0]:.1f} ps at {worst[1]}")
        (mean_a, lanes_a, low_a, high_a, worst_a), (mean_b, lanes_b, low_b, high_b, worst_b) = sets
        lane_shift = sum(lanes_b.values()) / len(lanes_b) - sum(lanes_a.values()) / len(lanes_a)
        print(f"  moved      mean {mean_b - mean_a:+.1f} ps, lane bank mean {lane_shift:+.1f} ps,"
              f" top port registers {low_b[0] - low_a[0]:+.1f} (earliest) and {high_b[0] - high_a[0]:+.1f}"
              f" (latest) ps against the mean, spread {worst_b[0] - worst_a[0]:+.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
