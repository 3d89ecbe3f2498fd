#!/usr/bin/env python3
# ============================================================================
# check_ir.py  Static IR drop of both levels added per rail
# ============================================================================
"""Adds, per rail, the top's worst static drop from its sign-off report to
the lane bank's worst drop from the project's own analysis, in which every
register file macro counts the specification's power. The sign-off command
counts the macro model's own power at the lane bank, so its lane bank figure
does not rest on the specification's assumption and is not judged here; its
sum with the top's drop is printed beside the verdict as a bound. The check
fails above the limit, when a figure is missing from any input, or when the
lane bank's analysis did not count its macros at the given power."""

import argparse
import json
import re
import sys

LIMIT_PCT = 2.5
RAILS = ("VDD", "VSS")
PERCENT = re.compile(r"(-?\d+(?:\.\d+)?)\s*%")


def report_drop(report, rail):
    """The drop of one rail in percent from a sign-off report, and where it was read."""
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


def result_drop(result, rail):
    """The drop of one rail in percent from the own analysis."""
    figure = result.get("rails", {}).get(rail, {}).get("worst_pct")
    if isinstance(figure, (int, float)):
        return float(figure), f"own analysis {rail}"
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off")
    parser.add_argument("--lane-bank-result", required=True,
                        help="result.json of the lane bank's own drop analysis (scripts/ir_drop.py level)")
    parser.add_argument("--lane-bank-report", required=True,
                        help="report.json of the lane bank's sign-off, whose drop counts the macro model's power")
    parser.add_argument("--macro-mw", action="append", required=True,
                        help="CELL=MW that the lane bank's analysis must have counted for each macro")
    parser.add_argument("--rails", nargs="+", default=list(RAILS))
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="limit per rail, percent of the supply")
    args = parser.parse_args()

    try:
        report = json.load(open(args.top_report, encoding="utf-8"))
    except (OSError, ValueError) as error:
        sys.exit(f"check_ir.py: FAIL, cannot read {args.top_report}: {error}")
    if report.get("top") != "vrf":
        sys.exit(f"check_ir.py: FAIL, {args.top_report} is the report of {report.get('top')}, not vrf")
    try:
        result = json.load(open(args.lane_bank_result, encoding="utf-8"))
    except (OSError, ValueError) as error:
        sys.exit(f"check_ir.py: FAIL, cannot read {args.lane_bank_result}: {error}")
    try:
        lane_report = json.load(open(args.lane_bank_report, encoding="utf-8"))
    except (OSError, ValueError) as error:
        sys.exit(f"check_ir.py: FAIL, cannot read {args.lane_bank_report}: {error}")
    if lane_report.get("top") != "lane_bank":
        sys.exit(f"check_ir.py: FAIL, {args.lane_bank_report} is the report of {lane_report.get('top')},"
                 f" not lane_bank")
    if result.get("level") != "lane_bank":
        sys.exit(f"check_ir.py: FAIL, {args.lane_bank_result} is the result of {result.get('level')}, not lane_bank")

    # The lane bank's macros must count exactly the specification's power
    counted = result.get("macro_mw", {})
    for value in args.macro_mw:
        cell, _, figure = value.partition("=")
        try:
            wanted = float(figure)
        except ValueError:
            sys.exit(f"check_ir.py: FAIL, --macro-mw takes CELL=MW, not '{value}'")
        if counted.get(cell) != wanted:
            sys.exit(f"check_ir.py: FAIL, the lane bank's analysis counts {cell} at {counted.get(cell)} mW,"
                     f" not {wanted:g} mW")
    basis = ", ".join(f"{cell} at {milliwatts:g} mW" for cell, milliwatts in counted.items())

    print(f"Top: the sign-off command's drop ({args.top_report}).")
    print(f"Lane bank: the own analysis with every macro counted as the specification assumes, {basis}"
          f" ({args.lane_bank_result}).")
    faults = 0
    print(f"Bound: the lane bank's drop from its sign-off report ({args.lane_bank_report}), with the macro"
          f" model's power, added to the top's; printed, not judged.")
    print(f"{'rail':<6} {'lane bank':>10} {'top':>8} {'sum':>8} {'limit':>7}  verdict"
          f"  {'bound':>8} {'lane cmd':>9}")
    for rail in args.rails:
        lane, lane_source = result_drop(result, rail)
        top, top_source = report_drop(report, rail)
        lane_command, lane_command_source = report_drop(lane_report, rail)
        missing = [name for name, drop in (("the lane bank's analysis", lane), ("the top's report", top),
                                           ("the lane bank's report", lane_command))
                   if drop is None]
        if missing:
            faults += 1
            print(f"{rail:<6} FAIL: no drop figure for {rail} in {' and '.join(missing)}")
            continue
        total = lane + top
        verdict = "pass" if total <= args.limit else "FAIL"
        if verdict != "pass":
            faults += 1
        print(f"{rail:<6} {lane:>9.3f}% {top:>7.3f}% {total:>7.3f}% {args.limit:>6.2f}%  {verdict:<7}"
              f"  {lane_command + top:>7.3f}% {lane_command:>8.4f}%  (lane bank {lane_source},"
              f" top {top_source}, lane command {lane_command_source})")

    if faults:
        sys.exit(f"check_ir.py: {faults} of {len(args.rails)} rails fail")
    print("check_ir.py: every rail within the limit")


if __name__ == "__main__":
    main()
