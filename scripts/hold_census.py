#!/usr/bin/env python3
# ============================================================================
# hold_census.py  Hold buffer census of a routed build
# ============================================================================

import argparse
import concurrent.futures
import csv
import math
import os
import re
import shlex
import statistics
import subprocess
import sys

MODES = ("func", "shift")
THRESHOLDS = (0.0, 3.0, 5.0)
WINDOW_PS = 60.0

LEVELS = {
    "lane_bank": {
        "stages": ["4_1_cts", "4_2_repair", "5_1_global_route", "5_2_route", "5_3_trim", "6_final"],
        "optional": ["5_3_trim"],
        "final": "6_final",
        "margins": {"4_2_repair": 8.0, "5_1_global_route": 8.0, "5_3_trim": 6.0},
        "open": "flow/common/open.tcl",
        "settings": "flow/lane_bank/settings.tcl",
        "global_route": True,
    },
    "vrf": {
        "stages": ["placed", "clocked", "groute", "routed", "eco", "trim", "final"],
        "optional": ["trim"],
        "final": "final",
        "margins": {"clocked": 10.0, "eco": 8.0, "trim": 10.0},
        "open": "flow/vrf/open.tcl",
        "settings": "flow/vrf/settings.tcl",
        "global_route": False,
    },
}

ESTIMATES = [
    ("placement", "estimate_placement.tsv"),
    ("global route", "estimate_global_route.tsv"),
    ("flow extraction", "estimate_extraction.tsv"),
    ("sign-off rerun", "endpoints_func.tsv"),
]

# Port name prefixes, longest first; other names group by their first word
PREFIXES = ("perm_wr_", "perm_out", "fill_in", "fill_out", "scan_in", "scan_out", "sched_",
            "wb_", "ld_", "st_", "opnd_", "cfg_", "apb_", "err_", "nfull", "inj_", "rst_n", "presetn")


class CensusError(Exception):
    pass


def fail(message):
    raise CensusError(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_signoff(path):
    """Per-endpoint slack in ps of one sign-off corner, {min: {}, max: {}}."""
    slacks = {"min": {}, "max": {}}
    worst = {}
    ended = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if ended:
                fail(f"{path}:{number}: line after the end line")
            if fields[0] == "end":
                ended = True
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in slacks:
                    fail(f"{path}:{number}: unparsed slack line")
                try:
                    value = float(fields[4]) * 1000.0
                except ValueError:
                    fail(f"{path}:{number}: unparsed slack {fields[4]!r}")
                table = slacks[fields[1]]
                table[fields[5]] = min(value, table.get(fields[5], math.inf))
            elif fields[0] == "worst":
                if len(fields) != 3:
                    fail(f"{path}:{number}: unparsed worst line")
                worst[fields[1]] = float(fields[2]) * 1000.0
    if not ended:
        fail(f"{path}: no end line, the report is cut short")
    for side in ("min", "max"):
        if not slacks[side]:
            fail(f"{path}: no {side} slack lines")
        if side not in worst:
            fail(f"{path}: no worst {side} line")
        if abs(min(slacks[side].values()) - worst[side]) > 0.01:
            fail(f"{path}: worst {side} line disagrees with the slack lines")
    return slacks


def read_rows(path, width=None):
    """Rows of a census table written by the layout tool, checked against its end line."""
    rows = []
    count = None
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if count is not None:
                fail(f"{path}:{number}: line after the end line")
            if fields[0] == "end":
                if len(fields) != 2 or not fields[1].isdigit():
                    fail(f"{path}:{number}: unparsed end line")
                count = int(fields[1])
            elif width and len(fields) not in width:
                fail(f"{path}:{number}: unparsed line")
            else:
                rows.append(fields)
    if count is None:
        fail(f"{path}: no end line, the file is cut short")
    if count != len(rows):
        fail(f"{path}: {len(rows)} rows where the end line gives {count}")
    return rows


def read_endpoints(path):
    slacks = {}
    for fields in read_rows(path, (3,)):
        try:
            slacks[fields[0]] = float(fields[1])
        except ValueError:
            fail(f"{path}: unparsed slack {fields[1]!r}")
    return slacks


def read_buffers(path):
    paths = {}
    for fields in read_rows(path, (2, 9)):
        name = fields[0]
        if fields[1] == "none":
            paths[name] = None
            continue
        if fields[1] != "path" or len(fields) != 9:
            fail(f"{path}: unparsed line of {name}")
        try:
            slack, delay = float(fields[2]), float(fields[3])
        except ValueError:
            fail(f"{path}: unparsed numbers of {name}")
        paths[name] = {"slack": slack, "delay": delay, "start": fields[4], "start_cell": fields[5],
                       "end": fields[6], "end_cell": fields[7], "clock": fields[8]}
    return paths


# ----------------------------------------------------------------------------
# Layout tool sessions
# ----------------------------------------------------------------------------
def run_session(tool, environment, log):
    command = shlex.split(tool) + ["flow/common/hold_census.tcl"]
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                stderr=subprocess.STDOUT)
    if result.returncode:
        with open(log) as handle:
            tail = handle.readlines()[-5:]
        fail(f"layout tool session failed, see {log}:\n" + "".join(tail))
    with open(log) as handle:
        text = handle.read()
    if re.search(r"^Error", text, re.M):
        fail(f"layout tool session reported an error, see {log}")
    return log


