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
import re
import shlex
import subprocess
import sys
import tomllib

SCRIPT = "flow/common/ir_drop.tcl"
SUPPLY_V = 0.7
SUM_LIMIT_PCT = 2.5
RAILS = ("VDD", "VSS")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
NODE = re.compile(r"^(?:ITerm)?Node_([^_]+)_(-?\d+)_(-?\d+)$", re.IGNORECASE)
AXES = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}
TIE_REACH_UM = 1.0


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
# Blocks joined to the level
# ----------------------------------------------------------------------------
def read_deck(path):
    """Resistors, sources and sinks of a supply network deck, each sink
    with its instance."""
    resistors, sources, sinks = [], [], []
    owner = None
    try:
        stream = open(path, encoding="utf-8")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if line.startswith("* Sink for "):
                owner = line[len("* Sink for "):].strip().rsplit("/", 1)[0]
                continue
            if not fields or fields[0][0] in "*.":
                continue
            kind = fields[0][0].upper()
            try:
                if kind == "R" and len(fields) == 4 and fields[3].upper().startswith("R="):
                    resistors.append((fields[1], fields[2], float(fields[3][2:])))
                elif kind == "V" and fields[2:4] == ["0", "DC"] and len(fields) == 5:
                    sources.append((fields[1], float(fields[4])))
                elif kind == "I" and fields[3] == "DC" and len(fields) == 5 and owner and "0" in fields[1:3]:
                    sinks.append((owner, fields[1], fields[2], float(fields[4])))
                    owner = None
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path} line {number} unparsed: {line.strip()}")
    if not (resistors and sources and sinks):
        raise CheckError(f"{path} lacks resistors, sources or sinks")
    return resistors, sources, sinks


def node_place(name):
    match = NODE.match(name)
    if not match:
        raise CheckError(f"supply network node {name} has no layer and place")
    return match.group(1).upper(), int(match.group(2)), int(match.group(3))


def sink_node(sink):
    return sink[2] if sink[1] == "0" else sink[1]


def read_blocks(path, cell):
    """Origin and axes of each placed instance of a block cell."""
    placed = {}
    try:
        stream = open(path, encoding="utf-8")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with stream:
        header = stream.readline().split()
        if header != ["instance", "cell", "orient", "x", "y"]:
            raise CheckError(f"{path}: header {header} is not instance, cell, orient, x, y")
        for number, line in enumerate(stream, start=2):
            fields = line.split()
            whole = all(re.fullmatch(r"-?\d+", value) for value in fields[3:])
            if len(fields) != 5 or fields[2] not in AXES or not whole:
                raise CheckError(f"{path} line {number} unparsed: {line.strip()}")
            if fields[1] == cell:
                placed[fields[0]] = (AXES[fields[2]], int(fields[3]), int(fields[4]))
    if not placed:
        raise CheckError(f"{path} places no {cell}")
    return placed


def block_figures(path, instances, counted):
    """The decks of a block's own analysis, which must count the same
    instance powers and macro powers as this level counts for it."""
    try:
        result = json.load(open(path, encoding="utf-8"))
    except (OSError, ValueError) as error:
        raise CheckError(f"no block result in {path}: {error}")
    decks = result.get("decks", {})
    if sorted(decks) != sorted(RAILS) or not all(os.path.isfile(deck) for deck in decks.values()):
        raise CheckError(f"{path} holds no supply network decks for {list(RAILS)}; run that level again")
    if os.path.realpath(result.get("instances", "")) != os.path.realpath(instances):
        raise CheckError(f"{path} was drawn from {result.get('instances')}, not {instances}")
    if result.get("macro_mw") != counted:
        raise CheckError(f"{path} counts macros at {result.get('macro_mw')} mW, not {counted}")
    return decks, result.get("dbu")


