#!/usr/bin/env python3
# Frozen floorplan comparison of a placed or routed design

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_table import read_table, records  # noqa: E402

# Groups of the table, in the order they are reported
GROUPS = (("units", "units"), ("die", "die"), ("rows", "rows"), ("pin", "pins"), ("macro", "macros"),
          ("grid", "grid"), ("supply", "supply pins"))


def by_kind(entries, kind):
    return {name or kind: fields for entry_kind, name, fields in entries if entry_kind == kind}


def compare_items(report, label, frozen, built, limit=5):
    missing = sorted(set(frozen) - set(built))
    added = sorted(set(built) - set(frozen))
    changed = sorted(key for key in set(frozen) & set(built) if frozen[key] != built[key])
    if not frozen:
        report.append(label)
        print("FAIL %-12s the table has none" % label)
        return
    if not (missing or added or changed):
        print("PASS %-12s %d unchanged" % (label, len(frozen)))
        return
    report.append(label)
    print("FAIL %-12s %d missing, %d added, %d changed of %d" % (label, len(missing), len(added), len(changed),
                                                                 len(frozen)))
    for key in changed[:limit]:
        print("     %s: table %s, built %s" % (key, frozen[key], built[key]))
    for key in (missing + added)[:limit]:
        print("     %s: only %s" % (key, "in the table" if key in frozen else "in the built design"))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or routed design to the frozen floorplan table")
    parser.add_argument("--table", required=True, help="the frozen floorplan table")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed or final DEF")
    args = parser.parse_args()

    print("Reading %s and %s" % (args.table, args.def_file))
    try:
        frozen = read_table(args.table)
        built = records(args.def_file)
    except (OSError, ValueError) as error:
        print("FAIL cannot compare: %s" % error)
        return 1

    # Compare each group, every item by name
    report = []
    for kind, label in GROUPS:
        compare_items(report, label, by_kind(frozen, kind), by_kind(built, kind))

    if report:
        print("FAIL %d of %d groups differ from the table: %s" % (len(report), len(GROUPS), ", ".join(report)))
        return 1
    print("The floorplan equals the frozen table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
