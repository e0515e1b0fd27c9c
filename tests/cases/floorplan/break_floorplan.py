#!/usr/bin/env python3
# Broken floorplan for the floorplan check and comparison

import argparse
import os
import re
import sys

import numpy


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
    # Find the groups that some cell has as its only group within 20 um, the next one lying beyond 22 um
    placed = re.findall(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
    spots = {}
    cells = []
    for name, master, x, y in placed:
        spare = re.match(r"spare_(\d+)_", name)
        if spare:
            spots.setdefault(spare.group(1), []).append((int(x), int(y)))
        elif not re.match(r"^(TAPCELL|FILLER|DECAP|fake)", master):
            cells.append((int(x), int(y)))
    if not spots or not cells:
        print("Broken copy: no spare group found")
        return text, False
    names = sorted(spots)
    centres = numpy.array([numpy.mean(spots[key], axis=0) for key in names])
    points = numpy.array(cells)
    distances = numpy.abs(points[:, None, 0] - centres[None, :, 0]) + numpy.abs(points[:, None, 1] - centres[None, :, 1])
    order = numpy.sort(distances, axis=1)
    alone = (order[:, 0] <= 20000) & (order[:, 1] > 22000)
    needed = sorted({names[index] for index in numpy.argmin(distances[alone], axis=1)})
    if not needed:
        print("Broken copy: every cell has a second group within 22 um")
        return text, False

    # Take out every cell of the needed group nearest the core's centre
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    middle = ((int(die.group(1)) + int(die.group(3))) / 2, (int(die.group(2)) + int(die.group(4))) / 2)
    group = min(needed, key=lambda key: abs(centres[names.index(key)][0] - middle[0]) +
                abs(centres[names.index(key)][1] - middle[1]))
    text, dropped = re.subn(r"^\s*- spare_%s_\S+ \S+ \+ [^;]*;\n" % group, "", text, flags=re.M)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: "COMPONENTS %d ;" % (int(match.group(1)) - dropped), text,
                  count=1, flags=re.M)
    print("Broken copy: spare group %s taken out, %d cells, %d cells had no other group within 22 um" %
          (group, dropped, int(numpy.sum(numpy.argmin(distances[alone], axis=1) == names.index(group)))))
    return text, dropped > 0


def main():
    parser = argparse.ArgumentParser(description="Write a broken copy of a placed DEF")
    parser.add_argument("source")
    parser.add_argument("folder")
    parser.add_argument("--move-pin", action="store_true", help="only move apb_pclk two tracks east")
    parser.add_argument("--drop-spare-group", action="store_true", help="only take out one spare group that some cells need")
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