def solve_joined(rail, top_deck, block_deck, placed, block_mw, dbu, args, work):
    """Drop of the level with each placed block drawing through its own
    network, joined to the level's at the block's supply pins."""
    resistors, sources, sinks = read_deck(top_deck)
    block_resistors, block_sources, block_sinks = read_deck(block_deck)

    # The block's network joins at the layer of its own feed points
    pin_layer = {node_place(node)[0] for node, _ in block_sources}
    if len(pin_layer) != 1:
        raise CheckError(f"{block_deck} is fed on layers {sorted(pin_layer)}, not one")
    pin_layer = pin_layer.pop()
    drawn = sum(sink[3] for sink in block_sinks) * SUPPLY_V * 1000
    if abs(drawn - block_mw) > 1e-3 * block_mw:
        raise CheckError(f"{block_deck} draws {drawn:.3f} mW, not the {block_mw:.3f} mW counted for the block")

    pins = {name: {} for name in placed}
    for sink in sinks:
        if sink[0] in pins:
            _, x, y = node_place(sink_node(sink))
            pins[sink[0]].setdefault(y, []).append((x, sink_node(sink)))
    for name, rows in pins.items():
        if not rows:
            raise CheckError(f"{top_deck} has no supply pin of {name}")
        for row in rows.values():
            row.sort()

    deck = os.path.join(work, f"joined_{rail}.sp")
    with open(deck, "w", encoding="utf-8") as stream:
        stream.write(f"* {rail} with each block's own network\n")
        for number, (first, second, ohms) in enumerate(resistors):
            stream.write(f"R{number} {first} {second} {ohms:.6e}\n")
        for number, (node, volts) in enumerate(sources):
            stream.write(f"V{number} {node} 0 DC {volts:.6f}\n")
        for number, (owner, first, second, amps) in enumerate(sinks):
            if owner not in pins:
                stream.write(f"I{number} {first} {second} DC {amps:.6e}\n")

        # The level's pin shapes carry the pin layer, so the block's own
        # straps on it are left out and each of its pin layer nodes is tied
        # to the nearest pin node of the level on the same strap.
        for index, (name, ((x_axis, y_axis), x_origin, y_origin)) in enumerate(placed.items()):
            prefix = f"B{index}_"
            tied = {}
            for number, (first, second, ohms) in enumerate(block_resistors):
                ends = [node_place(first), node_place(second)]
                if ends[0][0] == pin_layer and ends[1][0] == pin_layer:
                    continue
                stream.write(f"R{prefix}{number} {prefix}{first} {prefix}{second} {ohms:.6e}\n")
                for node, (layer, x, y) in zip((first, second), ends):
                    if layer == pin_layer:
                        tied[node] = (x_axis * x + x_origin, y_axis * y + y_origin)
            for number, (node, (x, y)) in enumerate(tied.items()):
                row = pins[name].get(y)
                if not row:
                    raise CheckError(f"{name}: its {pin_layer} node at ({x}, {y}) lies on no supply pin")
                nearest_x, nearest = min(row, key=lambda pin: abs(pin[0] - x))
                if abs(nearest_x - x) > TIE_REACH_UM * dbu:
                    raise CheckError(f"{name}: its {pin_layer} node at ({x}, {y}) lies"
                                     f" {abs(nearest_x - x)} units from the nearest supply pin node")
                stream.write(f"RT{prefix}{number} {prefix}{node} {nearest} 1e-3\n")
            for number, (_, first, second, amps) in enumerate(block_sinks):
                first, second = (f"{prefix}{node}" if node != "0" else node for node in (first, second))
                stream.write(f"I{prefix}{number} {first} {second} DC {amps:.6e}\n")
        voltages = os.path.join(work, f"joined_{rail}.txt")
        stream.write(".options klu\n.control\nop\n")
        stream.write(f"print all > {voltages}\n.endc\n.end\n")

    if os.path.exists(voltages):
        os.remove(voltages)
    log = os.path.join(work, f"joined_{rail}.log")
    with open(log, "w", encoding="utf-8") as stream:
        try:
            run = subprocess.run(shlex.split(args.spice) + [deck], stdout=stream, stderr=subprocess.STDOUT,
                                 timeout=args.timeout, check=False)
        except subprocess.TimeoutExpired:
            raise CheckError(f"joined solution timed out after {args.timeout} s, see {log}")
    if run.returncode != 0 or not os.path.isfile(voltages):
        raise CheckError(f"joined solution ended with {run.returncode} and no voltages, see {log}")
    volts = {}
    with open(voltages, encoding="utf-8") as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if not fields:
                continue
            try:
                if len(fields) != 3 or fields[1] != "=":
                    raise ValueError
                volts[fields[0]] = float(fields[2])
            except ValueError:
                raise CheckError(f"{voltages} line {number} unparsed: {line.strip()}")

    def drop(node):
        value = volts.get(node.lower())
        if value is None or not math.isfinite(value):
            raise CheckError(f"{voltages} gives no voltage for {node}")
        return (SUPPLY_V - value if rail == "VDD" else value) * 1000

    # Worst of the level's own cells and of the blocks' supply pins
    points = [("cell", sink[0], sink_node(sink)) for sink in sinks if sink[0] not in pins]
    points += [("block", name, node) for name, rows in pins.items() for row in rows.values() for _, node in row]
    worst = max(points, key=lambda point: drop(point[2]))
    inside = max(drop(f"B{index}_{sink_node(sink)}") for index in range(len(placed)) for sink in block_sinks)
    return drop(worst[2]), worst, inside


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
    print_macros(ranges, f"drop, {args.level}")

    # Blocks placed in this level draw their own level's total
    if args.block_cell:
        if not (args.block_instances and args.block_limits):
            raise CheckError("--block-cell needs --block-instances and --block-limits")
        _, block_offsets = level_limits(args.block_limits)
        block_powers, block_ranges = instance_powers(args.block_instances, block_offsets, fixed)
        print_macros(block_ranges, f"drop, {args.block_cell}")
        block_total = sum(watts for _, watts in block_powers.values())
        placed = [name for name, (cell, _) in powers.items() if cell == args.block_cell]
        if not placed:
            raise CheckError(f"{args.instances} lists no instance of {args.block_cell}")
        for name in placed:
            powers[name] = (args.block_cell, block_total)
        print(f"drop, {args.level}: {len(placed)} x {args.block_cell} at {1000 * block_total:.3f} mW each")

    counted = {cell: milliwatts for cell, milliwatts in fixed.items()
               if ranges.get(cell) or (args.block_cell and block_ranges.get(cell))}
    if sorted(counted) != sorted(fixed):
        missing = sorted(set(fixed) - set(counted))
        raise CheckError(f"no instance of {', '.join(missing)}, which --macro-mw gives a power")
    if args.block_cell:
        block_result = args.block_result or os.path.join(os.path.dirname(os.path.abspath(args.out)),
                                                         args.block_cell, "result.json")
        block_decks, block_dbu = block_figures(block_result, args.block_instances, counted)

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
            print(f"drop, {args.level}: {line.strip()}")

    rows = {}
    if os.path.isfile(table):
        with open(table, encoding="utf-8") as stream:
            columns = stream.readline().rstrip("\n").split("\t")
            for line in stream:
                row = dict(zip(columns, line.rstrip("\n").split("\t")))
                rows[row.get("net")] = row
    if sorted(rows) != sorted(RAILS):
        raise CheckError(f"{table} gives rails {sorted(rows)}, not {list(RAILS)}")
    units = {row.get("dbu") for row in rows.values()}
    if len(units) != 1 or not re.fullmatch(r"[1-9]\d*", units.copy().pop() or ""):
        raise CheckError(f"{table} gives database units {sorted(map(str, units))}, not one whole number")
    dbu = int(units.pop())
    decks = {rail: os.path.join(args.out, f"grid_{rail}.sp") for rail in RAILS}
    for deck in decks.values():
        if not os.path.isfile(deck):
            raise CheckError(f"{deck} is missing")

    # The analysis spreads a block's power evenly over every node of its
    # supply pins, as if the pins were not joined inside. Each block is
    # therefore solved again with its own network and cells in its place.
    if args.block_cell:
        if block_dbu != dbu:
            raise CheckError(f"{block_result} is in {block_dbu} units a micron, this level in {dbu}")
        where = read_blocks(os.path.join(args.out, "blocks.tsv"), args.block_cell)
        if sorted(where) != sorted(placed):
            raise CheckError(f"{args.out}/blocks.tsv places {sorted(where)}, the powers list {sorted(placed)}")
        for rail in RAILS:
            even = float(rows[rail]["worst_mv"])
            worst, (kind, instance, node), inside = solve_joined(
                rail, decks[rail], block_decks[rail], where, 1000 * block_total, dbu, args, args.out)
            layer, x, y = node_place(node)
            rows[rail].update(worst_mv=f"{worst:.4f}", worst_pct=f"{100 * worst / 1000 / SUPPLY_V:.4f}",
                              kind="pin" if kind == "block" else kind, instance=instance, layer=layer,
                              x_um=f"{x / dbu:.4f}", y_um=f"{y / dbu:.4f}")
            print(f"{args.level} {rail}: {worst:.2f} mV with each {args.block_cell} drawing through its own"
                  f" network, {even:.2f} mV with its pins drawing evenly, {inside:.2f} mV inside one")

    # Verdicts
    result = {"level": args.level, "database": args.db, "instances": args.instances,
              "layout": args.layout, "limit_pct": limit, "supply_v": SUPPLY_V, "macro_mw": counted,
              "decks": decks, "dbu": dbu, "rails": {}}
    if args.block_cell:
        result["block_result"] = block_result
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
        elif words["kind"] == "pin":
            place = f"{words['instance']} {words['layer']} supply pin ({figures['x_um']:.2f}, {figures['y_um']:.2f})"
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
    level.add_argument("--block-result", help="result.json of that block's own level, whose networks"
                       " are joined to this level's; by default the one beside --out named after the block cell")
    level.add_argument("--spice", default="ngspice -b", help="circuit simulator that solves the joined networks")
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
