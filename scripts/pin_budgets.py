#!/usr/bin/env python3
# ============================================================================
# pin_budgets.py  Port budget table of every lane bank pin
# ============================================================================
"""Reads the lane bank's constraints of each mode at one speed grade, its
abstract and the top's final DEF, and writes one CSV row per lane bank pin
with its edge, layer, position, clock, setup and hold budgets, and the top
objects that it faces in each placement. Fails on a pin without a budget,
an edge or a top net, and on a constraint line that it cannot read."""

import argparse
import ast
import csv
import fnmatch
import hashlib
import operator
import os
import re
import subprocess
import sys

LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
MASTER = "lane_bank"
HELPER = "/opt/signoff/sdc.tcl"
GRADE_FILE = "constraints/grade.sdc"
GRADE_SETTINGS = ("grade_name", "grade_period", "grade_budget", "macro_derate")
MEAN = "mean register arrival"

# Pin groups of the constraints, by name prefix
GROUPS = (
    ("wb_", ("wb_fma0_", "wb_fma1_")),
    ("ld_", ("ld_",)),
    ("opnd_", ("opnd_",)),
    ("st_", ("st_",)),
    ("scan_in", ("scan_in", "scan_en")),
    ("scan_out", ("scan_out",)),
    ("sched_", ("sched_",)),
    ("cfg_", ("cfg_",)),
    ("rst_n", ("rst_n",)),
    ("perm_wr_", ("perm_wr_",)),
    ("perm_out_", ("perm_out_",)),
    ("nfull", ("nfull",)),
    ("err_/inj_", ("err_", "inj_")),
)


class BudgetError(Exception):
    pass


def group_of(name):
    """The constraint group of a pin."""
    found = [group for group, prefixes in GROUPS if name.startswith(prefixes)]
    if len(found) != 1:
        raise BudgetError(f"pin {name} falls in {len(found)} pin groups")
    return found[0]


def grade_settings(path, grade):
    """The values that the grade file leaves behind at one grade:
    {grade_name, grade_period, grade_budget, macro_derate}, the last two as dicts."""
    if not grade:
        raise BudgetError(f"{path} needs a grade (--grade or GRADE)")
    script = (f"set ::GRADE {{{grade}}}\nsource {{{path}}}\n"
              "foreach name {" + " ".join(GRADE_SETTINGS) + "} { puts [set $name] }\n")
    try:
        run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise BudgetError(f"{path}: cannot run tclsh ({error})")
    lines = run.stdout.splitlines()
    if run.returncode != 0 or len(lines) != len(GRADE_SETTINGS):
        message = (run.stderr.strip().splitlines() or ["no output"])[0]
        raise BudgetError(f"{path} at grade {grade}: {message}")
    name, period, budget, derate = lines
    tables = {}
    for key, value in (("grade_budget", budget), ("macro_derate", derate)):
        words = value.split()
        if not words or len(words) % 2:
            raise BudgetError(f"{path}: {key} is not a list of names and values")
        tables[key] = dict(zip(words[::2], words[1::2]))
    return {"grade_name": name, "grade_period": period, **tables}


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()[:12]


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
class Clock:
    def __init__(self, name, period):
        self.name = name
        self.period = period


