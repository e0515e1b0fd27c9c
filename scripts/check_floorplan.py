#!/usr/bin/env python3
# Floorplan and scan check of a placed design

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import Def, box_of, lef_files, open_bar, read_lef_sizes, utilization  # noqa: E402

# Placed-stage utilization band. The base's routed figure must stay at or below the specification's 52% of
# release 1.2, and the frozen outline was sized for 51.5%; release 1.1 routed at 51.15%, so the band's floor is
# 51.0%. Between placement and routing the clock tree, hold buffers and repair grew the cell area by 5.8% in
# release 1.0 (runs 07 and 08) and by 2.6% in release 1.2 (run 14), which has fewer hold buffers; allowing growth of 2 to
# 10%, the placed figure must lie in 51.0 / 1.10 to 52.0 / 1.02. A revision's configuration may give its own
# routed band.
GROWTH_LOW = 1.02
GROWTH_HIGH = 1.10
PLACED_LOW = 51.0 / GROWTH_HIGH
PLACED_HIGH = 52.0 / GROWTH_LOW

ROW_HEIGHT = 0.27
ABUT = 0.15
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PASS_THROUGH = {"A": "Y"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L"}

# Spare groups: the kinds of a complete group, their masters and how many of each
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z]+\d*?)(?:_\d+)?$")
SPARE_KINDS = {"inv": (r"^INVx", 2), "nand2": (r"^NAND2x", 2), "nor2": (r"^NOR2x", 2), "aoi22": (r"^AOI22x", 1),
               "oai22": (r"^OAI22x", 1), "xor2": (r"^X(N)?OR2x", 1), "buf": (r"^BUFx4_", 1), "flop": (r"^SDFH", 1),
               "tiehi": (r"^TIEHI", 1), "tielo": (r"^TIELO", 1)}
SPARE_REACH = 20.0

# Physical cells need no spare nearby, since no fix ever changes them
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Revision pairs: each cell of a pair must lie this close to the centroid of its bit's loads
REVISION_CELL = re.compile(r"^u_sequencer/u_revision_cells/g_bit\[(\d+)\]\.u_(high|low)$")
REVISION_REACH = 10.0


class Report:
    def __init__(self):
        self.failures = 0
        self.opens = 0

    def check(self, name, good, detail):
        print("%s %-28s %s" % ("PASS" if good else "FAIL", name, detail))
        if not good:
            self.failures += 1

    def open(self, name, detail):
        print("OPEN %-28s %s" % (name, detail))
        self.opens += 1


