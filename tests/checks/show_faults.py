#!/usr/bin/env python3
# ============================================================================
# show_faults.py  Each project check run on a damaged input
# ============================================================================
"""Damages copies of the layouts, runs each project check on them, and
passes a case only when its check fails with the expected message."""

import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "cases")
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
SCRIPTS = os.path.join(HERE, "..", "..", "scripts")
RECLOCKED_FLOP = r"u_permute.g_input\[2\].data_q\[9\]$_DFF_P_"


def run(command, log):
    with open(log, "w", encoding="utf-8") as stream:
        done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, check=False)
    return done.returncode, open(log, encoding="utf-8").read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sta", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--sim", required=True, help="simulator command, to which a file list is appended")
    parser.add_argument("--lane-bank-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-bank-parasitics", required=True)
    parser.add_argument("--top-parasitics", required=True)
    parser.add_argument("--lane-bank-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files of the slow corner")
    parser.add_argument("--top-libs", required=True, help="Liberty files of the slow corner with the lane bank's view")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro-models", required=True)
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
    parser.add_argument("--platform", required=True, help="platform folder with setRC.tcl")
    parser.add_argument("--typical-libs", required=True, help="Liberty files of the typical corner")
    parser.add_argument("--lane-bank-db", required=True, help="final database of the lane bank")
    parser.add_argument("--top-db", required=True, help="final database of the top")
    parser.add_argument("--lane-bank-instances", required=True, help="instance powers of the lane bank")
    parser.add_argument("--top-instances", required=True, help="instance powers of the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = args.out
    os.makedirs(out, exist_ok=True)
    python = sys.executable

    def damaged(name):
        return os.path.join(out, name)

    # Damaged inputs
    steps = [
        [python, os.path.join(CASES, "damage_spef.py"), "--input", args.lane_bank_parasitics,
         "--output", damaged("lane_bank_slow_wires"), "--scale", "5"],
        [python, os.path.join(CASES, "damage_spef.py"), "--input", args.top_parasitics,
         "--output", damaged("vrf_missing_nets"), "--drop", r"^net8\d{3}$"],
        [python, os.path.join(CASES, "damage_netlist.py"), "--input", args.lane_bank_netlist,
         "--output", damaged("lane_bank_flop_out_of_shift.v")],
        [python, os.path.join(CASES, "damage_def.py"), "--input", args.lane_bank_def,
         "--output", damaged("lane_bank_slvt.def"), "--slvt", "0.4"],
        [python, os.path.join(CASES, "damage_def.py"), "--input", args.top_def,
         "--output", damaged("vrf_wide_channel.def"), "--move", "u_lane0", "0", "1000",
         "--reclock", RECLOCKED_FLOP, "pclk"],
        [python, os.path.join(CASES, "damage_def.py"), "--input", args.top_def,
         "--output", damaged("vrf_spare_group_removed.def"), "--drop-spare-group", "0"],
    ]
    for step in steps:
        subprocess.run(step, check=True)

    # A copy of the lane bank's layout set-up with one VDD source taken out
    layout = open(os.path.join(HERE, "..", "..", "signoff", "lane_bank_layout.toml"), encoding="utf-8").read()
    first = '["M6", 0.732, 1.437], '
    if first not in layout:
        sys.exit("show_faults.py: the first VDD source is not where it was")
    with open(damaged("lane_bank_layout_missing_source.toml"), "w", encoding="utf-8") as stream:
        stream.write(layout.replace(first, "", 1))

    # The lane bank's own drop analysis, whose networks the top joins on the
    # good input
    drop = [python, os.path.join(SCRIPTS, "ir_drop.py"), "level", "--tool", args.sta, "--platform", args.platform,
            "--libs", args.typical_libs, "--macro-mw", "fakeregfile_32x46=1.5"]
    lane_drop = damaged("drop_lane_bank")
    run(drop + ["--level", "lane_bank", "--db", args.lane_bank_db, "--instances", args.lane_bank_instances,
                "--limits", os.path.join(ROOT, "signoff", "lane_bank.limits.toml"),
                "--layout", os.path.join(ROOT, "signoff", "lane_bank_layout.toml"), "--out", lane_drop],
        damaged("drop_lane_bank.log"))
    if not os.path.isfile(os.path.join(lane_drop, "result.json")):
        sys.exit(f"show_faults.py: the lane bank's own drop analysis wrote no result, see {damaged('drop_lane_bank.log')}")

    # A copy of the lane bank result whose deck ends in a resistor without a
    # value. Its instance powers are this run's, so the deck is the only fault.
    cut = json.load(open(os.path.join(CASES, "ir_lane_bank_result_cut_deck.json"), encoding="utf-8"))
    cut["instances"] = args.lane_bank_instances
    cut["decks"] = {rail: os.path.join(ROOT, deck) for rail, deck in cut["decks"].items()}
    with open(damaged("ir_lane_bank_result_cut_deck.json"), "w", encoding="utf-8") as stream:
        json.dump(cut, stream, indent=1)

    flat = [python, os.path.join(SCRIPTS, "flat_timing.py"), "--top-netlist", args.top_netlist,
            "--lane-bank-netlist", args.lane_bank_netlist, "--libs", f"SS={args.libs}",
            "--sdc", "func=constraints/vrf_func.sdc", "--clocks", args.clocks]
    flat_good = flat + ["--tool", args.sta, "--top-parasitics", args.top_parasitics,
                        "--lane-bank-parasitics", args.lane_bank_parasitics, "--out", damaged("flat_good")]
    scan = [python, os.path.join(SCRIPTS, "scan_shift.py"), "--sim", args.sim, "--top-netlist", args.top_netlist,
            "--cells", args.cells, "--macro-models", args.macro_models]
    targets = [python, os.path.join(SCRIPTS, "check_targets.py"), "--lef", args.lef]
    ir = [python, os.path.join(SCRIPTS, "check_ir.py"), "--macro-mw", "fakeregfile_32x46=1.5"]
    ir_lane = ["--lane-bank-result", os.path.join(CASES, "ir_lane_bank_result.json"),
               "--lane-bank-report", os.path.join(CASES, "ir_lane_bank_report.json")]
    landing = [python, os.path.join(SCRIPTS, "landing.py"), "check", "--top-def", args.top_def,
               "--lef", args.lef.split()[-1]]
    top_drop = drop + ["--level", "vrf", "--db", args.top_db, "--instances", args.top_instances,
                       "--limits", os.path.join(ROOT, "signoff", "vrf.limits.toml"),
                       "--layout", os.path.join(ROOT, "signoff", "vrf_layout.toml"), "--block-cell", "lane_bank",
                       "--block-instances", args.lane_bank_instances,
                       "--block-limits", os.path.join(ROOT, "signoff", "lane_bank.limits.toml")]
    spares = [python, os.path.join(SCRIPTS, "check_spares.py"), "--level", "vrf", "--lef", args.lef,
              "--plan", os.path.join(ROOT, "doc", "plan.rst")]

    reset = ["env", "THREADS=2", f"LIB_FILES={args.top_libs}", f"NETLIST={args.top_netlist}",
             f"SPEF={os.path.join(args.top_parasitics, 'SS.spef')}"]
    reset_check = args.sta.split() + [os.path.join(HERE, "reset_paths.tcl")]

    # Name, command on the damaged input, command on the good input, phrases
    cases = [
        ("flat timing, lane bank wires five times slower",
         flat + ["--tool", args.sta, "--top-parasitics", args.top_parasitics,
                 "--lane-bank-parasitics", damaged("lane_bank_slow_wires"), "--out", damaged("flat_slow")],
         flat_good, ["setup WNS"]),
        ("flat timing, top nets missing from the SPEF",
         flat + ["--tool", args.sta, "--top-parasitics", damaged("vrf_missing_nets"),
                 "--lane-bank-parasitics", args.lane_bank_parasitics, "--out", damaged("flat_missing")],
         flat_good, ["loaded drivers have no parasitics"]),
        ("flat timing, a timer that does not start",
         flat + ["--tool", os.path.join(out, "no_such_timer"), "--top-parasitics", args.top_parasitics,
                 "--lane-bank-parasitics", args.lane_bank_parasitics, "--out", damaged("flat_no_timer")],
         flat_good, ["no summary"]),
        ("flat timing, lane bank budgets that short the top's side of wb_ setup and cfg_ hold",
         flat + ["--tool", args.sta, "--top-parasitics", args.top_parasitics,
                 "--lane-bank-parasitics", args.lane_bank_parasitics,
                 "--lane-bank-sdc", f"func={os.path.join(CASES, 'lane_bank_func_top_short.sdc')}",
                 "--out", damaged("flat_top_short")],
         flat_good, ["have a side over its budget share", "wb_ setup: top over", "cfg_ hold: top over"]),
        ("scan shift, one flop's scan enable tied low",
         scan + ["--lane-bank-netlist", damaged("lane_bank_flop_out_of_shift.v"), "--out", damaged("scan")],
         scan + ["--lane-bank-netlist", args.lane_bank_netlist, "--out", damaged("scan_good")],
         ["FAULT: returns", "chains fail"]),
        ("targets, moved lane bank, SLVT swap, foreign clock, skewed arrivals",
         targets + ["--lane-bank-def", damaged("lane_bank_slvt.def"), "--top-def", damaged("vrf_wide_channel.def"),
                    "--clock-arrivals", os.path.join(CASES, "skewed_arrivals.tsv")],
         targets + ["--lane-bank-def", args.lane_bank_def, "--top-def", args.top_def,
                    "--clock-arrivals", os.path.join(CASES, "balanced_arrivals.tsv")],
         ["the channel between u_lane0 and u_lane2", "SLVT cells", "SLVT sequential or clock cells",
          "is clocked from clk, pclk",
          "arrives +49.8 ps from the mean"]),
        ("IR drop, top rail over the shared limit",
         ir + ir_lane + ["--top-report", os.path.join(CASES, "ir_top_over.json")],
         ir + ir_lane + ["--top-report", os.path.join(CASES, "ir_top_within.json")],
         ["2.570%   2.50%  FAIL"]),
        ("IR drop, top report without the ir check",
         ir + ir_lane + ["--top-report", os.path.join(CASES, "ir_top_missing.json")],
         ir + ir_lane + ["--top-report", os.path.join(CASES, "ir_top_within.json")],
         ["no drop figure for VDD"]),
        ("IR drop, lane bank report without the ir check for the bound",
         ir + ["--lane-bank-result", os.path.join(CASES, "ir_lane_bank_result.json"),
               "--lane-bank-report", os.path.join(CASES, "ir_lane_bank_report_missing.json"),
               "--top-report", os.path.join(CASES, "ir_top_within.json")],
         ir + ir_lane + ["--top-report", os.path.join(CASES, "ir_top_within.json")],
         ["no drop figure for VDD in the lane bank's report"]),
        ("IR drop, lane bank analysis with the macro model's own power",
         ir + ["--lane-bank-result", os.path.join(CASES, "ir_lane_bank_model_power.json"),
               "--lane-bank-report", os.path.join(CASES, "ir_lane_bank_report.json"),
               "--top-report", os.path.join(CASES, "ir_top_within.json")],
         ir + ir_lane + ["--top-report", os.path.join(CASES, "ir_top_within.json")],
         ["counts fakeregfile_32x46 at None mW"]),
        ("landing points, one VDD source taken out of the lane bank's set-up",
         landing + ["--layout", damaged("lane_bank_layout_missing_source.toml")],
         landing + ["--layout", os.path.join(HERE, "..", "..", "signoff", "lane_bank_layout.toml")],
         ["via at (0.732, 1.437) as drawn is no source"]),
        ("own drop, top joined to a lane bank deck cut short",
         top_drop + ["--block-result", damaged("ir_lane_bank_result_cut_deck.json"), "--out", damaged("drop_cut_deck")],
         top_drop + ["--block-result", os.path.join(lane_drop, "result.json"), "--out", damaged("drop_vrf")],
         ["ir_lane_bank_cut.sp line 7 unparsed"]),
        ("reset paths, reset bound cut to 400 ps",
         reset + [f"SDC_FILE={os.path.join(CASES, 'vrf_func_reset_bound_400.sdc')}",
                  f"OUT_DIR={damaged('reset_tight')}"] + reset_check,
         reset + ["SDC_FILE=constraints/vrf_func.sdc", f"OUT_DIR={damaged('reset_good')}"] + reset_check,
         ["presetn misses the bound rule", "reset paths FAIL"]),
        ("spare check, spare group removed",
         spares + ["--def", damaged("vrf_spare_group_removed.def")],
         spares + ["--def", args.top_def],
         ["spare group 0 is missing", "spares: FAIL"]),
    ]

    # A case passes when its check fails on the damaged input with every
    # phrase, and passes on the good input without any of them.
    baselines = {}
    passed = failed = 0
    for number, (name, command, good, expected) in enumerate(cases, 1):
        key = " ".join(good)
        if key not in baselines:
            baselines[key] = run(good, damaged(f"good_{len(baselines) + 1}.log"))
        good_code, good_text = baselines[key]
        code, text = run(command, damaged(f"case_{number}.log"))
        missing = [phrase for phrase in expected if phrase not in text]
        shared = [phrase for phrase in expected if phrase in good_text]
        if code != 0 and good_code == 0 and not missing and not shared:
            passed += 1
            print(f"case {number}: {name}: fails as it must (good input: exit {good_code})")
        else:
            failed += 1
            print(f"case {number}: {name}: exit {code}, phrases missing {missing}, also on the good input"
                  f" {shared}, good input exit {good_code}, see {damaged(f'case_{number}.log')}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
