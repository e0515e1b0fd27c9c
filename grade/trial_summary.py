#!/usr/bin/env python3
"""Sort the failing endpoints of a speed-grade trial by class and unit.

Reads the list that grade/trial.tcl writes and prints, for setup and for hold, the count and the worst slack of each
class, of each unit within a class, and the slack's spread. A list without its header or with a line that does not
parse fails.
"""
import argparse
import collections
import csv
import sys

HEADER = ["mode_corner", "check", "slack_ps", "class", "start_unit", "end_unit", "startpoint", "endpoint"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("csv", help="failing endpoints from grade/trial.tcl")
    args = parser.parse_args()

    with open(args.csv, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != HEADER:
        sys.exit(f"trial summary: {args.csv} has no header {HEADER}")
    ends = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER):
            sys.exit(f"trial summary: line {number} of {args.csv} has {len(row)} fields")
        entry = dict(zip(HEADER, row))
        try:
            entry["slack_ps"] = float(entry["slack_ps"])
        except ValueError:
            sys.exit(f"trial summary: line {number} of {args.csv} has no slack")
        ends.append(entry)

    for check in ("setup", "hold"):
        chosen = [e for e in ends if e["check"] == check]
        print(f"{check}: {len(chosen)} failing endpoints" +
              (f", worst {min(e['slack_ps'] for e in chosen):.1f} ps" if chosen else ""))
        if not chosen:
            continue
        by_class = collections.defaultdict(list)
        for entry in chosen:
            by_class[entry["class"]].append(entry)
        print(f"  {'class':22s} {'unit (end)':16s} {'count':>6s} {'worst ps':>9s} {'< -30':>6s} {'< -10':>6s}")
        for name, members in sorted(by_class.items(), key=lambda item: min(e["slack_ps"] for e in item[1])):
            slacks = [e["slack_ps"] for e in members]
            print(f"  {name:22s} {'all':16s} {len(members):6d} {min(slacks):9.1f} "
                  f"{sum(s < -30 for s in slacks):6d} {sum(s < -10 for s in slacks):6d}")
            by_unit = collections.defaultdict(list)
            for entry in members:
                by_unit[entry["end_unit"]].append(entry["slack_ps"])
            for unit, unit_slacks in sorted(by_unit.items(), key=lambda item: min(item[1])):
                print(f"  {'':22s} {unit:16s} {len(unit_slacks):6d} {min(unit_slacks):9.1f} "
                      f"{sum(s < -30 for s in unit_slacks):6d} {sum(s < -10 for s in unit_slacks):6d}")


if __name__ == "__main__":
    main()
