#!/usr/bin/env python3
# ============================================================================
# extra_bench.py  Design description for a sign-off extra bench
# ============================================================================
"""Writes a copy of a design description whose bench is the extra bench of a
sign-off configuration file, so that the testbench script runs its runs."""

import argparse
import json
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description (JSON)")
    parser.add_argument("config", help="sign-off file holding one [[extra_bench]]")
    parser.add_argument("out", help="design description to write")
    arguments = parser.parse_args()

    with open(arguments.design) as stream:
        design = json.load(stream)
    with open(arguments.config, "rb") as stream:
        benches = tomllib.load(stream).get("extra_bench", [])
    if len(benches) != 1:
        sys.exit(f"extra_bench: {arguments.config} holds {len(benches)} extra benches, not one")
    extra = benches[0]
    for key in ("top", "files", "plusargs"):
        if not extra.get(key):
            sys.exit(f"extra_bench: the extra bench of {arguments.config} has no {key}")

    # The design's own bench settings (include folders, time scale) stay
    design["bench"].update(top=extra["top"], files=extra["files"], plusargs=extra["plusargs"])
    with open(arguments.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
