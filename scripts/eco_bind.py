#!/usr/bin/env python3
# =============================================================================
# eco_bind.py  Binding of the OVF cones to the top's spare cells
# =============================================================================
"""Map the release 1.6 cones onto spare cells of the top's west groups.

The boundary nets of the new cones are found in the release's routed netlist
by their function: every net of the APB block's cones is simulated over
random vectors, and the net whose values equal the term (or its complement)
is taken. The new gates are then bound to named spares, nearest group first,
and the edits are written as a table and as connect lines for the layout
stage. A second simulation with other vectors checks the edited logic
against the patched RTL's next-state functions before anything is written.
"""

import argparse
import csv
import random
import re
import sys

from eco_netlist import Netlist, Simulation, compile_function, read_liberty

# -----------------------------------------------------------------------------
# Terms of the patched RTL
# -----------------------------------------------------------------------------
# Each term is a function of one vector of register and port values, as
# written in the Interface Specification, sections 5.6 and 5.6.2.

def write(v):
    return v["psel"] & v["penable"] & v["pwrite"] & v["pready"] & int(v["word"] <= 5)


def rst_n(v):
    return v["presetn"] if v["scan_mode"] else v["sync_n"]


def count_clear(v):
    return write(v) & int(v["word"] == 3)


def carry(v):
    base = 0 if count_clear(v) else v["err_count"]
    return ((base + v["rec_count"]) >> 32) & 1


def take(v):
    return v["req_sync"] & (1 - v["rec_ack"])


def wen1(v):
    return write(v) & int(v["word"] == 1)


def wen5(v):
    return write(v) & int(v["word"] == 5)


TERMS = {
    "write":        write,
    "rst_n":        rst_n,
    "rst_n_inv":    lambda v: 1 - rst_n(v),
    "take":         take,
    "carry":        carry,
    "status_write": wen1,
    "enable_keep":  lambda v: rst_n(v) & (1 - wen5(v)),
    "read_status":  lambda v: int(v["word"] == 1),
    "read_enable":  lambda v: int(v["word"] == 5),
    "pwdata3":      lambda v: (v["pwdata"] >> 3) & 1,
}

# Next state of the changed registers and the changed output
def next_ovf(v):
    cleared = v["ovf"] & (1 - (wen1(v) & ((v["pwdata"] >> 3) & 1)))
    return rst_n(v) & (cleared | (take(v) & carry(v)))


def next_enable3(v):
    return rst_n(v) & (((v["pwdata"] >> 3) & 1) if wen5(v) else v["enable3"])


def next_irq(v):
    status = [v["pe"], v["multi"], v["wc"], v["ovf"]]
    enable = [v["enable"][0], v["enable"][1], v["enable"][2], v["enable3"]]
    return rst_n(v) & int(any(s & e for s, e in zip(status, enable)))


def read_bit3(v):
    return {0: (v["arb_prio"] >> 3) & 1, 1: v["ovf"], 2: (v["info_reg"] >> 3) & 1,
            3: (v["err_count"] >> 3) & 1, 5: v["enable3"]}.get(v["word"], 0)


# -----------------------------------------------------------------------------
# New cones on spare cell kinds
# -----------------------------------------------------------------------------
# Signals are terms (boundary nets found above), nets made here, or the
# base pins named in EXISTING. Each flop keeps the register's true value at
# D, so QN carries its complement.
REGISTERS = {"err_ovf": "u_apb_regs.err_ovf", "enable3": "u_apb_regs.irq_enable[3]"}

GATES = [
    # term          kind     pins                                                         register
    ("ovf_clear_n", "nand2", {"A": "status_write", "B": "pwdata3"},                          "err_ovf"),
    ("ovf",         "inv",   {"A": "ovf_qn"},                                                "err_ovf"),
    ("ovf_keep_n",  "aoi22", {"A1": "ovf", "A2": "ovf_clear_n", "B1": "take", "B2": "carry"}, "err_ovf"),
    ("ovf_next",    "nor2",  {"A": "ovf_keep_n", "B": "rst_n_inv"},                          "err_ovf"),
    ("ovf_qn",      "flop",  {"D": "ovf_next"},                                              "err_ovf"),
    ("enable3_set_n", "nand2", {"A": "read_enable", "B": "write"},                           "enable3"),
    ("enable3_set", "nor2",  {"A": "rst_n_inv", "B": "enable3_set_n"},                       "enable3"),
    ("enable3",     "inv",   {"A": "enable3_qn"},                                            "enable3"),
    ("enable3_next", "ao22", {"A1": "enable3_set", "A2": "pwdata3", "B1": "enable_keep", "B2": "enable3"},
                                                                                             "enable3"),
    ("enable3_qn",  "flop",  {"D": "enable3_next"},                                          "enable3"),
    ("irq_ovf",     "nor2",  {"A": "ovf_qn", "B": "enable3_qn"},                             "err_ovf"),
    ("irq_next",    "ao22",  {"A1": "irq_ovf", "A2": "rst_n", "B1": "irq_old", "B2": "irq_old"}, "err_ovf"),
    ("read_ovf",    "ao22",  {"A1": "read_status", "A2": "ovf", "B1": "read_enable", "B2": "enable3"},
                                                                                             "enable3"),
    ("read_bit3_n", "nor2",  {"A": "prdata3_old", "B": "read_ovf"},                          "enable3"),
    ("read_bit3",   "inv",   {"A": "read_bit3_n"},                                           "enable3"),
]

