#!/usr/bin/env python3
"""Layout picture by unit"""

import argparse
import gzip
import re
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

UNITS = {
    "u_lanes": (214, 39, 40),
    "u_combiner": (255, 127, 14),
    "u_noncoherent": (44, 160, 44),
    "u_search": (31, 119, 180),
    "u_sequencer": (148, 103, 189),
    "u_replica": (140, 86, 75),
    "u_ring": (227, 119, 194),
    "u_apb": (23, 190, 207),
}
CLOCK = (127, 127, 127)
SPARE = (0, 0, 0)
MACRO_FILL = (225, 225, 225)
MACRO_EDGE = (40, 40, 40)
BIN = 3
SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    units = 1000
    die = None
    cells = []
    nets = []
    section = None
    statement = []
    with opener(path, "rt") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, master = statement[1], statement[2]
                if "PLACED" in statement or "FIXED" in statement or "FIRM" in statement:
                    for key in ("PLACED", "FIXED", "FIRM"):
                        if key in statement:
                            at = statement.index(key)
                            cells.append((name.replace("\\", ""), master, int(statement[at + 2]),
                                          int(statement[at + 3]), statement[at + 5]))
                            break
            elif section == "NETS":
                pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(statement))
                nets.append([(inst.replace("\\", ""), pin) for inst, pin in pins if inst != "PIN"])
            statement = []
    if die is None:
        sys.exit("unit_picture: no DIEAREA in %s" % path)
    return units, die, cells, nets


def unit_of(name):
    head = name.split("/")[0]
    return head if head in UNITS else None


def label_cells(cells, nets, outputs):
    """Give each unnamed cell the unit of the logic it drives, else of the logic that drives it"""
    label = {name: unit_of(name) for name, *_ in cells}
    drivers = {}
    loads = defaultdict(list)
    for pins in nets:
        source = [inst for inst, pin in pins if pin in outputs]
        if len(source) != 1:
            continue
        for inst, pin in pins:
            if inst != source[0]:
                loads[source[0]].append(inst)
                drivers.setdefault(inst, []).append(source[0])
    for graph in (loads, drivers):
        changed = True
        while changed:
            changed = False
            for name in label:
                if label[name] is None:
                    found = [label[other] for other in graph.get(name, []) if label.get(other)]
                    if found:
                        label[name] = max(set(found), key=found.count)
                        changed = True
    return label


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=480)
    args = parser.parse_args()

    # Read cell sizes and the placed design
    lef_dir = Path(args.lef_dir)
    sizes = read_sizes(sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef")) +
                       [lef_dir / "fakeram_256x64.lef", lef_dir / "fakeregfile_128x64.lef"])
    units, die, cells, nets = read_def(args.def_path)
    outputs = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN", "dout", "rd_out"} | {"rd_out[%d]" % bit for bit in range(64)}
    print("unit_picture: %d placed instances, %d nets in %s" % (len(cells), len(nets), args.def_path))
    label = label_cells(cells, nets, outputs)

    # Accumulate cell area per pixel and unit
    scale = args.width / ((die[2] - die[0]) / units)
    height = int(round((die[3] - die[1]) / units * scale))
    width = args.width
    area = [defaultdict(float) for _ in range(width * height)]
    macros = []
    spares = []
    counts = defaultdict(int)
    for name, master, x, y, orient in cells:
        if SKIPPED.match(master):
            continue
        if master not in sizes:
            sys.exit("unit_picture: no LEF size for %s" % master)
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left = (x - die[0]) / units * scale
        bottom = (y - die[1]) / units * scale
        box = (left, bottom, left + cell_width * scale, bottom + cell_height * scale)
        if master.startswith("fake"):
            macros.append(box)
            continue
        if name.startswith("spare_"):
            spares.append(box)
            counts["spare"] += 1
            continue
        kind = label.get(name) or "other"
        counts[kind] += 1
        column = min(width - 1, int((box[0] + box[2]) / 2)) // BIN * BIN
        row = min(height - 1, int((box[1] + box[3]) / 2)) // BIN * BIN
        area[row * width + column][kind] += cell_width * cell_height

    # Paint the dominant unit of each pixel, fainter where it is sparsely filled
    pixel_area = (BIN / scale) ** 2
    pixels = [255] * (width * height * 3)

    def paint(column, row, colour):
        if 0 <= column < width and 0 <= row < height:
            at = ((height - 1 - row) * width + column) * 3
            pixels[at:at + 3] = colour

    for index, share in enumerate(area):
        if not share:
            continue
        kind = max(share, key=share.get)
        fill = min(1.0, sum(share.values()) / pixel_area / 0.6)
        colour = UNITS.get(kind, CLOCK)
        shade = tuple(int(255 - (255 - part) * (0.3 + 0.7 * fill)) for part in colour)
        for column in range(index % width, index % width + BIN):
            for row in range(index // width, index // width + BIN):
                paint(column, row, shade)

    # Outline the macros and mark the spare cells
    for left, bottom, right, top in macros:
        for column in range(int(left), int(right) + 1):
            for row in range(int(bottom), int(top) + 1):
                edge = column in (int(left), int(right)) or row in (int(bottom), int(top))
                paint(column, row, MACRO_EDGE if edge else MACRO_FILL)
    for left, bottom, right, top in spares:
        for column in range(int((left + right) / 2) - 1, int((left + right) / 2) + 2):
            for row in range(int((bottom + top) / 2) - 1, int((bottom + top) / 2) + 2):
                paint(column, row, SPARE)

    write_png(args.png, width, height, pixels)
    print("unit_picture: %d x %d pixels, %d macros, %d spare cells" % (width, height, len(macros), len(spares)))
    for kind in sorted(counts, key=counts.get, reverse=True):
        print("unit_picture: %-14s %6d cells" % (kind, counts[kind]))
    print("unit_picture: wrote %s" % args.png)


if __name__ == "__main__":
    main()