def read_config(path):
    """The plain 'export NAME = value' settings of the flow's configuration."""
    settings = {}
    with open(path) as config:
        for line in config:
            included = re.match(r"^\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
            if included:
                settings.update(read_config(os.path.join(os.path.dirname(path), included.group(1))))
                continue
            match = re.match(r"^\s*(?:override\s+)?export\s+(\w+)\s*\??:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def plain(name):
    return name.replace("\\", "")


def gap(a, b):
    """Gaps between two boxes along x and y; negative where they overlap along that axis."""
    return max(a[0] - b[2], b[0] - a[2]), max(a[1] - b[3], b[1] - a[3])


def check_layers(report, settings, design):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.check("routing layers", low in LAYERS[:7] and high == "M7",
                 "signals from %s to %s" % (low, high))
    high_pins = [name for name, pin in design.pins.items() if pin["layer"] not in LAYERS[:7] and not pin["supply"]]
    report.check("pin layers", not high_pins, "%d signal pins above M7" % len(high_pins))


def check_macros(report, settings, design, masters):
    core = design.core()
    core = (core[0], core[1], core[2], core[3] + ROW_HEIGHT)
    macros = {name: box_of(part, masters) for name, part in design.components.items()
              if masters[part["master"]]["class"] == "BLOCK"}
    units = {"u_ring/": 4, "u_replica/": 3, "u_noncoherent/": 4, "u_combiner/": 2}
    for prefix, count in units.items():
        found = [name for name in macros if plain(name).startswith(prefix)]
        report.check("macros " + prefix.rstrip("/"), len(found) == count, "%d of %d" % (len(found), count))

    # Channels between facing edges
    channel = float(settings.get("MACRO_CHANNEL", "18"))
    narrow = []
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            gap_x, gap_y = gap(macros[first], macros[second])
            if gap_x < 0 and gap_y < 0:
                narrow.append("%s overlaps %s" % (plain(first), plain(second)))
            for along, across in ((gap_x, gap_y), (gap_y, gap_x)):
                if across < 0 and ABUT < along < channel:
                    narrow.append("%s and %s %.2f um apart" % (plain(first), plain(second), along))
    report.check("macro channels", not narrow, "; ".join(narrow) or "facing edges %.0f um apart or abutting" % channel)

    # Flush with the core edge, directly or through abutting macros
    halo = max(float(settings.get("MACRO_ROWS_HALO_X", "2")), float(settings.get("MACRO_ROWS_HALO_Y", "2")))
    flush = {name for name, box in macros.items()
             if min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]) <= halo}
    grown = True
    while grown:
        grown = False
        for name, box in macros.items():
            if name in flush:
                continue
            for other in list(flush):
                gap_x, gap_y = gap(box, macros[other])
                if (gap_x <= ABUT and gap_y < 0) or (gap_y <= ABUT and gap_x < 0):
                    flush.add(name)
                    grown = True
                    break
    loose = [plain(name) for name in macros if name not in flush]
    report.check("macros flush", not loose, ", ".join(loose) or "every macro on the core edge or abutting one that is")
    strips = []
    for name, box in macros.items():
        for distance in (box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]):
            if halo < distance < 14.0:
                strips.append("%s %.2f um from the edge" % (plain(name), distance))
    report.check("edge strips", not strips, "; ".join(strips) or "no rows under 14 um between a macro and the edge")

    # Orientation and side of each group
    def group(prefix):
        return sorted((macros[name], design.components[name]["orient"], name)
                      for name in macros if plain(name).startswith(prefix))
    ring = group("u_ring/")
    outer_x = min(item[0][0] for item in ring) if ring else 0
    ring_bad = [plain(name) for box, orient, name in ring
                if orient != ("FN" if box[0] == outer_x else "N")]
    report.check("ring orientation", ring and not ring_bad and abs(outer_x - core[0]) <= halo,
                 ", ".join(ring_bad) or "outer column mirrored on the west edge, inner column not")
    replica = group("u_replica/")
    replica_bad = [plain(name) for box, orient, name in replica if orient != "N"]
    on_east = sum(1 for box, orient, name in replica if core[2] - box[2] <= halo)
    report.check("replica placement", replica and not replica_bad and on_east == 2,
                 ", ".join(replica_bad) or "%d on the east edge, pins facing west" % on_east)
    south = group("u_noncoherent/")
    south_bad = [plain(name) for index, (box, orient, name) in enumerate(south)
                 if orient != ("N" if index % 2 == 0 else "FN") or box[1] - core[1] > halo]
    south_east = south and sum((box[0] + box[2]) / 2 for box, orient, name in south) / len(south) > (core[0] + core[2]) / 2
    report.check("noncoherent placement", south and not south_bad and south_east,
                 ", ".join(south_bad) or "on the south edge toward the east, back-to-back pairs")
    return macros


def check_halos(report, settings, design, masters, macros):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "2"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "2"))
    keepouts = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in macros.values()]
    intruders = []
    for name, part in design.components.items():
        if masters[part["master"]]["class"] == "BLOCK" or part["place"] is None:
            continue
        box = box_of(part, masters)
        for keepout in keepouts:
            gap_x, gap_y = gap(box, keepout)
            if gap_x < -1e-3 and gap_y < -1e-3:
                intruders.append(plain(name))
                break
    report.check("macro halos", not intruders,
                 "%d cells inside a halo%s" % (len(intruders), (", first " + intruders[0]) if intruders else ""))
    rows_in = [row for row in design.rows
               if any(gap((row[0], row[1], row[2], row[1] + ROW_HEIGHT), keepout)[0] < -1e-3 and
                      gap((row[0], row[1], row[2], row[1] + ROW_HEIGHT), keepout)[1] < -1e-3 for keepout in keepouts)]
    report.check("rows outside halos", not rows_in, "%d rows reach into a halo" % len(rows_in))


