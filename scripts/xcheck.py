#!/usr/bin/env python3
# ============================================================================
# xcheck.py  Four-state run: no unknown control output after reset
# ============================================================================
"""Runs the four-state bench vrf_xcheck_tb on the RTL of designs/vrf.json in
the simulator given by --sim, and fails unless the run ends with its pass
line, exits with 0 and reports no unknown output."""

import argparse
import json
import os
import shlex
import subprocess
import sys

BENCH = "tb/vrf_xcheck_tb.sv"
TOP = "vrf_xcheck_tb"
PASS_LINE = "XCHECK PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulator command that takes a file list")
    parser.add_argument("--design", default="designs/vrf.json")
    parser.add_argument("--out", default="build/checks/xcheck")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    with open(args.design, encoding="utf-8") as stream:
        design = json.load(stream)
    files = design["files"] + [BENCH]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        print(f"xcheck: FAIL, missing sources: {' '.join(missing)}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w", encoding="utf-8") as stream:
        stream.write("\n".join(os.path.abspath(name) for name in files) + "\n")

    command = shlex.split(args.sim) + [file_list, "--top", TOP]
    log = os.path.join(args.out, "xcheck.log")
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"xcheck: FAIL, no end within {args.timeout} s")
        return 1
    except OSError as error:
        print(f"xcheck: FAIL, simulator did not start: {error}")
        return 1
    output = run.stdout + run.stderr
    with open(log, "w", encoding="utf-8") as stream:
        stream.write(" ".join(command) + "\n" + output)

    lines = output.splitlines()
    unknown = [line for line in lines if line.startswith("XCHECK unknown")]
    passed = any(line.startswith(PASS_LINE) for line in lines)
    for line in unknown:
        print(line)
    if run.returncode != 0 or unknown or not passed:
        print(f"xcheck: FAIL (exit {run.returncode}, {len(unknown)} unknown outputs listed, log {log})")
        return 1
    print(f"xcheck: PASS ({[line for line in lines if line.startswith(PASS_LINE)][0]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
