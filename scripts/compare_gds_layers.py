#!/usr/bin/env python3
"""GDS layer comparison for a metal fix"""

import argparse
import re
import sys
import time

import klayout.db as db

# Layers a metal fix may change: V1 and every via and metal above it
CHANGEABLE = re.compile(r"^(V[1-9]|M[2-9])$")


def layer_names(properties):
    """Layer and datatype to name, from the platform's KLayout layer properties"""
    names = {}
    text = open(properties).read()
    for match in re.finditer(r"<name>[^<]*?</name>\s*<source>(\d+)/(\d+)@\d+</source>", text):
        label = re.match(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*)</name>", match.group(0))
        if label:
            names[(int(match.group(1)), int(match.group(2)))] = label.group(1).strip()
    if not names:
        sys.exit(f"compare_gds_layers: FAIL no layer names read from {properties}")
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    if layout.top_cell() is None:
        sys.exit(f"compare_gds_layers: FAIL {path} has no top cell")
    return layout


def region(layout, layer, datatype, store):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


def move_one_instance(source, target, distance):
    """Copy a GDS with its first standard cell instance moved, for the fault case"""
    layout = read(source)
    top = layout.top_cell()
    for instance in top.each_inst():
        name = instance.cell.name
        if re.match(r"^(INV|NAND|NOR|AND|OR|AO|OA|BUF|XOR|XNOR|SDF|DFF)\w*_ASAP7_75t_[RL]$", name):
            instance.transform(db.Trans(db.Vector(round(distance / layout.dbu), 0)))
            layout.update()
            print(f"compare_gds_layers: moved one instance of {name} by {distance} um")
            layout.write(target)
            return
    sys.exit(f"compare_gds_layers: FAIL no standard cell instance in {source}")


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer")
    parser.add_argument("start", help="all-layer GDS of the release")
    parser.add_argument("fix", help="GDS of the metal fix")
    parser.add_argument("--layers", required=True, help="the platform's KLayout layer properties (.lyp)")
    parser.add_argument("--report", help="file for the list of differing layers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--move-instance", type=float, metavar="UM",
                        help="write FIX as a copy of START with one cell instance moved, and stop")
    arguments = parser.parse_args()

    if arguments.move_instance is not None:
        move_one_instance(arguments.start, arguments.fix, arguments.move_instance)
        return

    names = layer_names(arguments.layers)
    started = time.time()
    start = read(arguments.start)
    fix = read(arguments.fix)
    if start.top_cell().name != fix.top_cell().name:
        print(f"compare_gds_layers: FAIL top cells differ: {start.top_cell().name} and {fix.top_cell().name}")
        sys.exit(1)
    if abs(start.dbu - fix.dbu) > 1e-12:
        print(f"compare_gds_layers: FAIL database units differ: {start.dbu} and {fix.dbu}")
        sys.exit(1)
    print(f"compare_gds_layers: {arguments.start} against {arguments.fix}, top cell {start.top_cell().name}")

    # XOR each layer and datatype of either file, flat
    # The shape store keeps the hierarchy while it works, which is much quicker than flat regions, and the
    # differences are flattened before they are counted.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    layers = sorted({(info.layer, info.datatype) for layout in (start, fix) for info in layout.layer_infos()})
    differing = []
    forbidden = []
    for layer, datatype in layers:
        name = names.get((layer, datatype), "unnamed")
        first = region(start, layer, datatype, store)
        second = region(fix, layer, datatype, store)
        difference = (first ^ second).flatten()
        if difference.is_empty():
            continue
        count = difference.count()
        area = difference.area() * start.dbu * start.dbu
        base = name.split()[0] if name != "unnamed" else name
        allowed = bool(CHANGEABLE.match(base))
        line = f"{layer}/{datatype} {name}: {count} differing shapes, {area:.3f} um2"
        differing.append((layer, datatype, name, count, area, allowed))
        if not allowed:
            forbidden.append(line)
        print(f"compare_gds_layers: {'differs' if allowed else 'FORBIDDEN'} {line}")
    print(f"compare_gds_layers: {len(layers)} layers compared in {time.time() - started:.0f} s, "
          f"{len(differing)} differ")

    # List the masks the fix needs
    masks = sorted({name.split()[0] for _, _, name, _, _, allowed in differing if allowed},
                   key=lambda mask: (int(mask[1:]) + (0.5 if mask[0] == "V" else 0)))
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("layer datatype name shapes area_um2 allowed\n")
            for layer, datatype, name, count, area, allowed in differing:
                stream.write(f"{layer} {datatype} {name.replace(' ', '_')} {count} {area:.3f} {int(allowed)}\n")
            stream.write(f"masks {' '.join(masks)}\n")
    print(f"compare_gds_layers: masks changed: {' '.join(masks) if masks else 'none'}")
    if forbidden:
        print(f"compare_gds_layers: FAIL {len(forbidden)} layers below V1 differ")
        sys.exit(1)
    print("compare_gds_layers: PASS no layer below V1 differs")


if __name__ == "__main__":
    main()
