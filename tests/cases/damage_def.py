#!/usr/bin/env python3
# ============================================================================
# damage_def.py  Damaged DEF copies for the target checks
# ============================================================================
"""Copies a DEF and moves one component, turns a share of the LVT cells
into SLVT, moves the clock pin of one flop onto another clock's net, or
removes one spare group with its tie nets."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--move", nargs=3, metavar=("COMPONENT", "DX", "DY"), help="offset in DEF units")
    parser.add_argument("--slvt", type=float, help="share of the LVT cells turned into SLVT")
    parser.add_argument("--reclock", nargs=2, metavar=("FLOP", "NET"), help="flop whose CLK goes onto NET")
    parser.add_argument("--drop-spare-group", type=int, metavar="NUMBER", help="spare group to remove")
    args = parser.parse_args()

    text = open(args.input, encoding="utf-8").read()

    if args.move:
        name, dx, dy = args.move[0], int(args.move[1]), int(args.move[2])
        pattern = rf"(- {re.escape(name)} \S+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)"
        text, count = re.subn(pattern, lambda m: f"{m.group(1)}{int(m.group(2)) + dx} {int(m.group(3)) + dy}", text)
        if count != 1:
            raise SystemExit(f"damage_def.py: {name} is placed {count} times")

    if args.slvt:
        start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
        lines = text[start:end].split("\n")
        # Logic cells only: the DEF may list filler, decap and tap cells
        # first, and the target check leaves them out of the share.
        masters = [re.match(r"\s*- \S+ (\S+)", line) for line in lines]
        logic = [i for i, line in enumerate(lines)
                 if masters[i] and masters[i].group(1).endswith("_ASAP7_75t_L")
                 and not masters[i].group(1).startswith(("TAPCELL", "FILLER", "DECAP"))]
        # The share is drawn evenly over the list, so that flops and clock
        # buffers are among the cells swapped.
        chosen = [index for number, index in enumerate(logic)
                  if int((number + 1) * args.slvt) > int(number * args.slvt)]
        for i in chosen:
            lines[i] = lines[i].replace("_ASAP7_75t_L ", "_ASAP7_75t_SL ", 1)
        text = text[:start] + "\n".join(lines) + text[end:]

    if args.reclock:
        flop, net = args.reclock
        member = f"( {flop} CLK )"
        if member not in text:
            raise SystemExit(f"damage_def.py: no net holds {member}")
        text = text.replace(" " + member, "", 1)
        nets = text.index("\nNETS ")
        found = re.search(rf"\n    - {re.escape(net)} ", text[nets:])
        if not found:
            raise SystemExit(f"damage_def.py: no net {net}")
        at = nets + found.end()
        text = text[:at] + member + " " + text[at:]

    if args.drop_spare_group is not None:
        # Its cells leave the clock nets and the region groups too, so the
        # copy stays a consistent DEF.
        cell = rf"spare_{args.drop_spare_group}_(?!tie_)[a-z0-9]+_\d+"
        text, cells = re.subn(rf"^    - {cell} [^;]*;\n", "", text, flags=re.M)
        text, ties = re.subn(rf"^    - spare_{args.drop_spare_group}_tie_\d+ [^;]*;\n", "", text, flags=re.M)
        if not cells or not ties:
            raise SystemExit(f"damage_def.py: spare group {args.drop_spare_group} has {cells} cells, {ties} ties")
        text = re.sub(rf"\s*\( {cell} \S+ \)", "", text)
        start, end = text.find("\nGROUPS "), text.find("\nEND GROUPS")
        if start >= 0:
            text = text[:start] + re.sub(rf"\s+{cell}(?=\s)", "", text[start:end]) + text[end:]
        for name, count in (("COMPONENTS", cells), ("NETS", ties)):
            text = re.sub(rf"^{name} (\d+) ;", lambda m: f"{name} {int(m.group(1)) - count} ;", text, count=1,
                          flags=re.M)

    with open(args.output, "w", encoding="utf-8") as stream:
        stream.write(text)
    print(f"{args.output}: written")


if __name__ == "__main__":
    main()
