#!/usr/bin/env python3
# DRC windows of sign-off runs

import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import Def, box_of, lef_files, read_lef_sizes  # noqa: E402

DIE = (177.606, 148.5)
COLUMNS = 18
ROWS = 15

# Longest side of a shape that is counted, in um
# Stripes, rails and macro pins run far past a window, so only shapes this small tell where a cut lies.
SMALL = 1.0

# Side of the bins that measure how much of a square a cut's small shapes cover, in um
BIN = 0.5


class Misplaced(Exception):
    pass


def drc_folder(folder):
    if os.path.isdir(os.path.join(folder, "drc")):
        return os.path.join(folder, "drc")
    return folder


def cut_number(path):
    return int(re.search(r"window(\d+)\.gds$", path).group(1))


def place_cut(path, grid):
    """The grid square of which a cut's small shapes cover the most, and the share they cover."""
    width, height = DIE[0] / grid[0], DIE[1] / grid[1]
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Misplaced("cannot read: %s" % str(error).splitlines()[0])
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Misplaced("%d top cells" % len(tops))

    # Count small shapes and the bins they fall in, square by square
    counts = {}
    bins = {}
    limit = round(SMALL / layout.dbu)
    for layer in layout.layer_indexes():
        region = db.Region(tops[0].begin_shapes_rec(layer))
        region.merged_semantics = False
        for polygon in region.with_bbox_max(0, limit + 1).each():
            center = polygon.bbox().center()
            x = center.x * layout.dbu
            y = center.y * layout.dbu
            if 0 <= x < DIE[0] and 0 <= y < DIE[1]:
                square = (int(x // width), int(y // height))
            else:
                square = "outside"
            counts[square] = counts.get(square, 0) + 1
            bins.setdefault(square, set()).add((int(x // BIN), int(y // BIN)))
    if not counts:
        raise Misplaced("no shape of at most %g um" % SMALL)

    # Take the square that the shapes cover most
    # A cut also holds a strip of about 2 um around its window. Over a macro its own square has few small shapes,
    # so the strip beside a row of cells can hold more of them, and only the covered area tells the two apart.
    cover = {square: len(found) * BIN * BIN / (width * height) for square, found in bins.items()}
    ranked = sorted(cover.items(), key=lambda item: -item[1])
    best, share = ranked[0]
    if best == "outside":
        raise Misplaced("its small shapes lie mostly outside the die")
    if len(ranked) > 1 and ranked[1][1] > share / 2:
        raise Misplaced("its small shapes cover %.0f%% of %s and %.0f%% of %s"
                        % (100 * share, label(best), 100 * ranked[1][1], label(ranked[1][0])))
    most = max(counts, key=counts.get)
    if most != best:
        print("  %s: most small shapes in %s, but %.0f%% of %s covered" % (os.path.basename(path), label(most),
                                                                         100 * min(share, 1.0), label(best)))
    return best, min(share, 1.0)


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return json.load(handle)


def gds_input(report):
    digests = [(name, digest) for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")]
    return digests[0] if len(digests) == 1 else (None, None)


def check_report(folder, cuts, grid, digest):
    """Tie a run to its GDS and to its own count of windows, and print its DRC result."""
    report = read_report(folder)
    if report is None and digest:
        raise Misplaced("%s has no report.json, so its GDS is unknown" % folder)
    if report is None:
        print("  no report.json beside the cuts, so the GDS and the count were not checked")
        return
    name, found = gds_input(report)
    if digest and found != digest:
        raise Misplaced("%s read %s with sha256 %s, not %s" % (folder, name, found, digest))
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise Misplaced("%s has no drc check in its report" % folder)
    for note in drc.get("notes", []):
        match = re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if match and (int(match.group(1)), int(match.group(2))) != (cuts, grid[0] * grid[1]):
            raise Misplaced("%s: report says %s, but %d cuts were found" % (folder, note, cuts))
    failed = [item["name"] for item in drc.get("items", []) if item.get("status") != "pass"]
    stock = [note for note in drc.get("notes", []) if "markers lie in" in note]
    print("  gds %s sha256 %s" % (name, found))
    print("  drc %s in %.0f s, judged markers %s%s" % (drc.get("status"), drc.get("seconds", 0),
                                                      report.get("figures", {}).get("drc_violations"),
                                                      ", failed: " + " ".join(failed) if failed else ""))
    if stock:
        print("  stock: %s" % stock[0])


def read_draw(folder, grid, digest):
    """Windows of one run's cuts, keyed by square."""
    cuts = sorted(glob.glob(os.path.join(drc_folder(folder), "window*.gds")), key=cut_number)
    if not cuts:
        raise Misplaced("no window*.gds in %s" % drc_folder(folder))
    print("Reading %d cuts in %s" % (len(cuts), drc_folder(folder)), flush=True)
    check_report(folder, len(cuts), grid, digest)

    # Place each cut, one window to a square
    windows = {}
    for path in cuts:
        try:
            square, share = place_cut(path, grid)
        except Misplaced as error:
            raise Misplaced("%s: %s" % (path, error))
        if square in windows:
            raise Misplaced("%s and cut %d both lie in window %s" % (path, windows[square][0], label(square)))
        windows[square] = (cut_number(path), share)
        if share < 0.5:
            print("  %s: small shapes cover only %.0f%% of %s" % (os.path.basename(path), 100 * share, label(square)))
    return windows


def cover(design, masters, grid):
    """Share of each square covered by macros and by standard cells other than filler and taps."""
    width, height = DIE[0] / grid[0], DIE[1] / grid[1]
    macro = {}
    cells = {}
    for component in design.components.values():
        master = masters.get(component["master"])
        if master is None or component["place"] is None:
            continue
        if master["class"] == "BLOCK":
            target = macro
        elif re.match(r"^(FILLER|DECAP|TAPCELL)", component["master"]):
            continue
        else:
            target = cells
        left, bottom, right, top = box_of(component, masters)
        for column in range(max(0, int(left // width)), min(grid[0], int(right // width) + 1)):
            for row in range(max(0, int(bottom // height)), min(grid[1], int(top // height) + 1)):
                overlap_x = min(right, (column + 1) * width) - max(left, column * width)
                overlap_y = min(top, (row + 1) * height) - max(bottom, row * height)
                if overlap_x > 0 and overlap_y > 0:
                    target[(column, row)] = target.get((column, row), 0.0) + overlap_x * overlap_y
    area = width * height
    return ({key: value / area for key, value in macro.items()},
            {key: value / area for key, value in cells.items()})


def pins_by_square(design, grid):
    width, height = DIE[0] / grid[0], DIE[1] / grid[1]
    pins = {}
    for pin in design.pins.values():
        if pin["place"] and not pin["supply"]:
            x, y = pin["place"]
            square = (min(grid[0] - 1, int(x // width)), min(grid[1] - 1, int(y // height)))
            pins[square] = pins.get(square, 0) + 1
    return pins


def net_squares(def_file, nets, grid):
    """Squares that the routed wire of each named net passes through, from the DEF's NETS section."""
    width, height = DIE[0] / grid[0], DIE[1] / grid[1]
    with open(def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Misplaced("%s has no NETS section" % def_file)
    found = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in nets:
            continue
        squares = set()
        # Each ROUTED or NEW piece is a point list; '*' repeats the last coordinate, RECT boxes are left out
        body = re.sub(r"RECT\s*\([^)]*\)", "", statement)
        for piece in re.split(r"\b(?:ROUTED|NEW)\b", body)[1:]:
            last = None
            for x_word, y_word in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece):
                x = last[0] if x_word == "*" else int(x_word) / units
                y = last[1] if y_word == "*" else int(y_word) / units
                start = last if last is not None else (x, y)
                steps = int(max(abs(x - start[0]), abs(y - start[1])) / 0.1) + 1
                for step in range(steps + 1):
                    px = start[0] + (x - start[0]) * step / steps
                    py = start[1] + (y - start[1]) * step / steps
                    squares.add((min(grid[0] - 1, max(0, int(px // width))),
                                 min(grid[1] - 1, max(0, int(py // height)))))
                last = (x, y)
        found[words[1]] = squares
    missing = sorted(set(nets) - set(found))
    if missing:
        raise Misplaced("%s has no net %s" % (def_file, " ".join(missing)))
    return found


def label(square):
    return square if square == "outside" else "%d,%d" % square


def names(squares):
    return " ".join(label(square) for square in sorted(squares))


def print_map(checked, macro, grid):
    print("       column " + "".join(str(column % 10) for column in range(grid[0])))
    for row in reversed(range(grid[1])):
        marks = ""
        for column in range(grid[0]):
            count = checked.get((column, row), 0)
            if count:
                marks += str(count) if count < 10 else "+"
            else:
                marks += "m" if macro.get((column, row), 0.0) > 0.5 else "."
        print("    %s %2d    %s" % ("row" if row == grid[1] - 1 else "   ", row, marks))


def main():
    parser = argparse.ArgumentParser(description="Place the DRC windows of sign-off runs on the die's grid")
    parser.add_argument("folders", nargs="+", help="sign-off out folders, or their drc folders")
    parser.add_argument("--sha256", help="the GDS that every run must have read")
    parser.add_argument("--def", dest="def_file", help="the final DEF, to mark macros and list unchecked windows")
    parser.add_argument("--lef-dir", default="/opt/orfs/flow/platforms/asap7/lef")
    parser.add_argument("--nets", nargs="+", help="nets of the DEF whose wire's windows are listed as checked or not")
    args = parser.parse_args()
    if args.nets and not args.def_file:
        parser.error("--nets needs --def")
    grid = (COLUMNS, ROWS)

    # Place every run's cuts
    checked = {}
    for folder in args.folders:
        try:
            windows = read_draw(folder, grid, args.sha256)
        except Misplaced as error:
            print("FAIL %s" % error)
            return 1
        new = [square for square in windows if square not in checked]
        for square in windows:
            checked[square] = checked.get(square, 0) + 1
        print("%s: %d windows, %d new, %d in all" % (folder, len(windows), len(new), len(checked)))
        print("  windows %s" % names(windows))
        print("  new     %s" % names(new))

    total = grid[0] * grid[1]
    print("%d runs checked %d of %d windows, %.1f%%" % (len(args.folders), len(checked), total,
                                                       100.0 * len(checked) / total))
    macro = {}
    if args.def_file:
        design = Def(args.def_file)
        macro, cells = cover(design, read_lef_sizes(lef_files(args.lef_dir)), grid)
        pins = pins_by_square(design, grid)
    print_map(checked, macro, grid)

    # List what the runs left out
    unchecked = [(column, row) for column in range(grid[0]) for row in range(grid[1]) if (column, row) not in checked]
    print("%d windows unchecked" % len(unchecked))
    if args.def_file:
        print("  window  macro  cells  pins")
        for square in unchecked:
            print("  %-6s %5.0f%% %5.0f%% %5d" % ("%d,%d" % square, 100 * macro.get(square, 0.0),
                                                 100 * cells.get(square, 0.0), pins.get(square, 0)))
    else:
        print("  %s" % names(unchecked))

    # List the windows that the named nets' wire passes through
    if args.nets:
        try:
            squares = net_squares(args.def_file, [name.strip("{}") for name in args.nets], grid)
        except Misplaced as error:
            print("FAIL %s" % error)
            return 1
        crossed = set()
        for name in sorted(squares):
            crossed |= squares[name]
            print("net %s: %s" % (name, names(squares[name]) if squares[name] else "no wire"))
        print("the nets cross %d windows, %d checked: %s; not checked: %s" % (
            len(crossed), len(crossed & set(checked)), names(crossed & set(checked)) or "none",
            names(crossed - set(checked)) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
