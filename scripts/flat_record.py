#!/usr/bin/env python3
# ============================================================================
# flat_record.py  Tables of the four flat timing runs
# ============================================================================
"""Reads summary.txt, boundary_paths.tsv and boundary_groups.tsv of the flat
timing runs (func and shift, SS and FF) and writes their figures as
reStructuredText tables: the whole design, the worst paths across the lane
bank boundary and the budget split of each pin group. Fails on a missing
run, file or row, and on a line that it cannot read."""

import argparse
import os
import sys

RUNS = (("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF"))
CHECKS = ("setup", "hold")
PATHS = 5


class RecordError(Exception):
    pass


def literal(name):
    return f"``{name}``"


def read_summary(path):
    if not os.path.isfile(path):
        raise RecordError(f"no {path}")
    found = {"fault": []}
    for line in open(path, encoding="utf-8"):
        key, _, value = line.strip().partition(" ")
        if key == "fault":
            found["fault"].append(value.strip())
        elif key:
            found[key] = value.strip()
    needed = ("setup_wns_ps", "setup_tns_ps", "setup_worst_ps", "hold_wns_ps", "hold_tns_ps", "hold_worst_ps",
              "unannotated", "verdict")
    missing = [key for key in needed if key not in found]
    if missing:
        raise RecordError(f"{path}: no {', '.join(missing)}")
    return found


def read_table(path, numbers):
    if not os.path.isfile(path):
        raise RecordError(f"no {path}")
    rows, columns = [], None
    for line in open(path, encoding="utf-8").read().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if columns is None:
            columns = fields
            continue
        if len(fields) != len(columns):
            raise RecordError(f"{path}: cannot read '{line}'")
        row = dict(zip(columns, fields))
        try:
            for key in numbers:
                row[key] = float(row[key])
        except (KeyError, ValueError):
            raise RecordError(f"{path}: cannot read '{line}'")
        rows.append(row)
    if not rows:
        raise RecordError(f"{path}: no rows")
    return rows


def table(caption, headers, rows, numeric):
    """A simple reStructuredText table, numbers aligned right."""
    widths = [max(len(str(value)) for value in [header] + [row[index] for row in rows])
              for index, header in enumerate(headers)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(values, title=False):
        cells = [str(value).rjust(width) if index in numeric and not title else str(value).ljust(width)
                 for index, (value, width) in enumerate(zip(values, widths))]
        return ("   " + "  ".join(cells)).rstrip()
    text = [f".. table:: {caption}", "", rule, line(headers, True), rule]
    text += [line(row) for row in rows]
    text += [rule, ""]
    return "\n".join(text)


def record(flat):
    summaries, paths, groups = {}, {}, {}
    for mode, corner in RUNS:
        folder = os.path.join(flat, mode, corner)
        summaries[(mode, corner)] = read_summary(os.path.join(folder, "summary.txt"))
        paths[(mode, corner)] = read_table(os.path.join(folder, "boundary_paths.tsv"),
                                           ("rank", "slack_ps", "launch_clock_ps", "capture_clock_ps"))
        groups[(mode, corner)] = read_table(os.path.join(folder, "boundary_groups.tsv"),
                                            ("slack_ps", "top_margin_ps", "lane_margin_ps", "budget_ps"))
        for check in CHECKS:
            if not any(row["check"] == check for row in paths[(mode, corner)]):
                raise RecordError(f"{folder}: no {check} path across the boundary")

    out = []
    rows = []
    for (mode, corner), found in summaries.items():
        rows.append([mode, corner, found["setup_wns_ps"], found["setup_tns_ps"], found["setup_worst_ps"],
                     found["hold_wns_ps"], found["hold_tns_ps"], found["hold_worst_ps"], found["unannotated"],
                     found["verdict"]])
    out.append(table("Whole design (ps)", ["Mode", "Corner", "Setup WNS", "Setup TNS", "Worst setup", "Hold WNS",
                                           "Hold TNS", "Worst hold", "Unannotated", "Verdict"],
                     rows, numeric=set(range(2, 9))))

    rows = []
    for (mode, corner), found in paths.items():
        for check in CHECKS:
            first = min((row for row in found if row["check"] == check), key=lambda row: row["rank"])
            rows.append([mode, corner, check, f"{first['slack_ps']:.1f}", literal(first["lanes"]),
                         literal(first["startpoint"]), literal(first["endpoint"]),
                         f"{first['launch_clock_ps']:.1f}", f"{first['capture_clock_ps']:.1f}"])
    out.append(table("Worst path across the boundary (ps)", ["Mode", "Corner", "Check", "Slack", "Lanes",
                                                             "Startpoint", "Endpoint", "Launch", "Capture"],
                     rows, numeric={3, 7, 8}))

    for check in CHECKS:
        rows = []
        names = []
        for row in groups[RUNS[0]]:
            if row["check"] == check and row["group"] not in names:
                names.append(row["group"])
        for name in names:
            cells = [literal(name)]
            for run in RUNS:
                own = [row for row in groups[run] if row["group"] == name and row["check"] == check]
                if len(own) != 4:
                    raise RecordError(f"{'/'.join(run)}: {len(own)} lanes of {name} {check}, not 4")
                cells += [f"{min(row['top_margin_ps'] for row in own):.1f}",
                          f"{min(row['lane_margin_ps'] for row in own):.1f}"]
            rows.append(cells)
        headers = ["Group"] + [f"{mode} {corner} {part}" for mode, corner in RUNS for part in ("top", "lane")]
        out.append(table(f"Least {check} room of each side against the budget split, over the four lanes (ps)",
                         headers, rows, numeric=set(range(1, len(headers)))))

    for (mode, corner), found in paths.items():
        for check in CHECKS:
            rows = [[f"{row['rank']:.0f}", f"{row['slack_ps']:.1f}", literal(row["lanes"]), literal(row["startpoint"]),
                     literal(row["endpoint"]),
                     f"{row['launch_clock_ps']:.1f}", f"{row['capture_clock_ps']:.1f}"]
                    for row in sorted(found, key=lambda row: row["rank"]) if row["check"] == check][:PATHS]
            out.append(table(f"Worst {check} paths across the boundary, {mode} {corner} (ps)",
                             ["Rank", "Slack", "Lanes", "Startpoint", "Endpoint", "Launch", "Capture"],
                             rows, numeric={0, 1, 5, 6}))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", default="build/checks/flat", help="folder of the flat timing runs, MODE/CORNER")
    parser.add_argument("--out", help="file to write, by default FLAT/record.rst")
    args = parser.parse_args()
    out = args.out or os.path.join(args.flat, "record.rst")
    try:
        text = record(args.flat)
    except (OSError, RecordError) as error:
        print(f"flat_record.py: FAIL, {error}")
        return 1
    with open(out, "w", encoding="utf-8") as stream:
        stream.write(f".. Written by scripts/flat_record.py from {args.flat}\n\n" + text)
    print(f"flat_record.py: tables of {len(RUNS)} runs written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