# Base pins moved to a new net: (instance, pin, new signal, old signal)
EXISTING = [
    ("u_apb_regs.err_irq$_DFF_P_", "D", "irq_next", "irq_old"),
    ("output2240", "A", "read_bit3", "prdata3_old"),
]

OUTPUT_PIN = {"nand2": "Y", "nor2": "Y", "inv": "Y", "aoi22": "Y", "ao22": "Y", "flop": "QN"}
FLOP = "flop_1"   # a west group's pclk flop


# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------

def draw(generator):
    v = {}
    v["word"] = generator.choice(range(6)) if generator.random() < 0.85 else generator.randrange(64)
    v["paddr"] = (v["word"] << 2) | generator.randrange(4)
    for key in ("psel", "penable", "pwrite", "pready"):
        v[key] = int(generator.random() < 0.85)
    mode = generator.random()
    if mode < 0.1:
        v["err_count"] = 0xFFFFFFFF
    elif mode < 0.6:
        v["err_count"] = 0xFFFF0000 | generator.randrange(1 << 16)
    else:
        v["err_count"] = generator.randrange(1 << 32)
    v["rec_count"] = 0 if generator.random() < 0.1 else generator.randrange(1 << 16)
    v["pwdata"] = generator.randrange(1 << 32)
    v["scan_mode"] = int(generator.random() < 0.2)
    v["presetn"] = int(generator.random() < 0.8)
    v["sync_n"] = int(generator.random() < 0.8)
    v["req_sync"] = int(generator.random() < 0.6)
    v["rec_ack"] = int(generator.random() < 0.4)
    for key in ("ovf", "enable3", "pe", "multi", "wc"):
        v[key] = generator.randrange(2)
    v["enable"] = [generator.randrange(2) for _ in range(3)]
    v["arb_prio"] = generator.randrange(1 << 24)
    v["info_reg"] = generator.randrange(256)
    return v


def pack(rows, function):
    value = 0
    for bit, row in enumerate(rows):
        if function(row):
            value |= 1 << bit
    return value


def simulate(netlist, rows, seed):
    sim = Simulation(netlist, len(rows), seed)

    def port(net, function):
        sim.set(net, pack(rows, function))

    def register(instance, function):
        net, inverted = netlist.register_output(instance)
        value = pack(rows, function)
        sim.set(net, ~value if inverted else value)

    for bit in range(8):
        port(f"apb_paddr[{bit}]", lambda v, bit=bit: (v["paddr"] >> bit) & 1)
    for bit in range(32):
        port(f"apb_pwdata[{bit}]", lambda v, bit=bit: (v["pwdata"] >> bit) & 1)
    for key in ("psel", "penable", "pwrite"):
        port(f"apb_{key}", lambda v, key=key: v[key])
    port("scan_mode", lambda v: v["scan_mode"])
    port("presetn", lambda v: v["presetn"])
    register("u_apb_regs.pready$_DFF_P_", lambda v: v["pready"])
    for bit in range(32):
        register(f"u_apb_regs.err_count[{bit}]$_DFFE_PP_", lambda v, bit=bit: (v["err_count"] >> bit) & 1)
    for bit in range(16):
        register(f"u_err_send.rec_count[{bit}]$_DFF_P_", lambda v, bit=bit: (v["rec_count"] >> bit) & 1)
    for bit in range(24):
        register(f"u_apb_regs.arb_prio[{bit}]$_DFFE_PP_", lambda v, bit=bit: (v["arb_prio"] >> bit) & 1)
    for bit in range(8):
        register(f"u_apb_regs.info_reg[{bit}]$_DFFE_PP_", lambda v, bit=bit: (v["info_reg"] >> bit) & 1)
    for bit in range(3):
        register(f"u_apb_regs.irq_enable[{bit}]$_DFFE_PP_", lambda v, bit=bit: v["enable"][bit])
    register("u_apb_regs.err_pe$_DFF_P_", lambda v: v["pe"])
    register("u_apb_regs.err_multi$_DFF_P_", lambda v: v["multi"])
    register("u_apb_regs.err_wc$_DFF_P_", lambda v: v["wc"])
    register("u_err_receive.u_req_sync.q$_DFF_P_", lambda v: v["req_sync"])
    register("u_err_receive.rec_ack$_DFF_P_", lambda v: v["rec_ack"])
    register("u_reset.u_apb_sync.sync_n$_DFF_PN0_", lambda v: v["sync_n"])

    endpoints = [connections["D"] for name, (master, connections) in netlist.instances.items()
                 if name.startswith("u_apb_regs.") and "D" in connections]
    endpoints += [connections["A"] for name, (master, connections) in netlist.instances.items()
                  if connections.get("Y", "").startswith("apb_prdata") or connections.get("Y") == "apb_err_irq"]
    for net in endpoints:
        sim.value(net)
    return sim


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

