#!/usr/bin/env python3
# Frozen floorplan table of a placed DEF

import argparse
import hashlib
import re
import sys

MACROS = ("fakeram_256x64", "fakeregfile_128x64")
SUPPLIES = ("VDD", "VSS")
NAMED = ("pin", "macro", "grid", "supply")
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


def section(text, name):
    """The statements of a DEF section, each with its whitespace collapsed."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        return None
    return [" ".join(item.split()) for item in match.group(1).split(";") if item.strip().startswith("-")]


def digest(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def read_pin(statement):
    """Layer, shape, place and orientation of a pin with a single shape."""
    shapes = re.findall(r"\+ LAYER (\S+) %s %s" % (POINT, POINT), statement)
    places = re.findall(r"\+ (?:PLACED|FIXED|COVER) %s (\S+)" % POINT, statement)
    if len(shapes) != 1 or len(places) != 1:
        raise ValueError("pin statement with %d shapes and %d places: %s" % (len(shapes), len(places), statement[:120]))
    return " ".join(shapes[0] + places[0])


def grid_parts(statement):
    """The wiring of a supply net as sorted parts, split into segments and vias."""
    routed = statement.find("+ ROUTED")
    if routed < 0:
        return [], 0, 0
    wiring = statement[routed:]
    parts = sorted(part.strip() for part in re.split(r"\+ ROUTED|\bNEW\b", wiring) if part.strip())
    segments = sum(1 for part in parts if re.search(r"\)\s*\(", part))
    return parts, segments, len(parts) - segments


def records(path):
    """Units, die, rows, signal pins, macros and the supply fingerprints of a DEF, as (kind, name, fields)."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+%s\s+%s\s*;" % (POINT, POINT), text, re.M)
    pins = section(text, "PINS")
    components = section(text, "COMPONENTS")
    special = section(text, "SPECIALNETS")
    if not units or not die or pins is None or components is None or special is None:
        raise ValueError("%s lacks units, die area, pins, components or special nets" % path)
    result = [("units", "", units.group(1)), ("die", "", " ".join(die.groups()))]

    # Rows by count and digest, since there are over a thousand
    rows = sorted(" ".join(line.split()[1:]).rstrip(" ;") for line in re.findall(r"^ROW .*?;", text, re.M))
    result.append(("rows", "", "count %d sha256 %s" % (len(rows), digest(rows))))

    # Signal pins in DEF order, with the supply pins' shapes kept apart
    supply_pins = {net: (0, []) for net in SUPPLIES}
    for statement in pins:
        name = statement.split()[1]
        if re.search(r"\+ USE (POWER|GROUND)\b", statement):
            if name not in supply_pins:
                raise ValueError("supply pin %s is not on VDD or VSS" % name)
            shapes = re.findall(r"\+ LAYER (\S+) %s %s" % (POINT, POINT), statement)
            places = re.findall(r"\+ (?:PLACED|FIXED|COVER) %s (\S+)" % POINT, statement)
            supply_pins[name] = (len(shapes), sorted(" ".join(shape) for shape in shapes) +
                                 [" ".join(place) for place in places])
            continue
        result.append(("pin", name, read_pin(statement)))

    # Macros with origin and orientation
    for statement in components:
        words = statement.split()
        if words[2] not in MACROS:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) %s (\S+)" % POINT, statement)
        if not place:
            raise ValueError("macro %s is not placed" % words[1])
        result.append(("macro", words[1], "%s %s" % (words[2], " ".join(place.groups()))))

    # Supply wiring and pin shapes by digest, with their counts
    wiring = {}
    for statement in special:
        words = statement.split()
        if words[1] in SUPPLIES:
            wiring[words[1]] = grid_parts(statement)
    for net in SUPPLIES:
        shapes, lines = supply_pins[net]
        if net not in wiring or not shapes:
            raise ValueError("%s has no %s wiring or pin" % (path, net))
        parts, segments, vias = wiring[net]
        result.append(("grid", net, "segments %d vias %d sha256 %s" % (segments, vias, digest(parts))))
        result.append(("supply", net, "shapes %d sha256 %s" % (shapes, digest(lines))))
    return result


def read_table(path):
    """The records of a table file, as written by this script."""
    table = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            named = words[0] in NAMED
            if len(words) < 2 + named or not (named or words[0] in ("units", "die", "rows")):
                raise ValueError("%s:%d: cannot parse %r" % (path, number, line.rstrip()))
            table.append((words[0], words[1], " ".join(words[2:])) if named else (words[0], "", " ".join(words[1:])))
    return table


def main():
    parser = argparse.ArgumentParser(description="Write the frozen floorplan table of a placed DEF")
    parser.add_argument("def_file", help="the placed DEF of the release")
    parser.add_argument("--release", required=True, help="release name, e.g. 1.0")
    parser.add_argument("--commit", required=True, help="commit the release was built from")
    parser.add_argument("--out", required=True, help="table file to write")
    args = parser.parse_args()

    print("pin_table: reading %s" % args.def_file)
    table = records(args.def_file)
    with open(args.def_file, "rb") as handle:
        source_digest = hashlib.sha256(handle.read()).hexdigest()
    counts = {kind: sum(1 for record in table if record[0] == kind) for kind in ("pin", "macro", "grid")}

    # Write the header and one record a line
    header = [
        "# Generated by scripts/pin_table.py from release %s's placed base, the 3_place.def that make flow-place" % (
            args.release),
        "# gives on commit %s (sha256 %s). Do not edit." % (args.commit, source_digest),
        "# To regenerate, run make flow-place in a checkout of that commit, then from this checkout:",
        "#   python3 scripts/pin_table.py PLACED_DEF --release %s --commit %s --out %s" % (
            args.release, args.commit, args.out),
        "# where PLACED_DEF is build/flow/results/asap7/handari_corr/base/3_place.def of that checkout.",
        "# Lengths are in DEF units. pin: name, layer, shape corners, place, orientation. macro: instance, master,",
        "# origin, orientation. grid: supply wiring of the net. supply: the net's pin shapes. rows: every ROW line.",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(header) + "\n")
        for kind, name, fields in table:
            handle.write(" ".join(word for word in (kind, name, fields) if word) + "\n")
    print("pin_table: wrote %s with %d pins, %d macros and %d supply nets" % (
        args.out, counts["pin"], counts["macro"], counts["grid"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
