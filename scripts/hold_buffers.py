#!/usr/bin/env python3
# Hold buffers by endpoint class

import argparse
import heapq
import re
import sys
from collections import Counter, defaultdict

from utilization import Def, lef_files, read_lef_sizes, utilization

CLASSES = ("scan shift", "SRAM inputs", "delay line and shift chain", "other")
MEMORY = re.compile(r"^(fakeram_256x64|fakeregfile_128x64)$")
DELAY_LINE = re.compile(r"^u_lanes/g_lane\[\d+\]\.tap_[st]_register\[")
SHIFT_CHAIN = re.compile(r"^u_lanes/g_lane\[\d+\]\.u_lane/shadow_(real|imag)\[")
BUFFER = re.compile(r"^(BUF|HB)")
SPARE = re.compile(r"^spare_")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PROPERTY = re.compile(r"(^|\s)\+(\s|$)|;")


def fail(message):
    print(f"hold_buffers: {message}")
    print("hold_buffers: FAIL")
    sys.exit(1)


class RoutedDesign:
    """Rows, components and net connections of a routed DEF, without the wiring."""

    core = Def.core

    def __init__(self, path):
        self.rows = []
        self.components = {}
        self.nets = {}
        declared = {}
        section = None
        entry = ""
        net = None
        with open(path) as stream:
            for number, line in enumerate(stream, start=1):
                text = line.strip()
                if not text:
                    continue
                words = text.split()

                # Enter and leave the two sections read here
                if section is None:
                    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        self.units = float(words[3])
                    elif words[0] == "ROW":
                        self.read_row(text, number)
                    elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                        section = words[0]
                        declared[section] = int(words[1])
                    continue
                if words[0] == "END":
                    if words[1:] != [section]:
                        fail(f"line {number}: {text} inside {section}")
                    if entry or net:
                        fail(f"line {number}: {section} ends inside an entry")
                    section = None
                    continue

                # Read a component's name and master
                if section == "COMPONENTS":
                    entry = f"{entry} {text}" if entry else text
                    if not entry.endswith(";"):
                        continue
                    fields = entry.split()
                    if fields[0] != "-" or len(fields) < 4:
                        fail(f"line {number}: cannot read the component {entry[:80]}")
                    self.components[self.plain(fields[1])] = {"master": fields[2]}
                    entry = ""
                    continue

                # Read a net's connections, which come before its first property
                if words[0] == "-":
                    if net:
                        fail(f"line {number}: net {net} has no closing semicolon")
                    net = words[1]
                    self.nets[net] = []
                    head = text[2 + len(words[1]) + 1:]
                    reading = True
                elif net is None:
                    fail(f"line {number}: cannot read {text[:80]} in NETS")
                else:
                    head = text
                if reading:
                    cut = PROPERTY.search(head)
                    if cut:
                        head = head[:cut.start()]
                        reading = False
                    self.nets[net] += [(self.plain(instance), pin) for instance, pin in CONNECTION.findall(head)]
                if text.endswith(";"):
                    net = None
        if section:
            fail(f"the DEF ends inside {section}")
        for name, count in (("COMPONENTS", len(self.components)), ("NETS", len(self.nets))):
            if name not in declared:
                fail(f"the DEF has no {name} section")
            if declared[name] != count:
                fail(f"{name} declares {declared[name]} entries, {count} were read")
        if not self.rows:
            fail("the DEF has no rows")

    # Row extent in microns, as the utilization script takes it
    def read_row(self, text, number):
        match = ROW.match(text)
        if not match or not hasattr(self, "units"):
            fail(f"line {number}: cannot read the row {text[:80]}")
        x, y, count_x, _, step_x, _ = (int(value) for value in match.groups())
        self.rows.append((x / self.units, y / self.units, (x + count_x * step_x) / self.units, y / self.units))

    @staticmethod
    def plain(name):
        return name.replace("\\", "")


