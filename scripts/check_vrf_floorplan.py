#!/usr/bin/env python3
# ============================================================================
# check_vrf_floorplan.py  Top floorplan against its targets
# ============================================================================
import argparse
import re
import sys

ORIENTATION = {"u_lane0": "N", "u_lane1": "FN", "u_lane2": "FS", "u_lane3": "S"}
CHANNEL_LIMIT_UM = 12.0
WEST_PORTS = ("sched_", "apb_", "clk", "pclk", "rst_n", "presetn", "scan_en", "scan_mode")


def lane_of(name, bit):
    if name.startswith("opnd_valid"):
        return bit % 4
    if name.startswith(("opnd_data", "st_data", "wb_fma0_data", "wb_fma1_data", "ld_data")):
        return (bit % 512) // 128
    if name.endswith("_reg"):
        return bit // 8
    if name.endswith("_valid"):
        return bit
    if name.startswith("scan_"):
        return bit // 8 if bit < 32 else None
    return None


def expected_side(name, bit):
    if name == "fill_in":
        return "south"
    if name == "fill_out":
        return "north"
    if name.startswith(("opnd_", "st_", "wb_", "ld_", "scan_in", "scan_out")):
        lane = lane_of(name, bit)
        if lane is None:
            return "west"
        return "north" if lane < 2 else "south"
    if name.startswith(WEST_PORTS):
        return "west"
    return None


def main():
    parser = argparse.ArgumentParser(description="Checks the placed top against its floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--settings", required=True, help="the flow's layer settings")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    die_x, die_y = int(die.group(3)) / units, int(die.group(4)) / units
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(args.lane_lef).read())
    lane_w, lane_h = float(size.group(1)), float(size.group(2))
    faults = []

    # Lane bank placement and orientation
    lanes = {}
    for name, x, y, orient in re.findall(r"- (u_lane\d) lane_bank \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        lanes[name] = (int(x) / units, int(y) / units, orient)
    for name, orient in ORIENTATION.items():
        if name not in lanes:
            faults.append(f"{name} is not placed")
        elif lanes[name][2] != orient:
            faults.append(f"{name} is {lanes[name][2]}, not {orient}")
    if len(lanes) == 4:
        north_y = min(lanes["u_lane0"][1], lanes["u_lane1"][1])
        south_top = max(lanes["u_lane2"][1], lanes["u_lane3"][1]) + lane_h
        channel = north_y - south_top
        spine = lanes["u_lane1"][0] - (lanes["u_lane0"][0] + lane_w)
        print(f"channel {channel:.3f} um, spine {spine:.3f} um, die {die_x:.3f} x {die_y:.3f} um")
        if channel > CHANNEL_LIMIT_UM or channel <= 0:
            faults.append(f"channel {channel:.3f} um against at most {CHANNEL_LIMIT_UM} um")
        if abs(die_x / die_y - 2.0) > 0.2:
            faults.append(f"aspect {die_x / die_y:.2f}, not near 2:1")

    # Pin sides
    pin_text = text[text.index("\nPINS"):text.index("END PINS")]
    signal = [entry for entry in pin_text.split("\n    - ") if "USE SIGNAL" in entry or "USE CLOCK" in entry]
    pins = []
    for entry in signal:
        found = re.match(r"(\w+)(?:\[(\d+)\])? \+ NET .*?\+ LAYER (\w+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if not found:
            faults.append(f"unparsed pin: {entry.split()[0]}")
            continue
        pins.append(found.groups())
    if not pins:
        faults.append("no pins read")
    wrong = 0
    for name, bit, layer, x, y in pins:
        x, y = int(x) / units, int(y) / units
        side = "west" if x <= 0.5 else "east" if x >= die_x - 0.5 else "south" if y <= 0.5 else "north" if y >= die_y - 0.5 else "inside"
        want = expected_side(name, int(bit) if bit else 0)
        if want is None:
            faults.append(f"{name} has no planned side")
        elif side != want:
            wrong += 1
            if wrong <= 5:
                faults.append(f"{name}[{bit}] on the {side} side, planned {want}")
        if layer in ("M8", "M9"):
            faults.append(f"{name}[{bit}] on {layer}, which carries only power")
    print(f"{len(pins)} pins read, {wrong} on the wrong side")

    # Routing layers
    settings = open(args.settings).read()
    layers = re.search(r"set_routing_layers -signal M(\d)-M(\d)", settings)
    if not layers:
        faults.append("no signal routing layers in the settings")
    elif int(layers.group(2)) > 7:
        faults.append(f"signal routing up to M{layers.group(2)}, limit M7")

    for fault in faults:
        print("FAIL", fault)
    print("floorplan: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