class Constraints:
    """The few SDC commands of the lane bank's constraints, read line by line.
    Every other command, option or word is an error."""

    ARITHMETIC = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul,
                  ast.Div: operator.truediv}

    def __init__(self, pins, grade=None):
        self.pins = pins
        self.grade = grade
        self.variables = {}
        self.clocks = {}
        self.sources = {}
        self.constants = {}
        self.uncertainty = {}
        self.delays = {}
        self.helper = False
        self.where = None
        self.files = []

    def fail(self, text):
        raise BudgetError(f"{self.where}: {text}")

    # Words
    def words(self, text):
        """Splits one command into words with Tcl's grouping rules."""
        words, index = [], 0
        while True:
            while index < len(text) and text[index] in " \t":
                index += 1
            if index >= len(text):
                return words
            expand = text.startswith("{*}", index)
            if expand:
                index += 3
            start = index
            if text[index] == "{":
                index = self.closing(text, index, "{", "}")
                value = text[start + 1:index - 1]
            elif text[index] == "[":
                index = self.closing(text, index, "[", "]")
                value = self.command(text[start + 1:index - 1])
            elif text[index] == "$":
                match = re.match(r"\$(\w+)", text[index:])
                if not match or match.group(1) not in self.variables:
                    self.fail(f"unknown variable in '{text[index:]}'")
                value = self.variables[match.group(1)]
                index += match.end()
            elif text[index] == '"':
                self.fail("quoted words are not read")
            else:
                match = re.match(r"[^\s\[\]{}$\"]+", text[index:])
                value = match.group(0)
                index += match.end()
            if index < len(text) and text[index] not in " \t":
                self.fail(f"cannot split '{text}'")
            if expand:
                if not isinstance(value, list):
                    value = value.split()
                words.extend(value)
            else:
                words.append(value)

    def closing(self, text, index, opening, close):
        depth = 0
        for position in range(index, len(text)):
            if text[position] == opening:
                depth += 1
            elif text[position] == close:
                depth -= 1
                if depth == 0:
                    return position + 1
        self.fail(f"no closing '{close}' in '{text}'")

    def number(self, value):
        try:
            return float(value)
        except (TypeError, ValueError):
            self.fail(f"'{value}' is not a number")

    def expression(self, text):
        """expr on numbers, variables and bracketed commands."""
        def substitute(match):
            return repr(self.number(self.variables.get(match.group(1))))
        while "[" in text:
            start = text.index("[")
            end = self.closing(text, start, "[", "]")
            text = text[:start] + repr(self.number(self.command(text[start + 1:end - 1]))) + text[end:]
        text = re.sub(r"\$(\w+)", substitute, text)

        def value(node):
            if isinstance(node, ast.Expression):
                return value(node.body)
            if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
                return float(node.value)
            if isinstance(node, ast.BinOp) and type(node.op) in self.ARITHMETIC:
                return self.ARITHMETIC[type(node.op)](value(node.left), value(node.right))
            if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
                return -value(node.operand)
            self.fail(f"cannot evaluate '{text}'")
        try:
            return value(ast.parse(text.strip(), mode="eval"))
        except SyntaxError:
            self.fail(f"cannot evaluate '{text}'")

    def ports(self, patterns):
        found = set()
        for pattern in patterns.split() if isinstance(patterns, str) else patterns:
            matched = {pin for pin in self.pins
                       if fnmatch.fnmatchcase(pin, pattern) or fnmatch.fnmatchcase(pin.split("[")[0], pattern)}
            if not matched:
                self.fail(f"get_ports {pattern} matches no pin of the abstract")
            found |= matched
        return found

    def options(self, words, flags, valued):
        """Options of a command, and the words that are left."""
        found, rest, index = {}, [], 0
        while index < len(words):
            word = words[index]
            if isinstance(word, str) and word.startswith("-") and not re.fullmatch(r"-[\d.]+", word):
                if word in flags:
                    found[word] = True
                elif word in valued and index + 1 < len(words):
                    found[word] = words[index + 1]
                    index += 1
                else:
                    self.fail(f"option {word} is not read")
            else:
                rest.append(word)
            index += 1
        return found, rest

    # Commands
    def command(self, text):
        words = self.words(text)
        if not words:
            return ""
        name, arguments = words[0], words[1:]
        handler = getattr(self, "do_" + name, None)
        if handler is None:
            self.fail(f"command {name} is not read")
        return handler(arguments)

    def do_set(self, arguments):
        if len(arguments) != 2:
            self.fail("set takes a name and a value")
        self.variables[arguments[0]] = arguments[1]
        return arguments[1]

    def do_expr(self, arguments):
        return self.expression(" ".join(str(word) for word in arguments))

    def do_source(self, arguments):
        if len(arguments) != 1:
            self.fail("source takes one file")
        if arguments[0] == HELPER:
            self.helper = True
            return ""
        # The grade file is plain Tcl, so it is run as such and only the
        # values it leaves behind are taken.
        if os.path.normpath(arguments[0]) == GRADE_FILE:
            self.variables.update(grade_settings(arguments[0], self.grade))
            self.files.append(arguments[0])
            return ""
        here = self.where
        self.read(arguments[0])
        self.where = here
        return ""

    def do_dict(self, arguments):
        if len(arguments) != 3 or arguments[0] != "get" or not isinstance(arguments[1], dict):
            self.fail("dict is read as dict get DICT KEY only")
        if arguments[2] not in arguments[1]:
            self.fail(f"dict get: no key {arguments[2]}")
        return arguments[1][arguments[2]]

    def do_get_ports(self, arguments):
        if len(arguments) != 1:
            self.fail("get_ports takes one list of patterns")
        return self.ports(arguments[0])

    def do_all_inputs(self, arguments):
        return {pin for pin, direction in self.pins.items() if direction == "input"}

    def do_all_outputs(self, arguments):
        return {pin for pin, direction in self.pins.items() if direction == "output"}

    def do_get_clocks(self, arguments):
        if len(arguments) != 1 or arguments[0] not in self.clocks:
            self.fail(f"get_clocks {' '.join(map(str, arguments))} names no clock")
        return self.clocks[arguments[0]]

    def do_get_lib_cells(self, arguments):
        if len(arguments) != 1:
            self.fail("get_lib_cells takes one pattern")
        return f"library cells {arguments[0]}"

    def do_get_property(self, arguments):
        if len(arguments) != 2 or not isinstance(arguments[0], Clock) or arguments[1] != "period":
            self.fail("get_property is read for a clock's period only")
        return arguments[0].period

    def do_at_mean_arrival(self, arguments):
        if not self.helper:
            self.fail(f"at_mean_arrival before {HELPER} is sourced")
        if len(arguments) != 1 or arguments[0] not in self.clocks:
            self.fail("at_mean_arrival takes one defined clock")
        return ["-clock", arguments[0], "-reference_pin", MEAN]

    def do_create_clock(self, arguments):
        found, rest = self.options(arguments, (), ("-name", "-period"))
        if "-period" not in found or len(rest) != 1 or not isinstance(rest[0], set):
            self.fail("create_clock needs -period and one port list")
        name = found.get("-name") or next(iter(rest[0]))
        self.clocks[name] = Clock(name, self.number(found["-period"]))
        for pin in rest[0]:
            self.sources[pin] = name
        return ""

    def do_set_case_analysis(self, arguments):
        if len(arguments) != 2 or arguments[0] not in ("0", "1") or not isinstance(arguments[1], set):
            self.fail("set_case_analysis takes 0 or 1 and a port list")
        for pin in arguments[1]:
            self.constants[pin] = int(arguments[0])
        return ""

    def do_set_clock_uncertainty(self, arguments):
        found, rest = self.options(arguments, ("-setup", "-hold"), ())
        if len(rest) != 2 or not isinstance(rest[1], Clock):
            self.fail("set_clock_uncertainty takes a value and a clock")
        for side in ("setup", "hold"):
            if found.get(f"-{side}") or not ("-setup" in found or "-hold" in found):
                self.uncertainty[side] = self.number(rest[0])
        return ""

    def do_set_timing_derate(self, arguments):
        _, rest = self.options(arguments, ("-early", "-late", "-cell_delay", "-net_delay", "-cell_check"), ())
        if not rest or len(rest) > 2:
            self.fail("set_timing_derate takes a factor and at most one object list")
        self.number(rest[0])
        return ""

    def do_set_load(self, arguments):
        if len(arguments) != 2 or not isinstance(arguments[1], set):
            self.fail("set_load takes a value and a port list")
        self.number(arguments[0])
        return ""

    def do_set_driving_cell(self, arguments):
        found, rest = self.options(arguments, (), ("-lib_cell", "-pin"))
        if "-lib_cell" not in found or len(rest) != 1 or not isinstance(rest[0], set):
            self.fail("set_driving_cell takes -lib_cell and a port list")
        return ""

    def delay(self, arguments, direction):
        found, rest = self.options(arguments, ("-max", "-min", "-add_delay"), ("-clock", "-reference_pin"))
        if len(rest) != 2 or not isinstance(rest[1], set) or "-clock" not in found:
            self.fail(f"set_{direction}_delay takes -clock, a value and a port list")
        if found["-clock"] not in self.clocks:
            self.fail(f"clock {found['-clock']} is not defined")
        value = self.number(rest[0])
        sides = [side for side in ("max", "min") if found.get(f"-{side}")] or ["max", "min"]
        for pin in rest[1]:
            if self.pins[pin] != direction:
                self.fail(f"set_{direction}_delay on {pin}, which is an {self.pins[pin]}")
            for side in sides:
                self.delays[(pin, side)] = (value, found["-clock"], found.get("-reference_pin", "clock edge"))
        return ""

    def do_set_input_delay(self, arguments):
        return self.delay(arguments, "input")

    def do_set_output_delay(self, arguments):
        return self.delay(arguments, "output")

    # Files
    def read(self, path):
        if not os.path.isfile(path):
            raise BudgetError(f"{self.where or 'constraints'}: no file {path}")
        self.files.append(path)
        pending, first = "", None
        for number, line in enumerate(open(path, encoding="utf-8").read().splitlines(), 1):
            if not pending and (not line.strip() or line.strip().startswith("#")):
                continue
            first = first or number
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            self.where = f"{path}:{first}"
            self.command((pending + line).strip())
            pending, first = "", None
        if pending:
            raise BudgetError(f"{path}:{first}: the file ends inside a command")