class Netlist:
    """Drivers and loads by direction of the LEF pins."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.outputs = defaultdict(list)
        self.inputs = {}
        self.drivers = defaultdict(list)
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                direction = self.direction(instance, pin, net)
                if direction == "OUTPUT":
                    self.outputs[instance].append(net)
                    self.drivers[net].append(instance)
                elif direction == "INPUT":
                    self.inputs[(instance, pin)] = net

    def master(self, instance):
        component = self.design.components.get(instance)
        if component is None:
            fail(f"a net connects {instance}, which is no component")
        master = self.masters.get(component["master"])
        if master is None:
            fail(f"no LEF view of {component['master']}")
        return component["master"], master

    def direction(self, instance, pin, net):
        name, master = self.master(instance)
        if pin not in master["pins"]:
            fail(f"net {net} connects {instance}/{pin}, and {name} has no pin {pin}")
        return master["pins"][pin]

    # Loads of every net the instance drives
    def loads(self, instance):
        for net in self.outputs[instance]:
            for load, pin in self.design.nets[net]:
                if load != instance and (load == "PIN" or self.direction(load, pin, net) == "INPUT"):
                    yield load, pin


# Class of a timing endpoint, or None for logic that passes the path on
def endpoint_class(netlist, instance, pin):
    if instance == "PIN":
        return "other"
    name, master = netlist.master(instance)
    if master["class"] == "BLOCK":
        return "SRAM inputs" if MEMORY.match(name) else "other"
    if "CLK" not in master["pins"]:
        return None
    if pin == "SI":
        return "scan shift"
    if DELAY_LINE.match(instance) or SHIFT_CHAIN.match(instance):
        return "delay line and shift chain"
    return "other"


# Endpoint classes nearest a buffer, counting logic levels and not buffers
def nearest_classes(netlist, start):
    levels = {start: 0}
    waiting = [(0, start)]
    found = {}
    while waiting:
        level, instance = heapq.heappop(waiting)
        if level > levels[instance] or (found and level > min(found)):
            continue
        for load, pin in netlist.loads(instance):
            kind = endpoint_class(netlist, load, pin)
            if kind:
                found.setdefault(level, set()).add(kind)
                continue
            step = level if BUFFER.match(netlist.master(load)[0]) else level + 1
            if step < levels.get(load, step + 1):
                levels[load] = step
                heapq.heappush(waiting, (step, load))
    if not found:
        return set()
    return found[min(found)]


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a routed DEF by the endpoint they serve")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef-dir", default="/opt/orfs/flow/platforms/asap7/lef")
    parser.add_argument("--pattern", default=r"hold\d+", help="instance names of the hold buffers")
    args = parser.parse_args()

    # Read the LEFs and the DEF
    paths = lef_files(args.lef_dir)
    if not paths:
        fail(f"no LEF files in {args.lef_dir}")
    masters = read_lef_sizes(paths)
    print(f"hold_buffers: {len(masters)} masters from {len(paths)} LEF files in {args.lef_dir}")
    print(f"hold_buffers: reading {args.def_file}")
    try:
        design = RoutedDesign(args.def_file)
    except OSError as error:
        fail(str(error))
    print(f"hold_buffers: {len(design.components)} components, {len(design.nets)} nets, {len(design.rows)} rows")
    netlist = Netlist(design, masters)

    # Check that the register and memory names still match the RTL's
    for label, found in (("delay-line registers", DELAY_LINE), ("segment-sum shift registers", SHIFT_CHAIN)):
        if not any(found.match(name) for name in design.components):
            fail(f"no {label} found by the name {found.pattern}")
    if not any(MEMORY.match(component["master"]) for component in design.components.values()):
        fail(f"no memory macro found by the master {MEMORY.pattern}")

    # Find the hold buffers
    # Spare groups hold a buffer each, unconnected until a metal fix, so spare cells are left out by name
    pattern = re.compile(args.pattern)
    spares = sum(1 for name in design.components
                 if SPARE.match(name) and BUFFER.match(design.components[name]["master"]))
    buffers = sorted(name for name in design.components if pattern.fullmatch(name) and not SPARE.match(name))
    print(f"hold_buffers: {spares} spare buffers left out")
    if not buffers:
        fail(f"no instance matches {args.pattern}; the DEF may be from before hold repair")
    for name in buffers:
        master_name, master = netlist.master(name)
        if not BUFFER.match(master_name):
            fail(f"{name} is a {master_name}, not a buffer")
        if not netlist.outputs[name]:
            fail(f"{name} drives no net")

    # Class each buffer by the endpoints nearest its output
    rank = {kind: index for index, kind in enumerate(CLASSES)}
    counts = Counter()
    areas = Counter()
    chains = Counter()
    ties = Counter()
    for name in buffers:
        kinds = nearest_classes(netlist, name)
        if not kinds:
            fail(f"{name} reaches no register, memory or port")
        # Take a named class over other on a tie, and the earlier of two named ones
        named = kinds - {"other"}
        kind = min(named or kinds, key=rank.get)
        if len(kinds) > 1:
            ties[" and ".join(sorted(kinds, key=rank.get))] += 1
        width, height = masters[design.components[name]["master"]]["size"]
        counts[kind] += 1
        areas[kind] += width * height
        if (name, "A") not in netlist.inputs:
            fail(f"the input of {name} is on no net")
        if not any(pattern.fullmatch(driver) for driver in netlist.drivers[netlist.inputs[(name, "A")]]):
            chains[kind] += 1

    # Share of the core, by the project's utilization definition
    percent, cell_area, core_area, macro_area = utilization(design, masters, 0.27)
    free = core_area - macro_area
    print(f"hold_buffers: utilization {percent:.2f}%, {cell_area:.1f} um2 of cells in {free:.1f} um2 of core "
          "less macros")
    print(f"hold_buffers: {'class':28} {'buffers':>8} {'chains':>7} {'area um2':>9} {'points':>7}")
    for kind in CLASSES:
        print(f"hold_buffers: {kind:28} {counts[kind]:8d} {chains[kind]:7d} {areas[kind]:9.2f} "
              f"{100.0 * areas[kind] / free:7.3f}")
    total = sum(areas.values())
    print(f"hold_buffers: {'all':28} {len(buffers):8d} {sum(chains.values()):7d} {total:9.2f} "
          f"{100.0 * total / free:7.3f}")
    for tie, count in sorted(ties.items()):
        print(f"hold_buffers: {count} buffers are as near {tie}, and count in the first")
    masters_used = Counter(design.components[name]["master"] for name in buffers)
    print("hold_buffers: masters " + ", ".join(f"{count} x {name}" for name, count in sorted(masters_used.items())))
    print("hold_buffers: done")


if __name__ == "__main__":
    main()
