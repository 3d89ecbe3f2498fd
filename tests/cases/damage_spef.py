#!/usr/bin/env python3
# ============================================================================
# damage_spef.py  Damaged copy of a folder of CORNER.spef files
# ============================================================================
"""Copies every CORNER.spef of a folder, scaling each resistance and
capacitance, or leaving out every net whose name matches a pattern."""

import argparse
import glob
import os
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every R and C value")
    parser.add_argument("--drop", help="nets whose mapped name matches this pattern are left out")
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.input, "*.spef")))
    if not sources:
        raise SystemExit(f"damage_spef.py: no SPEF file in {args.input}")
    os.makedirs(args.output, exist_ok=True)
    for source in sources:
        names, section, dropped, kept = {}, None, 0, []
        skipping = False
        for line in open(source, encoding="utf-8"):
            words = line.split()
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "net"
                skipping = bool(args.drop and re.search(args.drop, names.get(words[1], words[1])))
                dropped += skipping
            elif section == "map" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            if skipping:
                continue
            if section == "net" and args.scale != 1.0 and len(words) in (3, 4) and words[0].isdigit():
                words[-1] = f"{float(words[-1]) * args.scale:.6g}"
                line = " ".join(words) + "\n"
            kept.append(line)
        target = os.path.join(args.output, os.path.basename(source))
        with open(target, "w", encoding="utf-8") as stream:
            stream.writelines(kept)
        print(f"{target}: {dropped} nets left out, values scaled by {args.scale}")


if __name__ == "__main__":
    main()
