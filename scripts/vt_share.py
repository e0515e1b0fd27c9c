#!/usr/bin/env python3
# SLVT share of the standard cells, with the LVT, RVT and SLVT shares of cells and, given the LEF folder, of area

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def fail(message):
    print(f"vt_share: {message}")
    print("vt_share: FAIL")
    sys.exit(1)


# Read the masters of the COMPONENTS section
def def_masters(path):
    masters = []
    unplaced = 0
    inside = False
    entry = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("COMPONENTS"):
                inside = True
                continue
            if text.startswith("END COMPONENTS"):
                if entry:
                    fail(f"unterminated component entry: {entry[:80]}")
                return masters, unplaced, True
            if not inside or not text:
                continue
            entry = f"{entry} {text}" if entry else text
            if not entry.endswith(";"):
                continue
            fields = entry.split()
            if fields[0] != "-" or len(fields) < 3:
                fail(f"cannot read component entry: {entry[:80]}")
            masters.append(fields[2])
            if not re.search(r"\+\s*(PLACED|FIXED|COVER)\b", entry):
                unplaced += 1
            entry = ""
    return masters, unplaced, inside


# Read the masters of the instances in a flat Verilog netlist
def netlist_masters(path):
    masters = []
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    with open(path) as stream:
        for line in stream:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                masters.append(match.group(1))
    return masters


# Read each master's area from the LEF files of a folder
def lef_areas(folder):
    import glob
    areas = {}
    files = sorted(glob.glob(f"{folder}/*.lef"))
    if not files:
        fail(f"no LEF files in {folder}")
    for path in files:
        master = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    master = fields[1]
                elif master and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    areas[master] = float(fields[1]) * float(fields[3].rstrip(";"))
                    master = None
    return areas


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a DEF or netlist")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    source.add_argument("--netlist", help="flat Verilog netlist")
    parser.add_argument("--limit-pct", type=float, default=35.0, help="largest SLVT share allowed")
    parser.add_argument("--lef-dir", help="folder of the cells' LEF files, for the shares of cell area")
    args = parser.parse_args()

    # Collect the masters
    path = args.def_file or args.netlist
    print(f"vt_share: reading {path}")
    try:
        if args.def_file:
            masters, unplaced, found = def_masters(path)
            if not found:
                fail("the DEF has no COMPONENTS section")
        else:
            masters, unplaced = netlist_masters(path), 0
    except OSError as error:
        fail(str(error))

    # Count functional standard cells by Vt; taps, fillers, decaps and macros are left out
    counts = Counter()
    area = Counter()
    areas = lef_areas(args.lef_dir) if args.lef_dir else None
    physical = 0
    others = Counter()
    for master in masters:
        match = CELL.match(master)
        if not match:
            others[master] += 1
        elif PHYSICAL.match(match.group(1)):
            physical += 1
        else:
            counts[VT_NAMES[match.group(2)]] += 1
            if areas is not None:
                if master not in areas:
                    fail(f"{master} has no size in the LEF files of {args.lef_dir}")
                area[VT_NAMES[match.group(2)]] += areas[master]
    total = sum(counts.values())
    print(f"vt_share: {len(masters)} instances, {physical} tap, filler and decap cells and "
          f"{sum(others.values())} macros or other cells left out")
    for master, count in sorted(others.items()):
        print(f"vt_share:   left out {count} x {master}")
    if unplaced:
        print(f"vt_share: {unplaced} components are not placed, and are counted")
    if total == 0:
        fail("no standard cells found")

    # Compare the SLVT share with the limit
    total_area = sum(area.values())
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        line = f"vt_share: {name:4} {counts[name]:7d} cells, {100.0 * counts[name] / total:5.1f}%"
        if areas is not None and total_area > 0:
            line += f", {area[name]:8.1f} um2, {100.0 * area[name] / total_area:5.1f}% of cell area"
        print(line)
    share = 100.0 * counts["SLVT"] / total
    print(f"vt_share: SLVT share {share:.2f}% of {total} standard cells, limit {args.limit_pct:.2f}%")
    if share > args.limit_pct:
        fail(f"SLVT share over the limit by {share - args.limit_pct:.2f} points")
    print("vt_share: PASS")


if __name__ == "__main__":
    main()