def read_constraints(modes, pins, grade=None):
    """Per mode: {pin: {max, min, clock, reference}}, clock sources,
    constants, uncertainty and periods. The grade defaults to GRADE of the
    environment."""
    grade = grade or os.environ.get("GRADE")
    found = {}
    for mode, path in modes.items():
        reader = Constraints(pins, grade)
        reader.read(path)
        budgets = {}
        for pin in pins:
            if pin in reader.sources:
                continue
            entry = {}
            for side in ("max", "min"):
                if (pin, side) not in reader.delays:
                    raise BudgetError(f"{path}: pin {pin} has no -{side} delay in mode {mode}")
                value, clock, reference = reader.delays[(pin, side)]
                entry[side] = value
                entry["clock"] = clock
                entry["reference"] = reference
            budgets[pin] = entry
        for side in ("setup", "hold"):
            if side not in reader.uncertainty:
                raise BudgetError(f"{path}: no {side} uncertainty in mode {mode}")
        found[mode] = {"budgets": budgets, "sources": reader.sources, "constants": reader.constants,
                       "uncertainty": reader.uncertainty, "files": reader.files,
                       "periods": {name: clock.period for name, clock in reader.clocks.items()}}
    return found


def pairs(values, option):
    found = {}
    for value in values:
        name, sep, rest = value.partition("=")
        if not sep or not rest:
            raise BudgetError(f"{option} takes NAME=VALUE, not '{value}'")
        found[name] = rest
    return found


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def read_lef(path):
    """Size and signal pins of the lane bank: {name: (direction, layer, rect)}."""
    size, pins, pin, layer, rects, direction, use = None, {}, None, None, [], None, "SIGNAL"
    inside = False
    for number, line in enumerate(open(path, encoding="utf-8"), 1):
        words = line.split()
        if words[:2] == ["MACRO", MASTER]:
            inside = True
        elif not inside:
            continue
        elif words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin, layer, rects, direction, use = words[1], None, [], None, "SIGNAL"
        elif pin and words[:1] == ["DIRECTION"]:
            direction = words[1].lower()
        elif pin and words[:1] == ["USE"]:
            use = words[1]
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"]:
            match = re.fullmatch(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*", line)
            if not match:
                raise BudgetError(f"{path}:{number}: cannot read '{line.strip()}'")
            rects.append((layer, tuple(float(value) for value in match.groups())))
        elif pin and words[:2] == ["END", pin]:
            if use not in ("POWER", "GROUND"):
                if len(rects) != 1 or direction not in ("input", "output"):
                    raise BudgetError(f"{path}: pin {pin} has {len(rects)} shapes and direction {direction}")
                pins[pin] = (direction, rects[0][0], rects[0][1])
            pin = None
        elif words[:2] == ["END", MASTER]:
            break
    if size is None or not pins:
        raise BudgetError(f"{path}: no {MASTER} macro with a size and signal pins")
    return size, pins


def edge_of(rect, size):
    """Edge as drawn, and the position of the pin centre along it in um."""
    x0, y0, x1, y1 = rect
    width, height = size
    touching = [edge for edge, hit in (("west", abs(x0) < 1e-6), ("east", abs(x1 - width) < 1e-6),
                                       ("south", abs(y0) < 1e-6), ("north", abs(y1 - height) < 1e-6)) if hit]
    if len(touching) != 1:
        return None, None
    if touching[0] in ("north", "south"):
        return touching[0], (x0 + x1) / 2
    return touching[0], (y0 + y1) / 2


def cell_directions(paths):
    """{master: {pin: direction}} of the standard cell LEF files."""
    found, master = {}, None
    for path in paths:
        pin = None
        for line in open(path, encoding="utf-8"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
                found[master] = {}
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin:
                found[master][pin] = words[1].lower()
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return found


# ----------------------------------------------------------------------------
# Top DEF
# ----------------------------------------------------------------------------
def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise BudgetError(f"{path}: no {name} section")
    return match.group(1)


def read_def(path):
    """Masters of the instances, port directions and the nets that reach a lane bank."""
    text = open(path, encoding="utf-8").read()
    masters = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section(text, "COMPONENTS", path), re.M):
        masters[match.group(1).replace("\\", "")] = match.group(2)
    ports = {}
    for statement in section(text, "PINS", path).split(";"):
        match = re.search(r"-\s+(\S+)\s.*?\+\s+DIRECTION\s+(\w+)", statement, re.S)
        if match:
            ports[match.group(1).replace("\\", "")] = match.group(2).lower()
    nets = {}
    for statement in re.split(r"\n\s*-\s+", "\n" + section(text, "NETS", path)):
        if " u_lane" not in statement:
            continue
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        name = head.split(None, 1)[0]
        connections = [(instance.replace("\\", ""), pin.replace("\\", ""))
                       for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name] = connections
    return masters, ports, nets


def facing(lanes_pins, masters, ports, nets, directions):
    """{(lane, pin): [objects]}: the driver of an input, the loads of an output."""
    found = {}
    for net, connections in nets.items():
        drivers, loads, lane_pins = [], [], []
        for instance, pin in connections:
            if instance == "PIN":
                direction = ports.get(pin)
                if direction is None:
                    raise BudgetError(f"net {net}: top port {pin} is not in PINS")
                # A top input port drives the net, a top output port loads it
                (drivers if direction == "input" else loads).append(pin)
                continue
            master = masters.get(instance)
            if master is None:
                raise BudgetError(f"net {net}: instance {instance} is not in COMPONENTS")
            if master == MASTER:
                lane_pins.append((instance, pin))
                direction = lanes_pins.get(pin, (None,))[0]
            else:
                direction = directions.get(master, {}).get(pin)
            if direction not in ("input", "output"):
                raise BudgetError(f"net {net}: no direction for {master} pin {pin}")
            (drivers if direction == "output" else loads).append(f"{instance}/{pin}")
        for lane, pin in lane_pins:
            own = f"{lane}/{pin}"
            if lanes_pins[pin][0] == "input":
                found[(lane, pin)] = [name for name in drivers if name != own]
            else:
                found[(lane, pin)] = [name for name in loads if name != own]
    return found


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def bit_order(name):
    base, _, index = name.partition("[")
    return (base, int(index.rstrip("]")) if index else -1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", default="build/lane_bank/views/lane_bank.lef", help="lane bank abstract")
    parser.add_argument("--top-def", default="build/signoff/vrf/layout/final.def")
    parser.add_argument("--cell-lef", required=True, help="standard cell LEF files, for pin directions")
    parser.add_argument("--sdc", action="append", help="MODE=SDC of the lane bank")
    parser.add_argument("--grade", default=os.environ.get("GRADE"), help="speed grade, by default GRADE")
    parser.add_argument("--out", help="by default doc/generated/lane_bank_pin_budgets_GRADE.csv")
    args = parser.parse_args()
    if not args.grade:
        parser.error("the speed grade is not set (--grade or GRADE)")
    args.out = args.out or f"doc/generated/lane_bank_pin_budgets_{args.grade}.csv"
    modes_given = args.sdc or ["func=constraints/lane_bank_func.sdc", "shift=constraints/lane_bank_shift.sdc"]

    try:
        modes = pairs(modes_given, "--sdc")
        size, pins = read_lef(args.lef)
        directions = {pin: entry[0] for pin, entry in pins.items()}
        constraints = read_constraints(modes, directions, args.grade)
        masters, ports, nets = read_def(args.top_def)
        faces = facing(pins, masters, ports, nets, cell_directions(args.cell_lef.split()))
        if not any(master == MASTER for master in masters.values()):
            raise BudgetError(f"{args.top_def}: no {MASTER} instance")

        rows, faults, groups = [], [], {}
        order = {"north": 0, "east": 1, "south": 2, "west": 3}
        for pin, (direction, layer, rect) in sorted(pins.items(), key=lambda item: bit_order(item[0])):
            edge, position = edge_of(rect, size)
            if edge is None:
                faults.append(f"{pin}: the shape {rect} lies on no single edge of the abstract")
                continue
            clock_of = {mode: found["sources"].get(pin) for mode, found in constraints.items()}
            is_clock = all(clock_of.values())
            group = "clock" if is_clock else group_of(pin)
            values, clocks, notes = [], set(), []
            for mode, found in constraints.items():
                if is_clock:
                    values += ["", ""]
                    clocks.add(clock_of[mode])
                    continue
                budget = found["budgets"][pin]
                values += [f"{budget['max']:g}", f"{budget['min']:g}"]
                clocks.add(budget["clock"])
                groups.setdefault((group, mode, direction), set()).add((budget["max"], budget["min"]))
                if pin in found["constants"]:
                    notes.append(f"{found['constants'][pin]} in {mode}")
            note = "clock source" if is_clock else ("held " + " and ".join(notes) if notes else "")
            objects = []
            for lane in LANES:
                named = faces.get((lane, pin))
                if named is None:
                    faults.append(f"{lane}/{pin}: no net of the top DEF reaches it")
                elif not named:
                    faults.append(f"{lane}/{pin}: its net has no {'driver' if direction == 'input' else 'load'}")
                objects.append(" ".join(sorted(named or [])))
            rows.append((order[edge], position, [pin, group, direction, edge, layer, f"{position:.3f}",
                                                 "/".join(sorted(clocks))] + values + [note] + objects))
        for (group, mode, direction), found in sorted(groups.items()):
            if len(found) != 1:
                faults.append(f"group {group} ({direction}s) has {len(found)} different budgets in mode {mode}")
        if faults:
            for fault in faults[:20]:
                print(f"FAULT: {fault}")
            raise BudgetError(f"{len(faults)} {'fault' if len(faults) == 1 else 'faults'}, no table written")

        read = [path for found in constraints.values() for path in found["files"]] + [args.lef, args.top_def]
        inputs = [f"{path} (sha256 {digest(path)})" for path in dict.fromkeys(read)]
        columns = ["pin", "group", "direction", "edge", "layer", "position_um", "clock"]
        for mode in modes:
            columns += [f"setup_{mode}_ps", f"hold_{mode}_ps"]
        columns += ["note"] + [f"faces_{lane}" for lane in LANES]
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w", encoding="utf-8") as stream:
            stream.write(f"# Generated by scripts/pin_budgets.py at the {args.grade} MHz grade from {', '.join(inputs)};"
                         " do not edit by hand.\n")
            stream.write("# Setup and hold are the -max and -min delays outside the lane bank that its constraints"
                         " set on the pin in each mode, in ps from the mean clock arrival at its registers.\n")
            stream.write("# Edge and position are as drawn (lane 0, R0); the position is the pin centre in um from"
                         " the west end of the north and south edges and from the south end of the east edge.\n")
            stream.write("# A pin faces the top objects on its net in the top DEF: the driver of an input and every"
                         " load of an output, as INSTANCE/PIN or as a top port name.\n")
            table = csv.writer(stream, lineterminator="\n")
            table.writerow(columns)
            for _, _, fields in sorted(rows, key=lambda row: (row[0], row[1])):
                table.writerow(fields)
        print(f"pin_budgets.py: {len(rows)} pins in {len({key[0] for key in groups})} groups and one clock"
              f" at {args.grade} MHz written to {args.out}")
        return 0
    except (OSError, BudgetError) as error:
        print(f"pin_budgets.py: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
