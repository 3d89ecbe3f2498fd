#!/usr/bin/env python3
# ============================================================================
# eco_compare.py  Worst paths of the ECO top against the release top
# ============================================================================
"""Compares the endpoint slacks of two sign-off runs of the top (sta.tsv
of each mode and corner). Endpoints of the changed registers are shown
apart; for the others the table gives the worst slack of each run and how
far the release's worst endpoints moved."""

import argparse
import sys
from pathlib import Path

CHECKS = {("max", "setup"): "setup", ("min", "hold"): "hold"}


def read_slacks(path):
    slacks = {}
    with open(path) as channel:
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                sys.exit(f"eco_compare.py: unreadable slack line in {path}: {line.rstrip()}")
            check = CHECKS.get((fields[1], fields[2]))
            if check:
                value = float(fields[4]) * 1000.0
                slacks[(check, fields[5])] = min(value, slacks.get((check, fields[5]), value))
    if not slacks:
        sys.exit(f"eco_compare.py: no endpoint slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="sign-off folder of the release top")
    parser.add_argument("--eco", required=True, help="sign-off folder of the ECO top")
    parser.add_argument("--registers", required=True, help="changed registers, one a line")
    parser.add_argument("--worst", type=int, default=20, help="release endpoints followed per check")
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.registers) if line.strip()]
    inside = lambda pin: any(pin.startswith(name + "/") for name in changed)

    print(f"{'mode':6} {'corner':6} {'check':6} {'cones, release':>15} {'cones, ECO':>11} "
          f"{'others, release':>16} {'others, ECO':>12} {'largest move':>13} {'mean move':>10}")
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            before = read_slacks(Path(args.release) / "timing" / mode / corner / "sta.tsv")
            after = read_slacks(Path(args.eco) / "timing" / mode / corner / "sta.tsv")
            for check in ("setup", "hold"):
                cones = [[value for (kind, pin), value in run.items() if kind == check and inside(pin)]
                         for run in (before, after)]
                others = [{pin: value for (kind, pin), value in run.items() if kind == check and not inside(pin)}
                          for run in (before, after)]
                worst = sorted(others[0], key=others[0].get)[: args.worst]
                moves = [others[1][pin] - others[0][pin] for pin in worst if pin in others[1]]
                if len(moves) != len(worst):
                    sys.exit(f"eco_compare.py: {len(worst) - len(moves)} of the release's worst {check} "
                             f"endpoints are missing from the ECO run ({mode}, {corner})")
                largest = max(moves, key=abs)
                print(f"{mode:6} {corner:6} {check:6} {min(cones[0]):15.1f} {min(cones[1]):11.1f} "
                      f"{min(others[0].values()):16.1f} {min(others[1].values()):12.1f} "
                      f"{largest:13.1f} {sum(moves) / len(moves):10.1f}")


if __name__ == "__main__":
    main()
