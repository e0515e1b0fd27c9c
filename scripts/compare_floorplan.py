#!/usr/bin/env python3
# Frozen floorplan comparison of two placed designs

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import statements  # noqa: E402

MACROS = ("fakeram_256x64", "fakeregfile_128x64")
SUPPLIES = ("VDD", "VSS")


class Frozen:
    """Outline, rows, macros, pin shapes and supply wiring of a DEF."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"^DIEAREA .*?;", text, re.M)
        if not units or not die:
            raise ValueError("%s has no units or die area" % path)
        self.units = units.group(1)
        self.die = " ".join(die.group(0).split())
        self.rows = sorted(" ".join(line.split()[2:]) for line in re.findall(r"^ROW .*?;", text, re.M))

        # Macros by instance, with origin and orientation
        self.macros = {}
        for words in statements(text, "COMPONENTS"):
            if words[2] in MACROS:
                place = [word for word in words[3:] if word not in ("+", "(", ")", "SOURCE", "NETLIST", "DIST",
                                                                       "TIMING", "USER")]
                self.macros[words[1]] = " ".join(place)

        # Pins by name: layer, shape, position and orientation, without the placement status
        self.pins = {}
        for words in statements(text, "PINS"):
            shape = []
            for index, word in enumerate(words):
                if word in ("LAYER", "PLACED", "FIXED", "COVER"):
                    shape += words[index + 1:index + 10] if word == "LAYER" else words[index + 1:index + 6]
            self.pins[words[1]] = " ".join(shape)

        # Supply wiring: every segment and via of each supply net, in order of appearance
        self.grid = {}
        for words in statements(text, "SPECIALNETS"):
            if words[1] in SUPPLIES:
                wiring = " ".join(words[2:])
                wiring = wiring[wiring.find("+ ROUTED"):] if "+ ROUTED" in wiring else ""
                self.grid[words[1]] = sorted(part.strip() for part in re.split(r"\+ ROUTED|NEW", wiring) if part.strip())


def compare(report, name, base, revision):
    if base == revision:
        print("PASS %-10s %s" % (name, "unchanged"))
        return
    report.append(name)
    print("FAIL %-10s %s" % (name, "differs"))


def compare_items(report, name, base, revision, limit=5):
    missing = sorted(set(base) - set(revision))
    added = sorted(set(revision) - set(base))
    changed = sorted(key for key in set(base) & set(revision) if base[key] != revision[key])
    if not base:
        report.append(name)
        print("FAIL %-10s the base has none" % name)
        return
    if not (missing or added or changed):
        print("PASS %-10s %d unchanged" % (name, len(base)))
        return
    report.append(name)
    print("FAIL %-10s %d missing, %d added, %d changed of %d" % (name, len(missing), len(added), len(changed), len(base)))
    for key in changed[:limit]:
        print("     %s: base %s, revision %s" % (key, base[key], revision[key]))
    for key in (missing + added)[:limit]:
        print("     %s: only in the %s" % (key, "base" if key in base else "revision"))


def main():
    parser = argparse.ArgumentParser(description="Compare a revision's placed floorplan with the frozen base")
    parser.add_argument("--base", required=True, help="the base's placed or final DEF")
    parser.add_argument("--revision", required=True, help="the revision's placed or final DEF")
    args = parser.parse_args()

    print("Reading %s and %s" % (args.base, args.revision))
    base = Frozen(args.base)
    revision = Frozen(args.revision)
    report = []

    # Compare outline and rows
    compare(report, "units", base.units, revision.units)
    compare(report, "die", base.die, revision.die)
    compare(report, "rows", base.rows, revision.rows)

    # Compare macros, pins and the grid
    compare_items(report, "macros", base.macros, revision.macros)
    compare_items(report, "pins", base.pins, revision.pins)
    grid_base = {"%s %d" % (net, index): segment for net, segments in base.grid.items()
                 for index, segment in enumerate(segments)}
    grid_revision = {"%s %d" % (net, index): segment for net, segments in revision.grid.items()
                     for index, segment in enumerate(segments)}
    compare_items(report, "grid", grid_base, grid_revision)

    if report:
        print("%d comparisons failed: %s" % (len(report), ", ".join(report)))
        return 1
    print("The revision's floorplan equals the frozen base")
    return 0


if __name__ == "__main__":
    sys.exit(main())
