#!/usr/bin/env python3
# ============================================================================
# flat_timing.py  Flat timing of both levels by mode and corner
# ============================================================================
"""Runs flow/common/flat_timing.tcl once for each mode and corner, in the
timer given by --tool, and fails unless every run ends with a PASS summary."""

import argparse
import os
import shlex
import subprocess
import sys

SCRIPT = "flow/common/flat_timing.tcl"


def pairs(values, option):
    """NAME=VALUE arguments as a dict."""
    found = {}
    for value in values:
        name, sep, rest = value.partition("=")
        if not sep or not rest:
            sys.exit(f"flat_timing.py: {option} takes NAME=VALUE, not '{value}'")
        found[name] = rest
    return found


def summary(path):
    """Keys and values of a run's summary."""
    if not os.path.isfile(path):
        return None
    found = {"fault": []}
    for line in open(path, encoding="utf-8"):
        key, _, value = line.strip().partition(" ")
        if key == "fault":
            found["fault"].append(value.strip())
        elif key:
            found[key] = value.strip()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-bank-netlist", required=True)
    parser.add_argument("--top-parasitics", required=True, help="folder of CORNER.spef files")
    parser.add_argument("--lane-bank-parasitics", required=True, help="folder of CORNER.spef files")
    parser.add_argument("--libs", action="append", required=True, help="CORNER='LIBERTY FILES'")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=SDC")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each run")
    args = parser.parse_args()

    libraries = pairs(args.libs, "--libs")
    constraints = pairs(args.sdc, "--sdc")

    # Inputs
    missing = [path for path in (args.top_netlist, args.lane_bank_netlist, SCRIPT, *constraints.values())
               if not os.path.isfile(path)]
    for corner, files in libraries.items():
        missing += [path for path in files.split() if not os.path.isfile(path)]
        for folder in (args.top_parasitics, args.lane_bank_parasitics):
            spef = os.path.join(folder, f"{corner}.spef")
            if not os.path.isfile(spef):
                missing.append(spef)
    if missing:
        sys.exit(f"flat_timing.py: missing {', '.join(missing)}")

    results = []
    for mode, sdc in constraints.items():
        for corner, files in libraries.items():
            out = os.path.join(args.out, mode, corner)
            os.makedirs(out, exist_ok=True)
            for stale in ("summary.txt", "clock_arrivals.tsv"):
                if os.path.exists(os.path.join(out, stale)):
                    os.remove(os.path.join(out, stale))
            env = dict(os.environ,
                       THREADS=str(args.threads), MODE=mode, CORNER=corner, OUT_DIR=out,
                       CLOCKS=args.clocks, LIB_FILES=files, SDC_FILE=sdc,
                       TOP_NETLIST=args.top_netlist, LANE_BANK_NETLIST=args.lane_bank_netlist,
                       TOP_SPEF=os.path.join(args.top_parasitics, f"{corner}.spef"),
                       LANE_BANK_SPEF=os.path.join(args.lane_bank_parasitics, f"{corner}.spef"))
            log = os.path.join(out, "flat_timing.log")
            try:
                with open(log, "w", encoding="utf-8") as stream:
                    run = subprocess.run(shlex.split(args.tool) + [SCRIPT], env=env, stdout=stream,
                                         stderr=subprocess.STDOUT, timeout=args.timeout, check=False)
                ended = f"exit {run.returncode}"
            except subprocess.TimeoutExpired:
                ended = f"timed out after {args.timeout} s"
            except OSError as error:
                ended = f"no start, {error.strerror}"
            found = summary(os.path.join(out, "summary.txt"))
            if found is None or "verdict" not in found:
                results.append((mode, corner, None, f"no summary ({ended}), see {log}"))
                continue
            verdict = found["verdict"]
            if verdict == "PASS" and ended != "exit 0":
                verdict = "FAIL"
                found["fault"].append(f"the run ended with {ended}")
            results.append((mode, corner, found, verdict))

    # Table
    print(f"{'':<13} {'setup (ps)':^30} {'hold (ps)':^30} {'boundary (ps)':^17}")
    print(f"{'mode':<6} {'corner':<6} {'WNS':>9} {'TNS':>11} {'worst':>8} {'WNS':>9} {'TNS':>11} {'worst':>8}"
          f" {'setup':>8} {'hold':>8}  verdict")
    failed = 0
    for mode, corner, found, verdict in results:
        if found is None:
            failed += 1
            print(f"{mode:<6} {corner:<6} FAIL: {verdict}")
            continue
        if verdict != "PASS":
            failed += 1
        print(f"{mode:<6} {corner:<6} {found['setup_wns_ps']:>9} {found['setup_tns_ps']:>11}"
              f" {found['setup_worst_ps']:>8} {found['hold_wns_ps']:>9} {found['hold_tns_ps']:>11}"
              f" {found['hold_worst_ps']:>8} {found['boundary_setup_ps']:>8} {found['boundary_hold_ps']:>8}"
              f"  {verdict}")
        for fault in found["fault"]:
            print(f"{'':<14}{fault}")
    if args.clocks == "ideal":
        print("flat_timing.py: clocks are ideal, so these figures stand in for a layout without a tree")
    if failed:
        sys.exit(f"flat_timing.py: {failed} of {len(results)} mode and corner runs fail")
    print(f"flat_timing.py: all {len(results)} mode and corner runs pass")


if __name__ == "__main__":
    main()
