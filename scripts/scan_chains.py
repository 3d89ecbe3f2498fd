# ============================================================================
# scan_chains.py  Netlist model and scan chain tracer
# ============================================================================
"""Reads structural Verilog into a flat model of one module and traces its
scan chains, for the scan shift simulation and the target checks."""

import re
from collections import defaultdict


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.parent = {}

    def bits(self, name):
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("'"):
                first, second = second, first
            self.parent[first] = second


class Reader:
    def __init__(self, text, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.at = 0
        self.path = path

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected and token != expected):
            raise ChainError(f"{self.path}: expected {expected or 'more text'} near token {self.at}, found {token}")
        self.at += 1
        return token

    def name(self, escaped=False):
        token = self.take()
        return token[1:] if token.startswith("\\") and not escaped else token

    def expression(self, module):
        """The bits of an expression, most significant first."""
        token = self.peek()
        if token == "{":
            self.take()
            found = self.expression(module)
            while self.peek() == ",":
                self.take()
                found += self.expression(module)
            self.take("}")
            return found
        if token == ")":
            return []
        if re.match(r"\d*'", token):
            self.take()
            width, _, value = token.partition("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            width = int(width) if width else len(digits)
            return ["'" + bit for bit in digits.zfill(width)[-width:]]
        if token.isdigit():
            self.take()
            return ["'" + bit for bit in bin(int(token))[2:]]
        name = self.name(escaped=True)
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take()
            low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


def read_netlist(path):
    """Modules of a structural netlist, with each instance's pins as bits."""
    reader = Reader(open(path, encoding="utf-8").read(), path)
    modules = {}
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(reader.name())
        modules[module.name] = module
        while reader.take() != ";":
            pass
        while True:
            word = reader.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                span = None
                if reader.peek() == "[":
                    reader.take("[")
                    high = int(reader.take())
                    reader.take(":")
                    span = (high, int(reader.take()))
                    reader.take("]")
                while True:
                    name = reader.name()
                    if span:
                        module.range[name] = span
                    if word != "wire":
                        module.ports.append(name)
                        module.direction[name] = word
                    if reader.take() == ";":
                        break
            elif word == "assign":
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                reader.take(";")
                if len(left) != len(right):
                    raise ChainError(f"{path}: assign of {len(right)} bits to {len(left)}")
                for first, second in zip(left, right):
                    module.join(first, second)
            else:
                master = word[1:] if word.startswith("\\") else word
                name = reader.name()
                reader.take("(")
                pins = {}
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.name()
                    reader.take("(")
                    pins[pin] = reader.expression(module)
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take()
                reader.take(")")
                reader.take(";")
                module.instances.append((master, name, pins))
    return modules


# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------
class Chains:
    """Scan chains of one module, traced from each scan_in bit to its
    scan_out bit through buffers, inverters, scan flops and lane banks."""

    def __init__(self, module, lane=None):
        self.module = module
        self.lane_chains = {}
        self.loads = defaultdict(list)
        self.output = {}
        if lane:
            lane_module, self.lane_chains = lane
        for master, name, pins in module.instances:
            if lane and master == lane_module.name:
                for pin in ("scan_in", "scan_out"):
                    bits = pins.get(pin, [])
                    if len(bits) != len(lane_module.bits(pin)):
                        raise ChainError(f"{name} connects {len(bits)} bits of {pin}")
                    for port, bit in zip(lane_module.bits(pin), bits):
                        if pin == "scan_in":
                            self.loads[module.find(bit)].append((master, name, port))
                        else:
                            self.output[(name, port)] = module.find(bit)
                continue
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = module.find(bits[0])
                if pin in ("A", "SI"):
                    self.loads[net].append((master, name, pin))
                elif pin in ("Y", "QN"):
                    self.output[(name, pin)] = net

    def step(self, net):
        """The next element from a net, with the inversions on the way."""
        found, todo, seen = [], [(net, 0)], set()
        while todo:
            current, inverted = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.ends:
                found.append(("end", current, inverted))
            for master, name, pin in self.loads[current]:
                if pin == "A" and re.match(r"(BUF|HB)", master):
                    todo.append((self.output.get((name, "Y")), inverted))
                elif pin == "A" and master.startswith("INV"):
                    todo.append((self.output.get((name, "Y")), inverted + 1))
                elif pin == "SI" and master.startswith("SDFH"):
                    found.append(("flop", name, inverted))
                elif pin.startswith("scan_in["):
                    found.append(("lane", (master, name, pin), inverted))
        return found

    def trace(self, index):
        module = self.module
        start, end = module.find(f"scan_in[{index}]"), module.find(f"scan_out[{index}]")
        self.ends = {end}
        net, flops, inversions, lanes, visited = start, 0, 0, [], set()
        while True:
            found = self.step(net)
            if len(found) != 1:
                kinds = ", ".join(f"{kind} {where}" for kind, where, _ in found) or "nothing"
                raise ChainError(f"chain {index} branches or stops after {flops} flops: {kinds}")
            kind, where, inverted = found[0]
            inversions += inverted
            if kind == "end":
                return flops, inversions % 2, lanes, sorted(visited)
            if kind == "flop":
                if where in visited:
                    raise ChainError(f"chain {index} loops at {where}")
                visited.add(where)
                flops += 1
                inversions += 1
                net = self.output.get((where, "QN"))
            else:
                master, name, pin = where
                chain = int(pin[pin.index("[") + 1:-1])
                length, polarity = self.lane_chains[chain]
                flops += length
                inversions += polarity
                lanes.append((name, chain))
                net = self.output.get((name, f"scan_out[{chain}]"))
            if net is None:
                raise ChainError(f"chain {index} has an open output after {flops} flops")


def trace(module, count, lane=None):
    """Length, polarity, lane bank chains and own flops of chains 0 to count - 1."""
    chains = Chains(module, lane)
    return {index: chains.trace(index) for index in range(count)}
