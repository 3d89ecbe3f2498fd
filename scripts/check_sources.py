#!/usr/bin/env python3
# ============================================================================
# check_sources.py  Top feed points of sign-off against the flow's
# ============================================================================
"""Compares the [power] sources of the top's sign-off configuration with the
feed points that the flow wrote for the routed top, and fails on any point
that stands in one and not the other, or on a file it cannot read."""

import argparse
import re
import sys

POINT = re.compile(r'\[\s*"(\w+)"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]')
LIST = re.compile(r"sources\.(\w+)\s*=\s*\[(.*?)\n\]", re.S)


def sources(path):
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        sys.exit(f"check_sources.py: FAIL, cannot read {path}: {error}")
    start = text.find("[power]")
    if start < 0:
        sys.exit(f"check_sources.py: FAIL, {path} has no [power] table")
    found = {}
    for net, body in LIST.findall(text[start:]):
        points = POINT.findall(body)
        rest = POINT.sub("", body).replace(",", "").split()
        if rest or not points:
            sys.exit(f"check_sources.py: FAIL, {path}: sources.{net} cannot be read")
        found[net] = {(layer, round(float(x), 3), round(float(y), 3)) for layer, x, y in points}
    if not found:
        sys.exit(f"check_sources.py: FAIL, {path} gives no sources")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--flow", required=True, help="power_sources.toml written by the flow")
    args = parser.parse_args()

    signed, built = sources(args.layout), sources(args.flow)
    faults = 0
    for net in sorted(set(signed) | set(built)):
        missing = built.get(net, set()) - signed.get(net, set())
        extra = signed.get(net, set()) - built.get(net, set())
        verdict = "pass" if not missing and not extra else "FAIL"
        print(f"{net}: {len(signed.get(net, ()))} sign-off sources, {len(built.get(net, ()))} feed points"
              f" of the flow, {len(missing)} not in sign-off, {len(extra)} not in the flow  {verdict}")
        for layer, x, y in sorted(missing)[:5]:
            print(f"    not in sign-off: {layer} ({x}, {y})")
        for layer, x, y in sorted(extra)[:5]:
            print(f"    not in the flow: {layer} ({x}, {y})")
        faults += verdict != "pass"
    if faults:
        sys.exit(f"check_sources.py: FAIL, {faults} nets differ")


if __name__ == "__main__":
    main()
