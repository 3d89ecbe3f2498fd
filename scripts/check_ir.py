#!/usr/bin/env python3
# ============================================================================
# check_ir.py  Static IR drop of both levels added per rail
# ============================================================================
"""Reads the sign-off reports of the lane bank and of the top, adds the
worst static drop of each rail at both levels, and fails above the limit
or when a rail's figure is missing from either report."""

import argparse
import json
import re
import sys

LIMIT_PCT = 2.5
RAILS = ("VDD", "VSS")
PERCENT = re.compile(r"(-?\d+(?:\.\d+)?)\s*%")


def rail_drop(report, rail):
    """The drop of one rail in percent, and where it was read."""
    checks = report.get("checks", {})
    ir = checks.get("ir", {})
    names = (f"ir_drop_pct_{rail}", f"ir_drop_{rail}_pct")
    for where, figures in (("figures", report.get("figures", {})), ("ir figures", ir.get("figures", {}))):
        for name in names:
            if isinstance(figures.get(name), (int, float)):
                return float(figures[name]), f"{where} {name}"
    for item in ir.get("items", []):
        if rail in item.get("name", "").split("/"):
            match = PERCENT.search(item.get("text", ""))
            if match:
                return float(match.group(1)), f"ir item {item['name']}"
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-bank-report", required=True, help="report.json of the lane bank's sign-off")
    parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off")
    parser.add_argument("--rails", nargs="+", default=list(RAILS))
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="limit per rail, percent of the supply")
    args = parser.parse_args()

    reports = {}
    for level, path in (("lane_bank", args.lane_bank_report), ("vrf", args.top_report)):
        try:
            reports[level] = json.load(open(path, encoding="utf-8"))
        except (OSError, ValueError) as error:
            sys.exit(f"check_ir.py: cannot read {path}: {error}")
        if reports[level].get("top") != level:
            sys.exit(f"check_ir.py: {path} is the report of {reports[level].get('top')}, not {level}")

    faults = 0
    print(f"{'rail':<6} {'lane bank':>10} {'top':>8} {'sum':>8} {'limit':>7}  verdict")
    for rail in args.rails:
        drops, sources = {}, {}
        for level, report in reports.items():
            drops[level], sources[level] = rail_drop(report, rail)
        missing = [level for level, drop in drops.items() if drop is None]
        if missing:
            faults += 1
            print(f"{rail:<6} FAIL: no drop figure for {rail} in the report of {' and '.join(missing)}")
            continue
        total = drops["lane_bank"] + drops["vrf"]
        verdict = "pass" if total <= args.limit else "FAIL"
        if verdict != "pass":
            faults += 1
        print(f"{rail:<6} {drops['lane_bank']:>9.2f}% {drops['vrf']:>7.2f}% {total:>7.2f}% {args.limit:>6.2f}%  {verdict}"
              f"  (lane bank {sources['lane_bank']}, top {sources['vrf']})")

    if faults:
        sys.exit(f"check_ir.py: {faults} of {len(args.rails)} rails fail")
    print("check_ir.py: every rail within the limit")


if __name__ == "__main__":
    main()
