#!/usr/bin/env python3
# Broken inputs for the project's checks

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]


def fail(message):
    print(f"make_faults: {message}")
    sys.exit(1)


# Copy the RTL and take the reset off the report valid register
def reset_fault(output):
    design = json.loads((ROOT / "design.json").read_text())
    for name in design["files"]:
        target = output / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, target)
    path = output / "rtl" / "peak_search.sv"
    text = path.read_text()
    pattern = re.compile(r"(if \(rst_port\) begin\n)(\s*rpt_tvalid <= 1'b0;\n)")
    text, count = pattern.subn(r"\1", text)
    if count != 1:
        fail(f"found {count} reset assignments of rpt_tvalid in {path}, expected 1")
    path.write_text(text)
    print(f"make_faults: RTL copy in {output}, rpt_tvalid without reset in {path.name}")


# Write a small placed DEF in which half the standard cells are SLVT
def slvt_fault(output):
    cells = [("INVx1_ASAP7_75t_SL", 5), ("NAND2xp5_ASAP7_75t_SL", 5), ("DFFHQNx1_ASAP7_75t_L", 4),
             ("BUFx2_ASAP7_75t_R", 6), ("TAPCELL_ASAP7_75t_R", 8), ("FILLERxp5_ASAP7_75t_R", 8)]
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN slvt_heavy ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 20000 20000 ) ;",
             f"COMPONENTS {sum(count for _, count in cells)} ;"]
    index = 0
    for master, count in cells:
        for _ in range(count):
            lines.append(f"    - cell_{index} {master} + PLACED ( {index * 540} 2160 ) N ;")
            index += 1
    lines += ["END COMPONENTS", "END DESIGN", ""]
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines))
    print(f"make_faults: {output} holds 10 SLVT of 20 standard cells")


# Copy a netlist and tie one scan input inside a chain low
def scan_fault(netlist, output):
    text = Path(netlist).read_text()
    instance = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    linked = []
    for match in instance.finditer(text):
        scan_input = re.search(r"\.SI\((\\\S+ |[^()\s]+)\)", match.group(2))
        if scan_input and "scan_in" not in scan_input.group(1):
            linked.append((match.start(2) + scan_input.start(1), match.start(2) + scan_input.end(1),
                           match.group(1)))
    if not linked:
        fail(f"no chain link found in {netlist}")
    start, end, name = linked[len(linked) // 2]
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text[:start] + "1'b0" + text[end:])
    print(f"make_faults: {output} has the scan input of {name.strip()} tied low")


# Copy a routed DEF and cut it off halfway through its nets
def hold_fault(def_file, output):
    lines = Path(def_file).read_text().splitlines(keepends=True)
    starts = [index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)]
    ends = [index for index, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1:
        fail(f"found {len(starts)} NETS and {len(ends)} END NETS lines in {def_file}, expected 1 each")
    cut = (starts[0] + ends[0]) // 2
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(lines[:cut]))
    print(f"make_faults: {output} ends at line {cut} of {len(lines)}, inside NETS")


def main():
    parser = argparse.ArgumentParser(description="Write broken inputs for the project's checks")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("reset", help="RTL copy with one reset removed")
    command.add_argument("output", type=Path)
    command = commands.add_parser("slvt", help="DEF with too many SLVT cells")
    command.add_argument("output", type=Path)
    command = commands.add_parser("scan", help="netlist copy with one chain link broken")
    command.add_argument("netlist", type=Path)
    command.add_argument("output", type=Path)
    command = commands.add_parser("hold", help="routed DEF copy cut off inside its nets")
    command.add_argument("def_file", type=Path)
    command.add_argument("output", type=Path)
    args = parser.parse_args()
    if args.command == "reset":
        reset_fault(args.output)
    elif args.command == "slvt":
        slvt_fault(args.output)
    elif args.command == "hold":
        if not args.def_file.is_file():
            fail(f"no DEF at {args.def_file}")
        hold_fault(args.def_file, args.output)
    else:
        if not args.netlist.is_file():
            fail(f"no netlist at {args.netlist}")
        scan_fault(args.netlist, args.output)


if __name__ == "__main__":
    main()
