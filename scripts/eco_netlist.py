# =============================================================================
# eco_netlist.py  Gate-level netlist, cell functions and bit-parallel logic
# =============================================================================

import gzip
import random
import re

# -----------------------------------------------------------------------------
# Liberty functions
# -----------------------------------------------------------------------------

def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Cell name -> {"outputs": {pin: expression or None}, "sequential": bool}."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        direction = None
        with _open(path) as text:
            for line in text:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"outputs": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    cell["sequential"] = True
                match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match and pin:
                    direction = match.group(1)
                    if direction == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and pin and direction == "output":
                    cell["outputs"][pin] = match.group(1)
    return cells


def compile_function(expression):
    """A Liberty function as a Python expression over pin values."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    text = re.sub(r"\)\s+v\[", ") & v[", text)
    text = re.sub(r"\]\s+v\[", "] & v[", text)
    text = re.sub(r"\]\s+\(", "] & (", text)
    return compile(text, expression, "eval")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def _name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}      # name -> (master, {pin: net})
        self.inputs = []
        self.outputs = []
        self.driver = {}         # net -> (instance, pin)
        self.loads = {}          # net -> [(instance, pin)]
        self.assigns = {}        # net -> net
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement or statement == "endmodule":
                continue
            head = statement.split(" ", 1)[0]
            if head in ("input", "output"):
                names = statement[len(head):].strip()
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", names)
                target = self.inputs if head == "input" else self.outputs
                if width:
                    high, low, base = int(width.group(1)), int(width.group(2)), _name(width.group(3))
                    target += [f"{base}[{bit}]" for bit in range(low, high + 1)]
                else:
                    target.append(_name(names))
                continue
            if head == "wire":
                continue
            if head == "assign":
                left, right = statement[len(head):].split("=")
                self.assigns[_name(left)] = _name(right)
                continue
            if head.endswith("_endmodule"):
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not match:
                raise ValueError(f"unparsed statement: {statement[:80]}")
            master, instance, pins = match.group(1), _name(match.group(2)), match.group(3)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
                if net:
                    connections[pin] = _name(net)
            self.instances[instance] = (master, connections)
        for instance, (master, connections) in self.instances.items():
            outputs = self.cells.get(master, {"outputs": {}})["outputs"]
            for pin, net in connections.items():
                if pin in outputs:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def register_output(self, instance):
        master, connections = self.instances[instance]
        for pin in ("QN", "Q"):
            if pin in connections:
                return connections[pin], pin == "QN"
        raise KeyError(f"{instance} has no Q or QN")


# -----------------------------------------------------------------------------
# Bit-parallel evaluation
# -----------------------------------------------------------------------------

class Simulation:
    """Values of every net over WIDTH random vectors, one bit a vector."""

    def __init__(self, netlist, width, seed=1):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.values = {}
        self.compiled = {}

    def set(self, net, value):
        self.values[net] = value & self.mask

    def leaf(self, net):
        return self.values.setdefault(net, self.random.getrandbits(self.width))

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = self.mask
                stack.pop()
                continue
            if current in self.netlist.assigns:
                source = self.netlist.assigns[current]
                if source not in self.values:
                    stack.append(source)
                    continue
                self.values[current] = self.values[source]
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            cell = self.netlist.cells.get(self.netlist.instances[driver[0]][0]) if driver else None
            if driver is None or cell is None or cell["sequential"] or cell["outputs"].get(driver[1]) is None:
                self.leaf(current)
                stack.pop()
                continue
            instance, pin = driver
            connections = self.netlist.instances[instance][1]
            pending = [net for p, net in connections.items() if p not in cell["outputs"] and net not in self.values]
            if pending:
                stack.extend(pending)
                continue
            key = (self.netlist.instances[instance][0], pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(cell["outputs"][pin])
            pins = {p: self.values[net] for p, net in connections.items() if p not in cell["outputs"]}
            self.values[current] = eval(self.compiled[key], {}, {"v": pins}) & self.mask
            stack.pop()
        return self.values[net]


def vectors(width, function, generator):
    """An integer of WIDTH bits, bit i = function(generator) for vector i."""
    value = 0
    for bit in range(width):
        if function(generator):
            value |= 1 << bit
    return value