def present(config, folder, suffix):
    """Stages of a build; a stage that older flows lack counts where its file exists."""
    return [stage for stage in config["stages"]
            if stage not in config.get("optional", ()) or os.path.isfile(f"{folder}/{stage}{suffix}")]


def sessions(level, options, raw):
    config = LEVELS[level]
    database = getattr(options, level)
    signoff = getattr(options, f"signoff_{level}")
    common = {"THREADS": str(options.threads), "OUT_DIR": raw, "PLATFORM_DIR": options.platform}
    jobs = []
    for stage in present(config, database, ".odb"):
        jobs.append((options.pnr, {**common, "CENSUS_STEP": "stage", "STAGE": stage,
                      "IN_DB": need(f"{database}/{stage}.odb")}, f"{raw}/stage_{stage}.log"))
    final = need(f"{database}/{config['final']}.odb")
    libraries = getattr(options, f"{level}_libs")
    fast = getattr(options, f"{level}_fast_libs")
    for library in (libraries + " " + fast).split():
        need(library)

    # Sign-off times with its own copies of some libraries, in which the
    # clock gates' arcs carry no condition on the scan enable. With the
    # kit's copies the open timer stops the gated clocks in shift mode.
    signed_fast = []
    for library in fast.split():
        copy = f"{signoff}/liberty/{os.path.abspath(library).lstrip('/')}"
        signed_fast.append(copy if os.path.isfile(copy) else library)
    for mode, strip in [(mode, strip) for mode in MODES for strip in ("0", "1")]:
        jobs.append((options.timer, {**common, "CENSUS_STEP": "signoff", "MODE": mode, "STRIP": strip,
                                     "IN_DEF": need(f"{signoff}/layout/final.def"),
                                     "IN_SPEF": need(f"{signoff}/parasitics/FF.spef"),
                                     "LEF_FILES": getattr(options, f"{level}_lefs"),
                                     "SDC_FILE": need(f"constraints/{level}_{mode}.sdc"),
                                     "FAST_LIB_FILES": " ".join(signed_fast)},
                     f"{raw}/signoff_{mode}{'_stripped' if strip == '1' else ''}.log"))
    jobs.append((options.pnr, {**common, "CENSUS_STEP": "estimate", "IN_DB": final, "TOP": level,
                  "SDC_FILE": need(f"constraints/{level}_func.sdc"), "CLOCK_TREE_BUILT": "1",
                  "LEF_FILES": getattr(options, f"{level}_lefs"), "LIB_FILES": libraries,
                  "FAST_LIB_FILES": fast, "OPEN_SCRIPT": config["open"], "SETTINGS": config["settings"],
                  "GLOBAL_ROUTE": "1" if config["global_route"] else "0"}, f"{raw}/estimate.log"))
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        running = [pool.submit(run_session, tool, environment, log) for tool, environment, log in jobs]
        for future in running:
            print(f"{level}: {os.path.basename(future.result())} done", flush=True)


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
def prefix(name):
    bare = re.sub(r"\[.*", "", name.split("/")[-1])
    for known in PREFIXES:
        if bare.startswith(known):
            return known
    match = re.match(r"[A-Za-z0-9]+_?", bare)
    return match.group(0) if match else bare


