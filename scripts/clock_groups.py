#!/usr/bin/env python3
# ============================================================================
# clock_groups.py  Clock arrival of each port register group
# ============================================================================
"""Reads the clock_arrivals.tsv files of flat timing runs and prints, for
each group of port registers (a top unit, or a lane bank instance), the
count and the smallest, mean and largest arrival of the rising edge of clk,
against the mean over every register of clk."""

import argparse
import re
import sys
from collections import defaultdict

TOP_UNIT = re.compile(r"^(u_[A-Za-z0-9_]+)")
LANE = re.compile(r"^(u_lane[0-3])/")


def read(path):
    header, groups, everything = {}, defaultdict(list), []
    for line in open(path, encoding="utf-8"):
        line = line.rstrip("\n")
        words = line.split()
        if line.startswith("# mode"):
            header = dict(zip(words[1::2], words[2::2]))
            continue
        if line.startswith("#") or line.startswith("clock\t") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            sys.exit(f"clock_groups.py: {path}: cannot read '{line}'")
        clock, name, early, late, level, top_port, lane_pin = fields
        if clock != "clk":
            continue
        arrival = (float(early) + float(late)) / 2
        everything.append(arrival)
        if level == "lane_bank":
            match = LANE.match(name)
            if lane_pin == "1" and match:
                groups[f"lane bank {match.group(1)}"].append(arrival)
        elif top_port == "1" or lane_pin == "1":
            match = TOP_UNIT.match(name)
            groups[f"top {match.group(1) if match else name}"].append(arrival)
    if not everything or not groups:
        sys.exit(f"clock_groups.py: {path}: no port register of clk")
    return header, groups, sum(everything) / len(everything)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", nargs="+", help="clock_arrivals.tsv of one flat timing run each")
    args = parser.parse_args()

    for path in args.arrivals:
        header, groups, mean = read(path)
        print(f"{header.get('mode', '?')} {header.get('corner', '?')}: mean over all registers {mean:.1f} ps ({path})")
        print(f"    {'group':<28} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'max off':>8}")
        for name in sorted(groups):
            values = groups[name]
            worst = max(abs(value - mean) for value in values)
            print(f"    {name:<28} {len(values):>6} {min(values):>7.1f} {sum(values) / len(values):>7.1f}"
                  f" {max(values):>7.1f} {worst:>8.1f}")


if __name__ == "__main__":
    main()
