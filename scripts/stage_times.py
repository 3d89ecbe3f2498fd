#!/usr/bin/env python3
# ============================================================================
# stage_times.py  Time of each stage of a make run
# ============================================================================
# Usage: make TARGET 2>&1 | stage_times.py LOG
#
# Passes make's output through, writes each line to LOG with the seconds
# since the start, and at the end prints the time from each stage's first
# line ("lane_bank: 2_1_floorplan", "vrf: gds", "eco: cones", "sign-off:
# vrf", "checks: flat" and so on) to the next stage's. Make runs the stages one after
# another, so that is the stage's time. It fails when no stage line was
# seen, so an empty or foreign log is never read as a quick run.

import re
import sys
import time

STAGE = re.compile(r"^(lane_bank|vrf|eco|sign-off|checks): (.+)$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: stage_times.py LOG")
    start = time.monotonic()
    stages = []
    with open(sys.argv[1], "w") as log:
        for line in sys.stdin:
            now = time.monotonic() - start
            sys.stdout.write(line)
            sys.stdout.flush()
            log.write(f"{now:9.1f} {line}")
            log.flush()
            match = STAGE.match(line.rstrip("\n"))
            if match:
                stages.append((now, match.group(1) + ": " + match.group(2)))
        end = time.monotonic() - start
        if not stages:
            sys.exit("stage_times.py: no stage line in the output")
        table = ["", "Stage times (minutes)", ""]
        for (at, name), (after, _) in zip(stages, stages[1:] + [(end, "")]):
            table.append(f"{(after - at) / 60:8.1f}  {name}")
        table.append(f"{end / 60:8.1f}  total")
        for row in table:
            print(row)
            log.write(row + "\n")


if __name__ == "__main__":
    main()
