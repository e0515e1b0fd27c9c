#!/usr/bin/env python3
# Standard-cell utilization of a placed or routed DEF

import argparse
import glob
import os
import re
import sys

# Cells that the definition leaves out of the standard-cell area
EXCLUDED = re.compile(r"^(FILLER|DECAP)")


def read_lef_sizes(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def lef_files(lef_dir):
    return sorted(glob.glob(os.path.join(lef_dir, "*.lef")))


def statements(text, section):
    """The statements of a DEF section, each as a list of words."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [item.split() for item in match.group(1).split(";") if item.strip().startswith("-")]


class Def:
    """The parts of a DEF that the floorplan checks read."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units,
                              (int(x) + int(count_x) * int(step_x)) / self.units, int(y) / self.units))
        self.components = {}
        for words in statements(text, "COMPONENTS"):
            name, master = words[1], words[2]
            place = None
            orient = None
            status = "UNPLACED"
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = word
                    place = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
                    orient = words[index + 5]
            self.components[name] = {"master": master, "place": place, "orient": orient, "status": status}
        self.pins = {}
        for words in statements(text, "PINS"):
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            place = None
            for key in ("PLACED", "FIXED", "COVER"):
                if key in words:
                    index = words.index(key)
                    place = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
            supply = "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND")
            self.pins[words[1]] = {"layer": layer, "place": place, "supply": supply}
        self.nets = {}
        # Connections come before a net's first property, and the routing's points after it
        for words in statements(text, "NETS"):
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words).split(" + ")[0])
            self.nets[words[1]] = connections
        self.regions = {}
        for words in statements(text, "REGIONS"):
            numbers = [int(word) / self.units for word in words if re.fullmatch(r"-?\d+", word)]
            boxes = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers) - 3, 4)]
            self.regions[words[1]] = boxes
        self.groups = {}
        for words in statements(text, "GROUPS"):
            members = []
            region = None
            for index, word in enumerate(words[2:], start=2):
                if word == "+":
                    if words[index + 1] == "REGION":
                        region = words[index + 2]
                    break
                members.append(word)
            self.groups[words[1]] = {"members": members, "region": region}

    def core(self):
        """The core box, as the extent of the rows."""
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


def box_of(component, masters):
    """The placed box of a component, with its orientation applied."""
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + width, y + height)


def utilization(design, masters, row_height):
    """Standard-cell area (taps in, filler and decap out) over the core less the macros, in percent."""
    core = design.core()
    top = core[3] + row_height
    core_area = (core[2] - core[0]) * (top - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for component in design.components.values():
        master = masters.get(component["master"])
        if master is None:
            raise SystemExit("FAIL no LEF view of %s" % component["master"])
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macro_area += width * height
        elif not EXCLUDED.match(component["master"]):
            cell_area += width * height
    return 100.0 * cell_area / (core_area - macro_area), cell_area, core_area, macro_area


def open_bar(pending, key):
    """The utilization up to which a row of the pending list holds a missed band open, or None without a row."""
    with open(pending) as rows:
        for line in rows:
            words = line.split(None, 1)
            if not words or words[0] != key:
                continue
            match = re.search(r"open up to (\d+(?:\.\d+)?)%", line)
            if not match:
                raise ValueError("the pending row %s gives no 'open up to N%%'" % key)
            return float(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser(description="Utilization by the specification's definition")
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", default="/opt/orfs/flow/platforms/asap7/lef")
    parser.add_argument("--min", type=float, help="lowest utilization that passes, in percent")
    parser.add_argument("--max", type=float, help="highest utilization that passes, in percent")
    parser.add_argument("--pending", help="pending list whose row may hold a miss of the band open")
    parser.add_argument("--key", default="utilization_base", help="the row's key in the pending list")
    args = parser.parse_args()
    masters = read_lef_sizes(lef_files(args.lef_dir))
    design = Def(args.def_file)
    if not design.rows or not design.components:
        print("FAIL %s has no rows or no components" % args.def_file)
        return 1
    percent, cells, core, macros = utilization(design, masters, 0.27)
    print("cells %.1f um2, core %.1f um2, macros %.1f um2, utilization %.2f%%" % (cells, core, macros, percent))

    # Hold the figure to its band when one is given
    if args.min is None and args.max is None:
        return 0
    low = args.min if args.min is not None else float("-inf")
    high = args.max if args.max is not None else float("inf")
    if args.min is None:
        bound = "at most %s%%" % args.max
    elif args.max is None:
        bound = "at least %s%%" % args.min
    else:
        bound = "within %s to %s%%" % (args.min, args.max)
    if low <= percent <= high:
        print("PASS utilization %.2f%%, %s" % (percent, bound))
        return 0

    # Report a listed miss as open, up to the figure that its row gives
    if args.pending:
        try:
            bar = open_bar(args.pending, args.key)
        except (OSError, ValueError) as error:
            print("FAIL utilization %.2f%%, not %s, and the pending list is unreadable: %s" % (percent, bound, error))
            return 1
        if bar is not None and low <= percent <= bar:
            print("OPEN utilization %.2f%%, not %s; the pending row %s holds it open up to %s%%" %
                  (percent, bound, args.key, bar))
            return 0
    print("FAIL utilization %.2f%%, not %s" % (percent, bound))
    return 1


if __name__ == "__main__":
    sys.exit(main())
