#!/usr/bin/env python3
# ============================================================================
# ir_drop.py  Static IR drop of one level, and both summed
# ============================================================================
"""Static IR drop from the workload's instance powers, on the final
database of one level, or the sum of both levels per rail."""

import argparse
import json
import math
import os
import shlex
import subprocess
import sys
import tomllib

SCRIPT = "flow/common/ir_drop.tcl"
SUPPLY_V = 0.7
SUM_LIMIT_PCT = 2.5
RAILS = ("VDD", "VSS")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_toml(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")


def level_limits(path):
    """The level's drop limit in percent and its macro power offsets in mW."""
    limits = read_toml(path)
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(limit, (int, float)):
        raise CheckError(f"{path} gives no [limits] ir_drop_pct")
    offsets = limits.get("power", {}).get("macro_mw", {})
    for cell, offset in offsets.items():
        if not isinstance(offset, (int, float)):
            raise CheckError(f"{path}: power.macro_mw.{cell} is not a number")
    return float(limit), offsets


def macro_powers(values):
    """CELL=MW arguments as {cell: mW}."""
    found = {}
    for value in values or []:
        cell, sep, figure = value.partition("=")
        try:
            milliwatts = float(figure)
        except ValueError:
            milliwatts = -1.0
        if not sep or not cell or not milliwatts > 0:
            raise CheckError(f"--macro-mw takes CELL=MW with a power above zero, not '{value}'")
        found[cell] = milliwatts
    return found


def instance_powers(path, offsets, fixed):
    """Instance powers in W, each macro of a fixed cell at its given power
    and each other listed macro moved by its offset and held at zero or
    above, with the range of each macro before and after."""
    powers = {}
    ranges = {cell: [] for cell in list(offsets) + list(fixed)}
    try:
        stream = open(path, encoding="utf-8")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            raise CheckError(f"{path}: header {header} is not {POWER_COLUMNS}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(POWER_COLUMNS):
                    raise ValueError
                watts = float(fields[5])
                if not math.isfinite(watts) or watts < 0:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path} line {number} unparsed: {line.rstrip()}")
            name, cell = fields[0], fields[1]
            if name in powers:
                raise CheckError(f"{path} line {number}: {name} listed twice")
            if cell in fixed:
                ranges[cell].append((watts, fixed[cell] / 1000))
                watts = fixed[cell] / 1000
            elif cell in offsets:
                counted = max(0.0, watts + offsets[cell] / 1000)
                ranges[cell].append((watts, counted))
                watts = counted
            powers[name] = (cell, watts)
    if not powers:
        raise CheckError(f"{path} lists no instance")
    for cell, seen in ranges.items():
        if not seen and cell not in fixed:
            raise CheckError(f"{path} has no instance of {cell}, which the limits give a power offset")
    return powers, ranges


def feed_points(path):
    """Feed points of each rail as (layer, x, y) from a layout's [power]."""
    sources = read_toml(path).get("power", {}).get("sources", {})
    points = {}
    for rail in RAILS:
        entries = sources.get(rail)
        if not entries:
            raise CheckError(f"{path} gives no [power] sources.{rail}")
        for entry in entries:
            if (len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(value, (int, float)) for value in entry[1:])):
                raise CheckError(f"{path}: sources.{rail} entry {entry} is not [layer, x, y]")
        points[rail] = entries
    return points


# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------
def print_macros(ranges, where):
    for cell, seen in ranges.items():
        if not seen:
            continue
        liberty = [watts for watts, _ in seen]
        counted = [watts for _, watts in seen]
        print(f"{where}: {len(seen)} x {cell}, {1000 * min(liberty):.3f} to {1000 * max(liberty):.3f} mW"
              f" from instance power, counted {1000 * min(counted):.3f} to {1000 * max(counted):.3f} mW")