def classify(path):
    if path is None:
        return "unconstrained"
    if path["end"].endswith("/SI"):
        return "scan shift (SI)"
    if path["start_cell"] == "port":
        return prefix(path["start"])
    if path["end_cell"] == "port":
        return prefix(path["end"])
    for side in ("start", "end"):
        if path[f"{side}_cell"] == "lane_bank":
            return "lane " + prefix(path[side])
    if path["end_cell"].startswith("fakeregfile"):
        return "macro inputs"
    if path["clock"] != "clk":
        return f"{path['clock']} domain"
    return "clk register to register"


# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------
def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def spread(values):
    if not values:
        return {"count": 0}
    return {"count": len(values), "mean": statistics.fmean(values),
            "std": statistics.pstdev(values) if len(values) > 1 else 0.0,
            "p1": percentile(values, 0.01), "p99": percentile(values, 0.99),
            "min": min(values), "max": max(values)}


def number(value, digits=1):
    if value is None or (isinstance(value, float) and math.isinf(value)):
        return "-"
    return f"{value:.{digits}f}"


def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


# ----------------------------------------------------------------------------
# Census of one level
# ----------------------------------------------------------------------------
def census(level, options):
    config = LEVELS[level]
    signoff = getattr(options, f"signoff_{level}")
    out = os.path.join(options.out, level)
    raw = os.path.join(out, "raw")
    os.makedirs(raw, exist_ok=True)

    # Sign-off's own slacks first, so that a bad report stops the run early
    reports = {}
    for mode in MODES:
        for corner in ("FF", "SS"):
            reports[mode, corner] = read_signoff(f"{signoff}/timing/{mode}/{corner}/sta.tsv")

    if not options.reuse:
        sessions(level, options, raw)

    # Stage of insertion
    inserted = {}
    area = {}
    master = {}
    stages = present(config, raw, ".tsv")
    for stage in stages:
        for fields in read_rows(f"{raw}/{stage}.tsv", (3,)):
            inserted.setdefault(fields[0], stage)
            master[fields[0]] = fields[1]
            area[fields[0]] = float(fields[2])
    final_names = [fields[0] for fields in read_rows(f"{raw}/{config['final']}.tsv", (3,))]

    paths = {mode: read_buffers(f"{raw}/buffers_{mode}.tsv") for mode in MODES}
    kept = {mode: {fields[0] for fields in read_rows(f"{raw}/kept_{mode}.tsv", (1,))} for mode in MODES}
    endpoints = {mode: read_endpoints(f"{raw}/endpoints_{mode}.tsv") for mode in MODES}
    removed = {mode: read_endpoints(f"{raw}/removed_{mode}.tsv") for mode in MODES}
    for mode in MODES:
        if set(paths[mode]) != set(final_names):
            fail(f"{level}: the {mode} session saw other hold buffers than the final database holds")

    # Per buffer
    buffers = {}
    for name in final_names:
        found = {mode: paths[mode][name] for mode in MODES}
        timed = [found[mode] for mode in MODES if found[mode]]
        worst = min(timed, key=lambda path: path["slack"]) if timed else None
        room = min((path["slack"] - path["delay"] for path in timed), default=math.inf)
        buffers[name] = {"stage": inserted[name], "master": master[name], "area": area[name],
                         "group": classify(worst), "paths": found, "room": room,
                         "kept": any(name in kept[mode] for mode in MODES)}

    rows = []
    for name, entry in buffers.items():
        row = [name, entry["master"], f"{entry['area']:.4f}", entry["stage"], entry["group"]]
        for mode in MODES:
            path = entry["paths"][mode]
            row += [number(path["slack"], 2), number(path["delay"], 2), path["start"], path["end"]] if path \
                else ["-", "-", "-", "-"]
        row += [number(entry["room"], 2), "yes" if entry["kept"] else "no"]
        rows.append(row)
    write_csv(f"{out}/buffers.csv",
              ["buffer", "cell", "area_um2", "stage", "group",
               "func_slack_ps", "func_delay_ps", "func_start", "func_end",
               "shift_slack_ps", "shift_delay_ps", "shift_start", "shift_end",
               "room_ps", "kept_by_removal"], rows)

    # Per group
    groups = {}
    for name, entry in buffers.items():
        groups.setdefault(entry["group"], []).append(name)
    group_rows = []
    for group, names in sorted(groups.items(), key=lambda item: -len(item[1])):
        row = {"group": group, "count": len(names), "area": sum(buffers[name]["area"] for name in names)}
        need_found = []
        for mode in MODES:
            timed = [buffers[name]["paths"][mode] for name in names if buffers[name]["paths"][mode]]
            ends = {path["end"] for path in timed}
            row[f"with_{mode}"] = min((path["slack"] for path in timed), default=None)
            without = {end: removed[mode][end] for end in ends if end in removed[mode]}
            row[f"without_{mode}"] = min(without.values(), default=None)
            row[f"failing_{mode}"] = sum(1 for value in without.values() if value < 0)
            setup = [reports[mode, "SS"]["max"][end] for end in ends if end in reports[mode, "SS"]["max"]]
            row[f"setup_{mode}"] = min(setup, default=None)
            need_found += [(value, end, mode) for end, value in without.items()]
        worst_need = min(need_found, default=None)
        row["needed_by"] = f"{worst_need[1]} ({worst_need[2]})" if worst_need and worst_need[0] < 0 else "none"
        with_values = [row[f"with_{mode}"] for mode in MODES if row[f"with_{mode}"] is not None]
        row["over"] = max(0.0, min(with_values)) if with_values else None
        for threshold in THRESHOLDS:
            free = [name for name in names if buffers[name]["room"] >= threshold]
            row[f"free_{threshold:g}"] = (len(free), sum(buffers[name]["area"] for name in free))
        group_rows.append(row)
    write_csv(f"{out}/groups.csv",
              ["group", "buffers", "area_um2", "hold_with_func_ps", "hold_with_shift_ps",
               "hold_without_func_ps", "hold_without_shift_ps", "failing_without_func",
               "failing_without_shift", "setup_ss_func_ps", "setup_ss_shift_ps", "worst_need",
               "over_repair_ps"] + [f"removable_{threshold:g}ps" for threshold in THRESHOLDS],
              [[row["group"], row["count"], f"{row['area']:.3f}", number(row["with_func"]),
                number(row["with_shift"]), number(row["without_func"]), number(row["without_shift"]),
                row["failing_func"], row["failing_shift"], number(row["setup_func"]),
                number(row["setup_shift"]), row["needed_by"], number(row["over"])]
               + [row[f"free_{threshold:g}"][0] for threshold in THRESHOLDS] for row in group_rows])

    # Correlation with sign-off at FF, func mode
    signed = reports["func", "FF"]["min"]
    window = {end: value for end, value in signed.items() if value <= WINDOW_PS}
    correlation = []
    for label, file in ESTIMATES:
        path = f"{raw}/{file}"
        if label == "global route" and not config["global_route"]:
            continue
        estimate = read_endpoints(path)
        subsets = [("all", window)]
        if level == "vrf":
            subsets.append(("lane bank pins", {end: value for end, value in window.items()
                                               if end.startswith("u_lane")}))
        for subset, chosen in subsets:
            missing = [end for end in chosen if end not in estimate]
            if len(missing) > 0.01 * max(1, len(chosen)):
                fail(f"{level}: {len(missing)} of {len(chosen)} sign-off endpoints missing from {path}")
            difference = [estimate[end] - value for end, value in chosen.items() if end in estimate]
            correlation.append({"estimate": label, "subset": subset, **spread(difference)})
    write_csv(f"{out}/correlation.csv",
              ["estimate", "endpoints", "count", "mean_ps", "std_ps", "p1_ps", "p99_ps", "min_ps", "max_ps"],
              [[row["estimate"], row["subset"], row["count"]]
               + [number(row.get(key), 2) for key in ("mean", "std", "p1", "p99", "min", "max")]
               for row in correlation])

    # Slack delivered by each repair at the endpoints that its buffers serve
    delivered = []
    for stage, margin in config["margins"].items():
        if stage not in stages:
            continue
        ends = set()
        for name, entry in buffers.items():
            if entry["stage"] == stage:
                ends |= {path["end"] for path in entry["paths"].values() if path}
        final = []
        for end in ends:
            values = [reports[mode, "FF"]["min"][end] for mode in MODES if end in reports[mode, "FF"]["min"]]
            if values:
                final.append(min(values))
        inserted_count = sum(1 for entry in buffers.values() if entry["stage"] == stage)
        row = {"stage": stage, "margin": margin, "buffers": inserted_count, **spread(final)}
        if final:
            row["median"] = statistics.median(final)
            row["p10"] = percentile(final, 0.10)
            row["p90"] = percentile(final, 0.90)
            row["below"] = sum(1 for value in final if value < margin)
        delivered.append(row)
    write_csv(f"{out}/delivered.csv",
              ["stage", "margin_ps", "buffers", "endpoints", "min_ps", "p10_ps", "median_ps", "p90_ps",
               "max_ps", "below_margin"],
              [[row["stage"], number(row["margin"], 0), row["buffers"], row["count"]]
               + [number(row.get(key)) for key in ("min", "p10", "median", "p90", "max")]
               + [row.get("below", 0)] for row in delivered])

    # Agreement of the rerun with sign-off's own report
    agreement = {}
    for mode in MODES:
        own = endpoints[mode]
        common = [end for end in reports[mode, "FF"]["min"] if end in own]
        if len(common) < 0.99 * len(reports[mode, "FF"]["min"]):
            fail(f"{level}: the {mode} rerun lacks {len(reports[mode, 'FF']['min']) - len(common)} sign-off endpoints")
        agreement[mode] = max(abs(own[end] - reports[mode, "FF"]["min"][end]) for end in common)

    totals = {"count": len(buffers), "area": sum(entry["area"] for entry in buffers.values()),
              "masters": {}, "stages": {}, "kept": sum(1 for entry in buffers.values() if entry["kept"])}
    for entry in buffers.values():
        totals["masters"][entry["master"]] = totals["masters"].get(entry["master"], 0) + 1
        totals["stages"][entry["stage"]] = totals["stages"].get(entry["stage"], 0) + 1
    free = {threshold: (sum(1 for entry in buffers.values() if entry["room"] >= threshold),
                        sum(entry["area"] for entry in buffers.values() if entry["room"] >= threshold))
            for threshold in THRESHOLDS}
    return {"level": level, "totals": totals, "groups": group_rows, "correlation": correlation,
            "delivered": delivered, "agreement": agreement, "free": free, "stages": stages}


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
def summary(result):
    totals = result["totals"]
    lines = [f"{result['level']}: {totals['count']} hold buffers, {totals['area']:.2f} um2 "
             f"({', '.join(f'{count} {name}' for name, count in sorted(totals['masters'].items()))})",
             "  inserted by stage: " + ", ".join(f"{stage} {totals['stages'].get(stage, 0)}"
                                                 for stage in result["stages"]),
             f"  rerun of sign-off at FF agrees within {number(result['agreement']['func'], 2)} ps (func), "
             f"{number(result['agreement']['shift'], 2)} ps (shift) per endpoint",
             f"  left in place by remove_buffers: {totals['kept']}",
             "  groups: " + ", ".join(row["group"] for row in result["groups"]),
             "",
             f"  {'group':<26}{'count':>6}{'area':>9}{'with f':>8}{'with s':>8}{'w/o f':>8}{'w/o s':>8}"
             f"{'setup f':>9}{'setup s':>9}{'over':>7}  worst need without buffers"]
    for row in result["groups"]:
        lines.append(f"  {row['group']:<26}{row['count']:>6}{row['area']:>9.2f}{number(row['with_func']):>8}"
                     f"{number(row['with_shift']):>8}{number(row['without_func']):>8}"
                     f"{number(row['without_shift']):>8}{number(row['setup_func']):>9}"
                     f"{number(row['setup_shift']):>9}{number(row['over']):>7}  {row['needed_by']}")
    lines.append("")
    lines.append("  removable on their own (room through the buffer less its own delay, both modes):")
    for threshold, (count, area) in result["free"].items():
        lines.append(f"    {threshold:>3.0f} ps left: {count} buffers, {area:.2f} um2")
    lines.append("")
    lines.append(f"  estimate minus sign-off, FF func hold, endpoints within {WINDOW_PS:.0f} ps (ps):")
    lines.append(f"    {'estimate':<18}{'endpoints':<16}{'count':>6}{'mean':>7}{'std':>7}{'p1':>7}{'p99':>7}"
                 f"{'min':>7}{'max':>7}")
    for row in result["correlation"]:
        lines.append(f"    {row['estimate']:<18}{row['subset']:<16}{row['count']:>6}"
                     + "".join(f"{number(row.get(key), 2):>7}" for key in ("mean", "std", "p1", "p99", "min", "max")))
    lines.append("")
    lines.append("  final sign-off FF hold at the endpoints each repair's buffers serve (ps):")
    for row in result["delivered"]:
        lines.append(f"    {row['stage']:<18}margin {row['margin']:.0f}, {row['buffers']} buffers, "
                     f"{row['count']} endpoints: min {number(row.get('min'))}, p10 {number(row.get('p10'))}, "
                     f"median {number(row.get('median'))}, p90 {number(row.get('p90'))}, max {number(row.get('max'))}, "
                     f"{row.get('below', 0)} below the margin")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Hold buffer census of a routed build")
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--lane_bank", required=True)
    parser.add_argument("--vrf", required=True)
    parser.add_argument("--signoff_lane_bank", required=True)
    parser.add_argument("--signoff_vrf", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", required=True)
    for level in LEVELS:
        parser.add_argument(f"--{level}_lefs", required=True)
        parser.add_argument(f"--{level}_libs", required=True)
        parser.add_argument(f"--{level}_fast_libs", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--levels", default="lane_bank vrf")
    parser.add_argument("--reuse", action="store_true", help="report from the tables of an earlier run")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    text_path = os.path.join(options.out, "summary.txt")
    written = []
    try:
        for level in options.levels.split():
            if level not in LEVELS:
                fail(f"unknown level {level}")
            written.append(summary(census(level, options)))
            with open(text_path, "w") as handle:
                handle.write("\n".join(written))
            print(written[-1], flush=True)
    except CensusError as error:
        print(f"hold_census.py: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