def read_def(path):
    """Instance -> (x, y) in microns, and the unit regions' boxes."""
    places = {}
    regions = {}
    units = 1000.0
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "REGIONS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and "(" in words:
            at = words.index("(")
            places[words[1].replace("\\", "")] = (float(words[at + 1]) / units, float(words[at + 2]) / units)
        elif section == "REGIONS" and words[0] == "-":
            boxes = re.findall(r"\(\s*(\d+)\s+(\d+)\s*\)", line)
            regions[words[1]] = [tuple(float(c) / units for c in box) for box in boxes]
    return places, regions


def in_region(point, corners):
    for low, high in zip(corners[0::2], corners[1::2]):
        if low[0] <= point[0] <= high[0] and low[1] <= point[1] <= high[1]:
            return True
    return False


# -----------------------------------------------------------------------------
# Binding
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--table", required=True)
    parser.add_argument("--edits", required=True)
    args = parser.parse_args()

    # The cones here are those that the netlist compare found changed
    found = set()
    for line in open(args.registers):
        kind, name = line.split()
        found.add((kind, name.split("$")[0]))
    covered = {("new", register) for register in REGISTERS.values()}
    covered |= {("changed", "u_apb_regs.err_irq"), ("output", "apb_prdata[3]")}
    if found != covered:
        sys.exit(f"eco_bind: the netlist compare found {sorted(found)}, the binding covers {sorted(covered)}")

    cells = read_liberty(args.lib)
    netlist = Netlist(args.netlist, cells)
    places, regions = read_def(args.def_file)

    # Boundary nets by function
    rows = [draw(random.Random(11 + index)) for index in range(args.vectors)]
    sim = simulate(netlist, rows, 7)
    mask = sim.mask
    boundary = {}
    for term, function in TERMS.items():
        wanted = pack(rows, function)
        if wanted in (0, mask):
            sys.exit(f"eco_bind: term {term} is constant over the vectors")
        found = [net for net, value in sim.values.items() if value == wanted]
        if not found:
            sys.exit(f"eco_bind: no net of the release carries {term}")
        boundary[term] = found
    boundary["irq_old"] = [netlist.instances["u_apb_regs.err_irq$_DFF_P_"][1]["D"]]
    boundary["prdata3_old"] = [netlist.instances["output2240"][1]["A"]]

    # West groups with a pclk flop, nearest to the APB block first
    west = regions["west"]
    groups = sorted({int(name.split("_")[1]) for name in places
                     if re.fullmatch(r"spare_\d+_" + FLOP, name) and in_region(places[name], west)})
    apb = [xy for name, xy in places.items() if name.startswith("u_apb_regs.")]
    centre = (sum(x for x, _ in apb) / len(apb), sum(y for _, y in apb) / len(apb))

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    groups.sort(key=lambda group: distance(places[f"spare_{group}_{FLOP}"], centre))
    home = {register: groups[index] for index, register in enumerate(REGISTERS)}

    # Free spares of each kind in each group
    free = {}
    for name in places:
        match = re.fullmatch(r"spare_(\d+)_(nand2|nor2|inv|aoi22|ao22)_(\d+)", name)
        if match:
            free.setdefault((int(match.group(1)), match.group(2)), []).append(name)
    for key in free:
        free[key].sort()

    binding = {}
    for term, kind, pins, register in GATES:
        group = home[register]
        if kind == "flop":
            cell = f"spare_{group}_{FLOP}"
        else:
            choices = [g for g in groups if free.get((g, kind))]
            if not choices:
                sys.exit(f"eco_bind: no spare {kind} left for {term}")
            choices.sort(key=lambda g: (g != group, distance(places[f"spare_{g}_{FLOP}"],
                                                              places[f"spare_{group}_{FLOP}"])))
            cell = free[(choices[0], kind)].pop(0)
        binding[term] = (cell, kind, pins, register)

    # Nearest copy of each boundary net to the cells that read it
    def net_place(net):
        driver = netlist.driver.get(net)
        if driver and driver[0] in places:
            return places[driver[0]]
        return None

    chosen = {}
    for term, candidates in boundary.items():
        readers = [places[binding[t][0]] for t, (_, _, pins, _) in binding.items() if term in pins.values()]
        if not readers:
            continue
        def cost(net):
            where = net_place(net)
            if where is None:
                return 1e9
            return sum(distance(where, reader) for reader in readers)
        chosen[term] = min(candidates, key=lambda net: (cost(net), net))

    # Check the edited logic on fresh vectors
    check_rows = [draw(random.Random(100003 + index)) for index in range(args.vectors)]
    check = simulate(netlist, check_rows, 17)
    values = {term: check.value(net) for term, net in chosen.items()}
    values["ovf_qn"] = ~pack(check_rows, lambda v: v["ovf"]) & check.mask
    values["enable3_qn"] = ~pack(check_rows, lambda v: v["enable3"]) & check.mask
    for term, (cell, kind, pins, register) in binding.items():
        if kind == "flop":
            continue
        master = netlist.instances[cell][0]
        function = compile_function(cells[master]["outputs"]["Y"])
        values[term] = eval(function, {}, {"v": {pin: values[signal] for pin, signal in pins.items()}}) & check.mask
    expected = {
        "ovf_next": next_ovf, "enable3_next": next_enable3, "irq_next": next_irq, "read_bit3": read_bit3,
    }
    for term, function in expected.items():
        if values[term] != pack(check_rows, function):
            sys.exit(f"eco_bind: the edited {term} differs from the patched RTL")
    print(f"eco_bind: edited logic equals the patched RTL on {len(check_rows)} vectors")

    # The constraints name each register's flop
    sdc = open(args.sdc).read()
    for term, (cell, kind, pins, register) in binding.items():
        if kind == "flop" and not re.search(r"\[get_cells " + cell + r"\]\s*;?\s*#\s*" + re.escape(REGISTERS[register]) + r"\s*$",
                                          sdc, re.MULTILINE):
            sys.exit(f"eco_bind: {args.sdc} does not name {cell} as {REGISTERS[register]}")

    # Edits and table
    def net_of(signal):
        if signal in chosen:
            return chosen[signal]
        return f"eco_{signal}"

    edits = []
    rows_out = []
    for term, (cell, kind, pins, register) in binding.items():
        group = int(cell.split("_")[1])
        master, connections = netlist.instances[cell]
        nets = []
        for pin, signal in pins.items():
            edits.append(("connect", cell, pin, net_of(signal)))
            nets.append(f"{pin}={net_of(signal)}")
        output = OUTPUT_PIN[kind]
        edits.append(("connect", cell, output, f"eco_{term}"))
        nets.append(f"{output}=eco_{term}")
        loads = [places[binding[t][0]] for t, (_, _, p, _) in binding.items() if term in p.values()]
        loads += [places[instance] for instance, pin, signal, old in EXISTING if signal == term]
        reach = max((distance(places[cell], load) for load in loads), default=0.0)
        rows_out.append({"register": REGISTERS[register], "term": term, "cell": cell, "master": master,
                         "group": group, "nets": " ".join(nets), "load_um": f"{reach:.1f}"})
    for instance, pin, signal, old in EXISTING:
        edits.append(("connect", instance, pin, net_of(signal)))
        rows_out.append({"register": "", "term": f"{instance}/{pin}", "cell": instance,
                         "master": netlist.instances[instance][0], "group": "",
                         "nets": f"{pin}={net_of(signal)} (was {net_of(old)})",
                         "load_um": f"{distance(places[instance], places[binding[signal][0]]):.1f}"})

    with open(args.table, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows_out[0]))
        writer.writeheader()
        writer.writerows(rows_out)
    with open(args.edits, "w") as out:
        out.write("# Generated by scripts/eco_bind.py\n")
        for terms, net in sorted(chosen.items()):
            out.write(f"# {terms:14s} {net}\n")
        for edit in edits:
            out.write("eco_{} {{{}}} {} {{{}}}\n".format(*edit))
    print(f"eco_bind: {len(binding)} spares in groups {sorted({int(r['group']) for r in rows_out if r['group'] != ''})}, "
          f"{len(edits)} pin moves")


if __name__ == "__main__":
    main()
