#!/usr/bin/env python3
# ============================================================================
# damage_netlist.py  Netlist copy with one scan flop out of shift
# ============================================================================
"""Copies a netlist and ties the scan enable of one scan flop low, so its
chain still traces in the netlist but captures functional data in shift."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--flop", default=r"g_operand\[2\].u_operand.u_data.q\[30\]",
                        help="pattern naming the scan flop")
    args = parser.parse_args()

    text = open(args.input, encoding="utf-8").read()
    instance = re.search(rf"SDFH\w+ \\?\S*{args.flop}\S* +\((.*?)\);", text, re.S)
    if not instance:
        raise SystemExit(f"damage_netlist.py: no scan flop matches {args.flop}")
    body = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", instance.group(1))
    text = text[:instance.start(1)] + body + text[instance.end(1):]
    with open(args.output, "w", encoding="utf-8") as stream:
        stream.write(text)
    print(f"{args.output}: scan enable of {instance.group(0).split()[1]} tied low")


if __name__ == "__main__":
    main()
