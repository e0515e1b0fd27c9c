#!/usr/bin/env python3
# Core cut to its lower rows, for the utilization check

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    # Drop every row above 60% of the core's height, so the same cells fill a smaller core
    rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*?;\n", text, re.M)
    if not rows:
        print("FAIL %s has no rows" % source)
        return 1
    low = min(int(y) for y in rows)
    high = max(int(y) for y in rows)
    cut = low + 0.6 * (high - low)
    text, kept = re.subn(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*?;\n", lambda row: row.group(0) if int(row.group(1)) <= cut else "",
                         text, flags=re.M)
    with open(target, "w") as handle:
        handle.write(text)
    print("Cut core: rows above y = %d dropped" % cut)
    return 0


if __name__ == "__main__":
    sys.exit(main())
