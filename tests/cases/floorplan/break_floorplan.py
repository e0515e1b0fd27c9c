#!/usr/bin/env python3
# Broken floorplan for the floorplan check and comparison

import argparse
import os
import re
import sys


def break_macros(text):
    # Turn the outer ring column to face west
    text, turned = re.subn(r"(- u_ring\\/\S+ fakeram_256x64 \+ \w+ \( -?\d+ -?\d+ \) )FN", r"\1N", text)

    # Move the replica macro beside the column 10 um toward it
    replica = re.findall(r"- (u_replica\\/\S+) fakeram_256x64 \+ \w+ \( (-?\d+) (-?\d+) \)", text)
    moved = 0
    if replica:
        name, x, y = min(replica, key=lambda item: int(item[1]))
        placed = "- %s fakeram_256x64 + FIXED ( %s %s )" % (name, x, y)
        moved = text.count(placed)
        text = text.replace(placed, "- %s fakeram_256x64 + FIXED ( %d %s )" % (name, int(x) + 10000, y))

    # Put a sample pin on M4
    text, relayered = re.subn(r"(- smp_tvalid .*?LAYER )M6", r"\1M4", text, flags=re.S)

    print("Broken copy: %d ring macros turned, %d replica macro moved, %d pin moved to M4" % (turned, moved, relayered))
    return text, turned and moved and relayered


def move_pin(text):
    # Move the APB clock pin two M5 tracks east along the north edge, and leave the rest as it is
    pattern = r"(- apb_pclk \+ NET apb_pclk [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) N ;)"
    text, moved = re.subn(pattern, lambda match: "%s%d%s" % (match.group(1), int(match.group(2)) + 96, match.group(3)),
                          text, flags=re.S)
    print("Broken copy: %d pin moved by 96 DEF units" % moved)
    return text, moved == 1


def drop_spare_group(text):
    # Take out every cell of the spare group nearest the core's centre
    placed = re.findall(r"^\s*- (spare_(\d+)_\S+) \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not placed or not die:
        print("Broken copy: no spare group found")
        return text, False
    centre_x = (int(die.group(1)) + int(die.group(3))) / 2
    centre_y = (int(die.group(2)) + int(die.group(4))) / 2
    spots = {}
    for name, group, x, y in placed:
        spots.setdefault(group, []).append((int(x), int(y)))
    group = min(spots, key=lambda key: abs(sum(x for x, y in spots[key]) / len(spots[key]) - centre_x) +
                abs(sum(y for x, y in spots[key]) / len(spots[key]) - centre_y))
    text, dropped = re.subn(r"^\s*- spare_%s_\S+ \S+ \+ [^;]*;\n" % group, "", text, flags=re.M)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: "COMPONENTS %d ;" % (int(match.group(1)) - dropped), text,
                  count=1, flags=re.M)
    print("Broken copy: spare group %s taken out, %d cells" % (group, dropped))
    return text, dropped > 0


def main():
    parser = argparse.ArgumentParser(description="Write a broken copy of a placed DEF")
    parser.add_argument("source")
    parser.add_argument("folder")
    parser.add_argument("--move-pin", action="store_true", help="only move apb_pclk two tracks east")
    parser.add_argument("--drop-spare-group", action="store_true", help="only take out the central spare group")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    with open(args.source) as handle:
        text = handle.read()

    if args.move_pin:
        text, broken = move_pin(text)
    elif args.drop_spare_group:
        text, broken = drop_spare_group(text)
    else:
        text, broken = break_macros(text)
    if not broken:
        print("FAIL the placed design did not have what this test breaks")
        return 1
    with open(os.path.join(args.folder, "3_place.def"), "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
