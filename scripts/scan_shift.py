#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan shift simulation of every chain
# ============================================================================
"""Shifts a random pattern through every scan chain of the lane bank alone
and of the top with its four lane banks, in the simulator given by --sim,
and fails unless each chain returns the pattern after exactly the number
of flops traced in the netlist, with the polarity of its flops and
inverters."""

import argparse
import glob
import os
import random
import re
import shlex
import subprocess
import sys

# The reader is imported without writing bytecode, so the checkout stays clean.
sys.dont_write_bytecode = True

from scan_chains import ChainError, read_netlist, trace

LANES = 4
LANE_CHAINS = 8
TOP_CHAINS = 37
MARGIN = 128
HALF_PERIOD_NS = 5
SEED = 20261223
CELL_SUFFIX = "_ASAP7_75t_R"
NETLIST_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
HELD = {"scan_en": 1, "scan_mode": 1, "rst_n": 1, "presetn": 1}


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def cell_models(folder, out):
    """Copies of the kit's cell models under the netlist's cell names, with
    the empty models of the physical cells."""
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v"))) + [os.path.join(folder, "empty.v")]
    if len(sources) < 2 or not os.path.isfile(sources[-1]):
        raise ChainError(f"no cell models in {folder}")
    written = []
    for suffix in NETLIST_SUFFIXES:
        for source in sources:
            text = open(source, encoding="utf-8").read()
            text = text.replace(CELL_SUFFIX, suffix)
            # Each copy gets primitives and include guards of its own, or
            # the second copy's primitives are skipped as already defined.
            for primitive in set(re.findall(r"^\s*primitive\s+(\w+)", text, re.M)):
                text = re.sub(rf"\b{primitive}\b", f"{primitive}{suffix}", text)
            text = text.replace("_udp_def_", f"_udp_def{suffix}_")
            target = os.path.join(out, os.path.basename(source).replace(".v", f"{suffix}.v"))
            with open(target, "w", encoding="utf-8") as stream:
                stream.write(text)
            written.append(target)
    return written


def bench(module, chains, cycles, pattern_file):
    lines = ["`timescale 1ns/1ps", "module scan_tb;", "  reg clk = 1'b0;",
             f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];"]
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        width = ""
        if port in module.range:
            high, low = module.range[port]
            width = f"[{high}:{low}] "
        if port in ("clk", "pclk"):
            connections.append(f".{port}(clk)")
            continue
        kind = "reg" if direction == "input" else "wire"
        value = f" = {HELD.get(port, 0)}" if direction == "input" else ""
        lines.append(f"  {kind} {width}{port}{value};")
        connections.append(f".{port}({port})")
    lines += [f"  {module.name} dut ({', '.join(connections)});",
              "",
              f"  always #{HALF_PERIOD_NS} clk = ~clk;",
              "",
              "  integer cycle;",
              "  initial begin",
              f"    $readmemb(\"{pattern_file}\", pattern);",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      @(negedge clk);",
              "      $display(\"SHIFT %0d %b %b\", cycle, pattern[cycle], scan_out);",
              "      scan_in = pattern[cycle];",
              "    end",
              "    $display(\"SHIFT END\");",
              "    $finish;",
              "  end",
              "endmodule", ""]
    return "\n".join(lines)


def simulate(args, level, module, netlists, traced, out):
    chains = len(traced)
    cycles = max(length for length, _, _, _ in traced.values()) + MARGIN
    generator = random.Random(f"{SEED}{level}")
    pattern = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]

    pattern_file = os.path.abspath(os.path.join(out, "pattern.mem"))
    with open(pattern_file, "w", encoding="utf-8") as stream:
        for row in pattern:
            stream.write("".join(str(bit) for bit in reversed(row)) + "\n")
    bench_file = os.path.join(out, "scan_tb.sv")
    with open(bench_file, "w", encoding="utf-8") as stream:
        stream.write(bench(module, chains, cycles, pattern_file))
    libraries = cell_models(args.cells, out) + sorted(glob.glob(os.path.join(args.macro_models, "*.sv")))
    file_list = os.path.abspath(os.path.join(out, "files.f"))
    with open(file_list, "w", encoding="utf-8") as stream:
        for path in libraries + netlists:
            stream.write(f"-v {os.path.abspath(path)}\n")
        stream.write(os.path.abspath(bench_file) + "\n")

    log = os.path.join(out, "simulation.log")
    try:
        with open(log, "w", encoding="utf-8") as stream:
            run = subprocess.run(shlex.split(args.sim) + [file_list], stdout=stream, stderr=subprocess.STDOUT,
                                 timeout=args.timeout, check=False, cwd=out)
    except subprocess.TimeoutExpired as error:
        raise ChainError(f"{level}: the simulation ran past {args.timeout} s, see {log}") from error
    samples, ended = {}, False
    for line in open(log, encoding="utf-8", errors="replace"):
        words = line.split()
        if words[:2] == ["SHIFT", "END"]:
            ended = True
        elif len(words) == 4 and words[0] == "SHIFT":
            samples[int(words[1])] = words[3][::-1]
    if run.returncode != 0 or not ended or len(samples) != cycles:
        raise ChainError(f"{level}: the simulation ended with exit {run.returncode} after {len(samples)} of "
                         f"{cycles} cycles, see {log}")
    if any(len(sample) != chains for sample in samples.values()):
        raise ChainError(f"{level}: scan_out has not {chains} bits in every cycle, see {log}")
    return pattern, samples, cycles