def check_pins(report, settings, design):
    die = design.die
    horizontal = settings.get("IO_PLACER_H", "M6").split()
    vertical = settings.get("IO_PLACER_V", "M5 M7").split()
    sides = [(r"^smp_", "west", horizontal), (r"^(rep|rpt)_", "east", horizontal),
             (r"^(apb_|core_clk|core_rst_n|scan_)", "north", vertical)]
    for pattern, side, layers in sides:
        wrong = []
        names = [name for name in design.pins if re.match(pattern, name)]
        for name in names:
            pin = design.pins[name]
            if pin["place"] is None:
                wrong.append(name + " unplaced")
                continue
            x, y = pin["place"]
            at = {"west": abs(x - die[0]), "east": abs(x - die[2]), "north": abs(y - die[3])}[side]
            if at > 0.5 or pin["layer"] not in layers:
                wrong.append("%s on %s at %.2f %.2f" % (name, pin["layer"], x, y))
        report.check("pins " + side, names and not wrong,
                     "; ".join(wrong[:4]) or "%d pins on %s" % (len(names), "/".join(layers)))


def check_region(report, settings, design, masters):
    target = float(settings.get("LANE_REGION_DENSITY", "0.65"))
    group = design.groups.get("lane_array")
    if not group or group["region"] not in design.regions:
        report.check("lane region", False, "no lane_array region")
        return
    boxes = design.regions[group["region"]]
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
    cells = sum(masters[design.components[name]["master"]]["size"][0] *
                masters[design.components[name]["master"]]["size"][1]
                for name in group["members"] if name in design.components)
    density = cells / area if area else 0.0
    report.check("lane region", abs(density - target) <= 0.08,
                 "%d cells, %.1f of %.1f um2, density %.2f for %.2f" % (len(group["members"]), cells, area, density, target))