def run_level(args):
    result_path = os.path.join(args.out, "result.json")
    if os.path.exists(result_path):
        os.remove(result_path)
    os.makedirs(args.out, exist_ok=True)

    limit, offsets = level_limits(args.limits)
    fixed = macro_powers(args.macro_mw)
    powers, ranges = instance_powers(args.instances, offsets, fixed)
    print_macros(ranges, args.level)

    # Blocks placed in this level draw their own level's total
    if args.block_cell:
        if not (args.block_instances and args.block_limits):
            raise CheckError("--block-cell needs --block-instances and --block-limits")
        _, block_offsets = level_limits(args.block_limits)
        block_powers, block_ranges = instance_powers(args.block_instances, block_offsets, fixed)
        print_macros(block_ranges, args.block_cell)
        block_total = sum(watts for _, watts in block_powers.values())
        placed = [name for name, (cell, _) in powers.items() if cell == args.block_cell]
        if not placed:
            raise CheckError(f"{args.instances} lists no instance of {args.block_cell}")
        for name in placed:
            powers[name] = (args.block_cell, block_total)
        print(f"{args.level}: {len(placed)} x {args.block_cell} at {1000 * block_total:.3f} mW each")

    counted = {cell: milliwatts for cell, milliwatts in fixed.items()
               if ranges.get(cell) or (args.block_cell and block_ranges.get(cell))}
    if sorted(counted) != sorted(fixed):
        missing = sorted(set(fixed) - set(counted))
        raise CheckError(f"no instance of {', '.join(missing)}, which --macro-mw gives a power")

    power_file = os.path.join(args.out, "instance_power.tsv")
    with open(power_file, "w", encoding="utf-8") as stream:
        for name, (_, watts) in powers.items():
            stream.write(f"{name}\t{watts:.6e}\n")
    source_file = os.path.join(args.out, "feed_points.txt")
    with open(source_file, "w", encoding="utf-8") as stream:
        for rail, entries in feed_points(args.layout).items():
            for layer, x, y in entries:
                stream.write(f"{rail} {layer} {x} {y}\n")

    # Analysis
    for path in (args.db, SCRIPT):
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    env = dict(os.environ, THREADS=str(args.threads), PLATFORM_DIR=args.platform, LIB_FILES=args.libs,
               IN_DB=args.db, POWER_FILE=power_file, SOURCE_FILE=source_file,
               SUPPLY_VOLTS=str(SUPPLY_V), OUT_DIR=args.out)
    table = os.path.join(args.out, "ir_drop.tsv")
    if os.path.exists(table):
        os.remove(table)
    log = os.path.join(args.out, "ir_drop.log")
    with open(log, "w", encoding="utf-8") as stream:
        try:
            run = subprocess.run(shlex.split(args.tool) + [SCRIPT], env=env, stdout=stream,
                                 stderr=subprocess.STDOUT, timeout=args.timeout, check=False)
        except subprocess.TimeoutExpired:
            raise CheckError(f"analysis timed out after {args.timeout} s, see {log}")
    errors = [line.strip() for line in open(log, encoding="utf-8", errors="replace")
              if "ERROR" in line or "ir_drop.tcl:" in line]
    if run.returncode != 0 or errors:
        shown = "; ".join(errors[-3:]) or "no error line"
        raise CheckError(f"analysis ended with {run.returncode} ({shown}), see {log}")
    for line in open(log, encoding="utf-8"):
        if line.startswith("instance power:"):
            print(f"{args.level}: {line.strip()}")

    rows = {}
    if os.path.isfile(table):
        with open(table, encoding="utf-8") as stream:
            columns = stream.readline().rstrip("\n").split("\t")
            for line in stream:
                row = dict(zip(columns, line.rstrip("\n").split("\t")))
                rows[row.get("net")] = row
    if sorted(rows) != sorted(RAILS):
        raise CheckError(f"{table} gives rails {sorted(rows)}, not {list(RAILS)}")

    # Verdicts
    result = {"level": args.level, "database": args.db, "instances": args.instances,
              "layout": args.layout, "limit_pct": limit, "supply_v": SUPPLY_V, "macro_mw": counted, "rails": {}}
    faults = 0
    for rail in RAILS:
        row = rows[rail]
        try:
            figures = {name: float(row[name]) for name in ("power_mw", "worst_mv", "worst_pct", "x_um", "y_um")}
            words = {name: row[name] for name in ("kind", "instance", "layer")}
            sources = int(row["sources"])
        except (KeyError, ValueError):
            raise CheckError(f"{table}: {rail} row unparsed: {row}")
        passed = figures["worst_pct"] <= limit
        faults += not passed
        place = f"{words['instance']} ({figures['x_um']:.2f}, {figures['y_um']:.2f}) {words['layer']}"
        if words["kind"] == "block":
            place = (f"the {words['layer']} supply pins of {words['instance']},"
                     f" centred at ({figures['x_um']:.2f}, {figures['y_um']:.2f})")
        print(f"{args.level} {rail}: {'PASS' if passed else 'FAIL'} {figures['worst_mv']:.2f} mV,"
              f" {figures['worst_pct']:.3f} % of {SUPPLY_V} V against {limit} %, at {place},"
              f" {figures['power_mw']:.2f} mW, {sources} feed points")
        result["rails"][rail] = dict(figures, **words, sources=sources, passed=passed)
    with open(result_path, "w", encoding="utf-8") as stream:
        json.dump(result, stream, indent=2)
    return faults


# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------
def run_sum(args):
    results = []
    for path in args.results:
        try:
            results.append(json.load(open(path, encoding="utf-8")))
        except (OSError, ValueError) as error:
            raise CheckError(f"no figures in {path}: {error}")
    faults = 0
    for rail in RAILS:
        parts = []
        for result in results:
            figures = result.get("rails", {}).get(rail)
            if not figures or not isinstance(figures.get("worst_pct"), (int, float)):
                raise CheckError(f"no {rail} figure for {result.get('level')}")
            parts.append(f"{result['level']} {figures['worst_pct']:.3f} %")
        total = sum(result["rails"][rail]["worst_pct"] for result in results)
        passed = total <= args.limit
        faults += not passed
        print(f"sum {rail}: {'PASS' if passed else 'FAIL'} {total:.3f} % against {args.limit} %"
              f" ({' + '.join(parts)})")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    level = commands.add_parser("level", help="drop of one level against its limit")
    level.add_argument("--level", required=True, help="name shown in the results")
    level.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    level.add_argument("--threads", type=int, default=2)
    level.add_argument("--timeout", type=int, default=1800, help="seconds for the analysis")
    level.add_argument("--platform", required=True, help="platform folder with setRC.tcl")
    level.add_argument("--libs", required=True, help="Liberty files, which set the session's units")
    level.add_argument("--db", required=True, help="final database")
    level.add_argument("--instances", required=True, help="instance powers in W, one row an instance")
    level.add_argument("--limits", required=True, help="limits file with ir_drop_pct and macro power offsets")
    level.add_argument("--layout", required=True, help="layout settings with the [power] feed points")
    level.add_argument("--block-cell", help="cell of a hardened block placed in this level")
    level.add_argument("--block-instances", help="instance powers of that block")
    level.add_argument("--block-limits", help="limits file of that block")
    level.add_argument("--macro-mw", action="append", help="CELL=MW: each macro of CELL counts exactly MW")
    level.add_argument("--out", required=True)

    total = commands.add_parser("sum", help="drops of several levels added per rail")
    total.add_argument("results", nargs="+", help="result.json of each level")
    total.add_argument("--limit", type=float, default=SUM_LIMIT_PCT, help="percent of the supply")

    args = parser.parse_args()
    try:
        faults = run_level(args) if args.command == "level" else run_sum(args)
    except CheckError as error:
        print(f"ir_drop.py: FAIL: {error}")
        sys.exit(2)
    if faults:
        print(f"ir_drop.py: FAIL: {faults} of {len(RAILS)} rails over the limit")
        sys.exit(1)
    print("ir_drop.py: PASS")


if __name__ == "__main__":
    main()