def judge(level, traced, pattern, samples, cycles):
    faults = 0
    for index, (length, polarity, lanes, _) in sorted(traced.items()):
        sent = [row[index] for row in pattern]
        seen = [samples[cycle][index] for cycle in range(cycles)]
        expected = [str(sent[cycle - length] ^ polarity) for cycle in range(length, cycles)]
        through = " via " + ", ".join(f"{name}/{chain}" for name, chain in lanes) if lanes else ""
        if seen[length:] == expected:
            print(f"{level:<10} chain {index:>2}  {length:>4} flops  {'inverted' if polarity else 'true':<8}"
                  f"  shifts{through}")
            continue
        faults += 1
        observed = "no delay or polarity"
        for delay in range(cycles - 32):
            for flip in (0, 1):
                if seen[delay:] == [str(sent[cycle - delay] ^ flip) for cycle in range(delay, cycles)]:
                    observed = f"{delay} cycles {'inverted' if flip else 'true'}"
                    break
            else:
                continue
            break
        unknown = sum(1 for bit in seen[length:] if bit not in "01")
        print(f"{level:<10} chain {index:>2}  {length:>4} flops  {'inverted' if polarity else 'true':<8}"
              f"  FAULT: returns {observed}, {unknown} unknown bits{through}")
    return faults


# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulator command, to which a file list is appended")
    parser.add_argument("--lane-bank-netlist", required=True)
    parser.add_argument("--top-netlist", help="top netlist; without it the lane bank alone is shifted")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", required=True, help="folder of the macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation")
    args = parser.parse_args()

    faults = 0
    try:
        lane_bank = read_netlist(args.lane_bank_netlist).get("lane_bank")
        if lane_bank is None:
            raise ChainError(f"{args.lane_bank_netlist} holds no module lane_bank")
        lane_traced = trace(lane_bank, LANE_CHAINS)
        lane_chains = {index: chain[:2] for index, chain in lane_traced.items()}

        levels = [("lane_bank", lane_bank, [args.lane_bank_netlist], lane_traced)]
        if args.top_netlist:
            top = read_netlist(args.top_netlist).get("vrf")
            if top is None:
                raise ChainError(f"{args.top_netlist} holds no module vrf")
            top_traced = trace(top, TOP_CHAINS, (lane_bank, lane_chains))
            for index, (_, _, lanes, _) in top_traced.items():
                planned = [(f"u_lane{index // LANE_CHAINS}", index % LANE_CHAINS)] if index < LANES * LANE_CHAINS else []
                if lanes != planned:
                    print(f"vrf        chain {index:>2}  FAULT: passes {lanes or 'no lane bank'}, the plan has {planned}")
                    faults += 1
            levels.append(("vrf", top, [args.lane_bank_netlist, args.top_netlist], top_traced))

        for level, module, netlists, traced in levels:
            out = os.path.join(args.out, level)
            os.makedirs(out, exist_ok=True)
            pattern, samples, cycles = simulate(args, level, module, netlists, traced, out)
            faults += judge(level, traced, pattern, samples, cycles)
    except (ChainError, OSError) as error:
        sys.exit(f"scan_shift.py: {error}")

    if faults:
        sys.exit(f"scan_shift.py: {faults} chains fail")
    print("scan_shift.py: every chain shifts")


if __name__ == "__main__":
    main()