def check_chains(report, settings, design, masters):
    pins_on = {}
    for net, connections in design.nets.items():
        for owner, pin in connections:
            pins_on[(owner, pin)] = net

    def driver(net):
        for owner, pin in design.nets.get(net, []):
            if owner == "PIN":
                return owner, pin
            master = masters.get(design.components.get(owner, {}).get("master", ""), {})
            if master.get("pins", {}).get(pin) == "OUTPUT":
                return owner, pin
        return None

    def clock_port(flop):
        net = pins_on.get((flop, "CLK"))
        for _ in range(64):
            found = driver(net) if net else None
            if found is None:
                return None
            owner, pin = found
            if owner == "PIN":
                return pin
            master = design.components[owner]["master"]
            if master.startswith("ICG"):
                net = pins_on.get((owner, "CLK"))
            elif re.match(r"^(BUF|INV|CKINV|HB)", master):
                net = pins_on.get((owner, "A"))
            else:
                return None
        return None

    # Spare flops are on no chain until a metal fix puts them to use, so they are left out by name
    flops = [name for name, part in design.components.items()
             if part["master"].startswith("SDFH") and not SPARE_NAME.match(plain(name))]
    domain = {flop: clock_port(flop) for flop in flops}

    def source_flop(net):
        for _ in range(32):
            found = driver(net) if net else None
            if found is None or found[0] == "PIN":
                return None
            owner, pin = found
            master = design.components[owner]["master"]
            if re.match(r"^(BUF|INV|HB)", master):
                net = pins_on.get((owner, "A"))
                continue
            return owner if owner in domain else None
        return None

    def through_buffers(net):
        """The net and the nets that buffers and inverters repeat it on."""
        found = [net]
        for current in found:
            for owner, pin in design.nets.get(current, []):
                master = design.components.get(owner, {}).get("master", "")
                if pin == "A" and re.match(r"^(BUF|INV|HB)", master) and (owner, "Y") in pins_on:
                    if pins_on[(owner, "Y")] not in found and len(found) < 4096:
                        found.append(pins_on[(owner, "Y")])
        return found

    chains = []
    for index in range(int(settings.get("SCAN_CHAINS", "16"))):
        end = "scan_out[%d]" % index
        net = pins_on.get(("PIN", "scan_in[%d]" % index))
        chain = []
        reaches = False
        for _ in range(len(flops) + 1):
            if net is None:
                break
            reached = through_buffers(net)
            if any(("PIN", end) in design.nets.get(each, []) for each in reached):
                reaches = True
                break
            loads = [owner for each in reached for owner, pin in design.nets[each] if pin == "SI"]
            if not loads:
                break
            chain.append(loads[0])
            net = pins_on.get((loads[0], "QN"))
        chains.append((index, chain, reaches))

    stitched = [item for item in chains if item[1]]
    if not stitched:
        report.check("scan chains", False, "no chain is stitched")
        return
    report.check("scan chain count", len(stitched) == int(settings.get("SCAN_CHAINS", "16")) and
                 all(reaches for index, chain, reaches in chains),
                 "%d chains from scan_in to scan_out" % sum(1 for item in chains if item[1] and item[2]))
    mixed = [index for index, chain, reaches in chains if len({domain[flop] for flop in chain}) > 1]
    report.check("chain clocks", not mixed, "mixed in chains %s" % mixed if mixed else "no chain mixes clocks")
    on_chain = {flop for index, chain, reaches in chains for flop in chain}
    report.check("chain coverage", len(on_chain) == len(flops), "%d of %d scan flops" % (len(on_chain), len(flops)))
    ends = [index for index, chain, reaches in chains if chain and
            (lambda source: source is not None and domain[source] != domain[chain[-1]])(
                source_flop(pins_on.get((chain[-1], "D"))))]
    report.check("chain ends", not ends, "chains %s end on a synchronizer's first stage" % ends if ends
                 else "no chain ends on a synchronizer's first stage")
    core = [len(chain) for index, chain, reaches in chains if chain and domain[chain[0]] == "core_clk"]
    apb = [len(chain) for index, chain, reaches in chains if chain and domain[chain[0]] == "apb_pclk"]
    report.check("chain balance", len(core) == 15 and len(apb) == 1 and max(core) - min(core) <= max(2, max(core) // 50),
                 "core_clk chains %s to %s flops, apb_pclk chain %s" % (min(core, default=0), max(core, default=0), apb))


def centre_of(part, masters):
    box = box_of(part, masters)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def net_pins(design):
    """The net on each (instance, pin)."""
    found = {}
    for net, connections in design.nets.items():
        for owner, pin in connections:
            found[(owner, pin)] = net
    return found


def spare_groups(design, masters):
    """Each spare group's members and what keeps it from being complete."""
    pins_on = net_pins(design)
    groups = {}
    for name, part in design.components.items():
        match = SPARE_NAME.match(plain(name))
        if match:
            groups.setdefault(match.group(1), {"members": [], "faults": []})["members"].append((name, match.group(2)))
    for index, group in groups.items():
        faults = group["faults"]
        kinds = {}
        for name, kind in group["members"]:
            kinds.setdefault(kind, []).append(name)
        for kind, (pattern, count) in SPARE_KINDS.items():
            found = [name for name in kinds.get(kind, []) if re.match(pattern, design.components[name]["master"])]
            if len(found) < count:
                faults.append("%d of %d %s" % (len(found), count, kind))
        ties = {}
        for kind, pin in (("tiehi", "H"), ("tielo", "L")):
            for name in kinds.get(kind, []):
                if (name, pin) in pins_on:
                    ties[pins_on[(name, pin)]] = kind
        for name, kind in group["members"]:
            part = design.components[name]
            if part["status"] != "FIXED":
                faults.append("%s is %s" % (plain(name), part["status"]))
            for pin, direction in masters[part["master"]]["pins"].items():
                if direction == "INPUT" and pins_on.get((name, pin)) not in ties:
                    faults.append("%s/%s is not on the group's own tie cells" % (plain(name), pin))
    return groups


def check_spares(report, design, masters):
    """Complete spare groups and the distance from every standard cell to the farthest cell of the nearest one."""
    groups = spare_groups(design, masters)
    complete = {index: group for index, group in groups.items() if not group["faults"]}
    broken = ["spare_%s: %s" % (index, ", ".join(group["faults"][:3])) for index, group in sorted(groups.items())
              if group["faults"]]
    cells = sum(len(group["members"]) for group in groups.values())
    area = sum(masters[design.components[name]["master"]]["size"][0] *
               masters[design.components[name]["master"]]["size"][1]
               for group in groups.values() for name, kind in group["members"])
    placed = sum(1 for part in design.components.values()
                 if masters[part["master"]]["class"] != "BLOCK" and not PHYSICAL.match(part["master"]))
    report.check("spare groups", complete and not broken,
                 "; ".join(broken[:4]) or "%d complete groups, %d cells (%.2f%% of %d placed cells), %.1f um2" %
                 (len(complete), cells, 100.0 * cells / max(placed, 1), placed, area))
    if not complete:
        report.check("spare coverage", False, "no complete spare group")
        return complete

    # Farthest member by the four diagonal directions: max |dx| + |dy| = max over signs of s.p - min over members
    corners = []
    for index in sorted(complete):
        points = numpy.array([centre_of(design.components[name], masters) for name, kind in complete[index]["members"]])
        corners.append([(points @ numpy.array(sign)).min() for sign in ((1, 1), (1, -1), (-1, 1), (-1, -1))])
    corners = numpy.array(corners)
    names = [name for name, part in design.components.items()
             if part["place"] is not None and masters[part["master"]]["class"] != "BLOCK" and
             not PHYSICAL.match(part["master"]) and not SPARE_NAME.match(plain(name))]
    points = numpy.array([centre_of(design.components[name], masters) for name in names])
    worst = numpy.zeros(len(names))
    nearest = numpy.zeros(len(names), dtype=int)
    best = numpy.full(len(names), numpy.inf)
    for index, corner in enumerate(corners):
        farthest = numpy.max([points @ numpy.array(sign) - corner[number] for number, sign in
                              enumerate(((1, 1), (1, -1), (-1, 1), (-1, -1)))], axis=0)
        closer = farthest < best
        best[closer] = farthest[closer]
        nearest[closer] = index
    worst = int(numpy.argmax(best))
    far = int(numpy.sum(best > SPARE_REACH))
    group_names = sorted(complete)
    report.check("spare coverage", far == 0,
                 "%d of %d cells farther than %.0f um from a complete group; worst %.2f um, %s to spare_%s" %
                 (far, len(names), SPARE_REACH, best[worst], plain(names[worst]), group_names[nearest[worst]]))
    return complete


def check_revision(report, design, masters):
    """Both cells of each revision pair present, fixed, and beside the loads of the bit."""
    pins_on = net_pins(design)
    pairs = {}
    for name, part in design.components.items():
        match = REVISION_CELL.match(plain(name))
        if match:
            pairs.setdefault(int(match.group(1)), {})[match.group(2)] = name
    faults = []
    farthest = 0.0
    load_count = 0
    for bit in range(8):
        pair = pairs.get(bit, {})
        if set(pair) != {"high", "low"}:
            faults.append("bit %d has %s" % (bit, " and ".join(sorted(pair)) or "no cells"))
            continue
        loads = []
        for kind, pin, master in (("high", "H", "TIEHI"), ("low", "L", "TIELO")):
            part = design.components[pair[kind]]
            if not part["master"].startswith(master):
                faults.append("bit %d u_%s is a %s" % (bit, kind, part["master"]))
            if part["status"] != "FIXED":
                faults.append("bit %d u_%s is %s" % (bit, kind, part["status"]))
            net = pins_on.get((pair[kind], pin))
            loads += [owner for owner, load_pin in design.nets.get(net, []) if owner != pair[kind]]
        if not loads or "PIN" in loads:
            faults.append("bit %d drives %s" % (bit, "a port" if loads else "nothing"))
            continue
        ties = [owner for owner in loads if re.match(r"^TIE", design.components[owner]["master"])]
        if ties:
            faults.append("bit %d drives tie cell %s" % (bit, plain(ties[0])))
        load_count += len(loads)
        points = [centre_of(design.components[owner], masters) for owner in loads]
        centroid = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
        for kind in ("high", "low"):
            x, y = centre_of(design.components[pair[kind]], masters)
            distance = abs(x - centroid[0]) + abs(y - centroid[1])
            farthest = max(farthest, distance)
            if distance > REVISION_REACH:
                faults.append("bit %d u_%s %.1f um from its loads" % (bit, kind, distance))
    report.check("revision cells", not faults,
                 "; ".join(faults[:4]) or "8 pairs fixed, driving %d loads in all, farthest cell %.1f um from its "
                 "bit's loads (limit %.0f um)" % (load_count, farthest, REVISION_REACH))


def check_spots(report, design, placed):
    """Spare and revision cells where placement put them, and none lost."""
    names = [name for name in placed.components
             if SPARE_NAME.match(plain(name)) or REVISION_CELL.match(plain(name))]
    moved = [plain(name) for name in names if name in design.components and
             (design.components[name]["place"], design.components[name]["orient"]) !=
             (placed.components[name]["place"], placed.components[name]["orient"])]
    lost = [plain(name) for name in names if name not in design.components]
    added = [plain(name) for name in design.components if SPARE_NAME.match(plain(name)) and name not in placed.components]
    report.check("spare spots", names and not moved and not lost and not added,
                 "%d moved, %d lost, %d added of %d spare and revision cells%s" %
                 (len(moved), len(lost), len(added), len(names), (", first " + (moved + lost + added)[0])
                  if moved or lost or added else ""))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", default="/opt/orfs/flow/platforms/asap7/lef")
    parser.add_argument("--spares-only", action="store_true", help="only the spare groups and revision cells")
    parser.add_argument("--placed", help="placed DEF whose spare and revision cell spots must be kept")
    parser.add_argument("--pending", help="pending list whose row may hold a missed utilization band open")
    parser.add_argument("--pending-key", default="utilization_base", help="the row's key in the pending list")
    args = parser.parse_args()

    print("Reading %s" % args.def_file)
    settings = read_config(args.config)
    masters = read_lef_sizes(lef_files(args.lef_dir))
    design = Def(args.def_file)
    report = Report()

    if args.spares_only:
        check_spares(report, design, masters)
        check_revision(report, design, masters)
        if args.placed:
            print("Reading %s" % args.placed)
            check_spots(report, design, Def(args.placed))
        print("%d checks failed" % report.failures if report.failures else "All spare checks passed")
        return 1 if report.failures else 0

    percent, cells, core, macros_area = utilization(design, masters, ROW_HEIGHT)
    placed_low, placed_high = PLACED_LOW, PLACED_HIGH
    if "FLOORPLAN_ROUTED_BAND" in settings:
        routed_low, routed_high = (float(value) for value in settings["FLOORPLAN_ROUTED_BAND"].split())
        placed_low, placed_high = routed_low / GROWTH_HIGH, routed_high / GROWTH_LOW
    detail = "%.2f%% placed (%.1f um2 over %.1f um2), band %.1f to %.1f%%" % (
        percent, cells, core - macros_area, placed_low, placed_high)

    # Report a listed miss of the routed band as open, up to the routed figure that its row gives
    key = args.pending_key
    bar = None
    if args.pending and not placed_low <= percent <= placed_high:
        try:
            bar = open_bar(args.pending, key)
        except (OSError, ValueError) as error:
            detail += "; the pending list is unreadable: %s" % error
    if bar is not None and placed_low <= percent <= bar / GROWTH_LOW:
        report.open("utilization", "%s; the pending row %s holds it open up to %.1f%% placed (%s%% routed)" %
                    (detail, key, bar / GROWTH_LOW, bar))
    else:
        report.check("utilization", placed_low <= percent <= placed_high, detail)
    check_layers(report, settings, design)
    macros = check_macros(report, settings, design, masters)
    check_halos(report, settings, design, masters, macros)
    check_pins(report, settings, design)
    check_region(report, settings, design, masters)
    check_chains(report, settings, design, masters)
    check_spares(report, design, masters)
    check_revision(report, design, masters)

    if report.failures:
        print("%d checks failed" % report.failures)
    elif report.opens:
        print("All floorplan checks passed but %d, which the pending list holds open" % report.opens)
    else:
        print("All floorplan checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
