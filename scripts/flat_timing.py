#!/usr/bin/env python3
# ============================================================================
# flat_timing.py  Flat timing of both levels by mode and corner
# ============================================================================
"""Runs flow/common/flat_timing.tcl once for each mode and corner, in the
timer given by --tool, and fails unless every run ends with a PASS summary
and both sides of every crossing group meet their share of the lane bank's
budgets in every lane."""

import argparse
import os
import re
import shlex
import subprocess
import sys

# The reader is imported without writing bytecode, so the checkout stays clean.
sys.dont_write_bytecode = True

from flat_record import RUNS, RecordError, record
from pin_budgets import GROUPS, BudgetError, group_of, read_constraints

SCRIPT = "flow/common/flat_timing.tcl"
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")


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


def lane_ports(path):
    """{port: direction} of every bit of the lane bank module in a netlist."""
    text = open(path, encoding="utf-8").read()
    match = re.search(r"^module lane_bank\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise BudgetError(f"{path}: no module lane_bank")
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", match.group(1), re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise BudgetError(f"{path}: module lane_bank declares no port")
    return ports


def write_budgets(path, found, ports):
    """The lane bank's budgets of one mode, one line a pin, for the timing script."""
    with open(path, "w", encoding="utf-8") as stream:
        stream.write(f"# uncertainty setup {found['uncertainty']['setup']:g} hold {found['uncertainty']['hold']:g}\n")
        stream.write("pin\tgroup\tdirection\tsetup_ps\thold_ps\n")
        for name, budget in sorted(found["budgets"].items()):
            stream.write(f"{name}\t{group_of(name)}\t{ports[name]}\t{budget['max']:g}\t{budget['min']:g}\n")


def group_table(path):
    """Rows of a run's boundary_groups.tsv, or the reason it cannot be read."""
    if not os.path.isfile(path):
        return None, f"no {os.path.basename(path)}"
    rows, columns = [], None
    for line in open(path, encoding="utf-8").read().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if columns is None:
            columns = fields
            continue
        if len(fields) != len(columns):
            return None, f"cannot read '{line}' in {path}"
        row = dict(zip(columns, fields))
        try:
            for key in columns:
                if key.endswith("_ps"):
                    row[key] = float(row[key])
        except ValueError:
            return None, f"cannot read '{line}' in {path}"
        rows.append(row)
    wanted = {(lane, group, check) for lane in LANES for group, _ in GROUPS for check in ("setup", "hold")}
    missing = wanted - {(row["lane"], row["group"], row["check"]) for row in rows}
    if missing:
        lane, group, check = sorted(missing)[0]
        return None, f"{len(missing)} lane, group and check rows missing from {path}, first {lane} {group} {check}"
    return rows, None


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
    parser.add_argument("--lane-bank-sdc", action="append", default=[],
                        help="MODE=SDC of the lane bank, by default constraints/lane_bank_MODE.sdc")
    args = parser.parse_args()

    libraries = pairs(args.libs, "--libs")
    constraints = pairs(args.sdc, "--sdc")
    lane_constraints = {mode: f"constraints/lane_bank_{mode}.sdc" for mode in constraints}
    lane_constraints.update(pairs(args.lane_bank_sdc, "--lane-bank-sdc"))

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

    # Lane bank budgets
    try:
        ports = lane_ports(args.lane_bank_netlist)
        lane_budgets = read_constraints({mode: lane_constraints[mode] for mode in constraints}, ports)
    except (OSError, BudgetError) as error:
        sys.exit(f"flat_timing.py: lane bank budgets, {error}")

    results = []
    groups = {}
    if os.path.exists(os.path.join(args.out, "record.rst")):
        os.remove(os.path.join(args.out, "record.rst"))
    for mode, sdc in constraints.items():
        for corner, files in libraries.items():
            out = os.path.join(args.out, mode, corner)
            os.makedirs(out, exist_ok=True)
            for stale in ("summary.txt", "clock_arrivals.tsv"):
                if os.path.exists(os.path.join(out, stale)):
                    os.remove(os.path.join(out, stale))
            for stale in ("boundary_groups.tsv", "boundary_pins.tsv", "boundary_paths.tsv"):
                if os.path.exists(os.path.join(out, stale)):
                    os.remove(os.path.join(out, stale))
            budget_file = os.path.join(out, "lane_budgets.tsv")
            write_budgets(budget_file, lane_budgets[mode], ports)
            env = dict(os.environ,
                       THREADS=str(args.threads), MODE=mode, CORNER=corner, OUT_DIR=out,
                       CLOCKS=args.clocks, LIB_FILES=files, SDC_FILE=sdc,
                       TOP_NETLIST=args.top_netlist, LANE_BANK_NETLIST=args.lane_bank_netlist,
                       LANE_BUDGETS=budget_file,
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
            rows, problem = group_table(os.path.join(out, "boundary_groups.tsv"))
            if problem:
                verdict = "FAIL"
                found["fault"].append(problem)

            # Each side of every crossing must meet its share of the budget,
            # not only the whole path.
            over = [row for row in rows or [] if row["split"] != "within"]
            if over:
                verdict = "FAIL"
                found["fault"].append(f"{len(over)} lane, group and check rows have a side over its budget share")
            groups[(mode, corner)] = rows or []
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
    # Budget split by lane and pin group
    for (mode, corner), rows in groups.items():
        if not rows:
            continue
        over = [row for row in rows if row["split"] != "within"]
        top = min(rows, key=lambda row: row["top_margin_ps"])
        lane = min(rows, key=lambda row: row["lane_margin_ps"])
        print(f"{mode:<6} {corner:<6} boundary groups: {len(rows)} rows, {len(over)} over their split;"
              f" least room top {top['top_margin_ps']:.1f} ps ({top['lane']} {top['group']} {top['check']}),"
              f" lane {lane['lane_margin_ps']:.1f} ps ({lane['lane']} {lane['group']} {lane['check']})")
        for row in over:
            print(f"{'':<14}{row['lane']} {row['group']} {row['check']}: {row['split']},"
                  f" top {row['top_margin_ps']:.1f} ps at {row['top_pin']},"
                  f" lane {row['lane_margin_ps']:.1f} ps at {row['lane_pin']}")
    if args.clocks == "ideal":
        print("flat_timing.py: clocks are ideal, so these figures stand in for a layout without a tree")
    # Record of the four runs
    if not failed and set(RUNS) <= {(mode, corner) for mode, corner, _, _ in results}:
        try:
            with open(os.path.join(args.out, "record.rst"), "w", encoding="utf-8") as stream:
                stream.write(f".. Written by scripts/flat_timing.py from {args.out}\n\n" + record(args.out))
            print(f"flat_timing.py: tables of the four runs written to {os.path.join(args.out, 'record.rst')}")
        except (OSError, RecordError) as error:
            sys.exit(f"flat_timing.py: no record of the runs, {error}")
    if failed:
        sys.exit(f"flat_timing.py: {failed} of {len(results)} mode and corner runs fail")
    print(f"flat_timing.py: all {len(results)} mode and corner runs pass")


if __name__ == "__main__":
    main()
