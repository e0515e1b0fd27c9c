#!/usr/bin/env python3
# Broken floorplan for the floorplan check

import os
import re
import sys


def main():
    source, folder = sys.argv[1], sys.argv[2]
    os.makedirs(folder, exist_ok=True)
    with open(source) as handle:
        text = handle.read()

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
    if not (turned and moved and relayered):
        print("FAIL the placed design did not have what this test breaks")
        return 1
    with open(os.path.join(folder, "3_place.def"), "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
