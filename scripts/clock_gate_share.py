#!/usr/bin/env python3
# Share of flops behind a clock gate

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_SRAM_1x_220121a.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef"]
CLOCK_GATE = re.compile(r"^ICG")
LATCH = re.compile(r"^D[HL]Lx")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINVDC|HB)")
SPARE = re.compile(r"^spare_")
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[().,;=\[\]:{}])")
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1"}


def fail(message):
    print(f"clock_gate_share: {message}")
    print("clock_gate_share: FAIL")
    sys.exit(1)


# Read each macro's pins, their directions and which one takes the clock
def read_lef(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = cells.setdefault(words[1], {"pins": {}, "clocks": set(), "block": False})
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    cell["block"] = True
                elif words[0] == "PIN":
                    pin = words[1]
                    cell["pins"][pin] = "INOUT"
                    if pin.lower().endswith("clk"):
                        cell["clocks"].add(pin)
                elif words[0] == "DIRECTION" and pin:
                    cell["pins"][pin] = words[1]
                elif words[0] == "USE" and words[1] == "CLOCK" and pin:
                    cell["clocks"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


# Split the netlist into tokens, and stop at anything that is not one
def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    found = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                fail(f"cannot parse the netlist at '{rest[:60]}'")
            return found
        found.append(match.group(1))
        position = match.end()


# Read a net: a name, a bit of a bus or a constant
def net_name(words, index):
    name = words[index].removeprefix("\\")
    if index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
        return f"{name}[{words[index + 2]}]", index + 4
    return name, index + 1


# Read the one flat module: ports, wires, simple assignments and instances
def read_netlist(path):
    words = tokens(Path(path).read_text())
    if words.count("module") != 1:
        fail(f"expected one flat module, found {words.count('module')}")
    start = words.index(";", words.index("module")) + 1
    if words[-1] != "endmodule":
        fail("the module does not end with endmodule")
    ports = {}
    aliases = {}
    instances = []
    index = start
    while index < len(words) - 1:
        try:
            end = words.index(";", index)
        except ValueError:
            fail(f"statement without ';' at '{' '.join(words[index:index + 8])}'")
        statement = words[index:end]
        index = end + 1
        head = statement[0]
        if head in DECLARATIONS:
            names = [word for word in statement[1:] if word not in ",[]:" and not word.isdigit()]
            if head in ("input", "output", "inout"):
                for name in names:
                    ports[name.removeprefix("\\")] = head
        elif head == "assign":
            target, after = net_name(statement, 1)
            if after >= len(statement) or statement[after] != "=":
                fail(f"cannot parse the assignment '{' '.join(statement)}'")
            source, after = net_name(statement, after + 1)
            if after != len(statement):
                fail(f"cannot parse the assignment '{' '.join(statement)}'")
            aliases[target] = source
        elif len(statement) >= 4 and statement[2] == "(" and statement[-1] == ")":
            connections = {}
            body = statement[3:-1]
            position = 0
            while position < len(body):
                if body[position] == ",":
                    position += 1
                    continue
                if body[position] != "." or position + 3 >= len(body) or body[position + 2] != "(":
                    fail(f"cannot parse the connections of {statement[1]}: '{' '.join(body[position:position + 6])}'")
                pin = body[position + 1]
                if body[position + 3] == ")":
                    position += 4
                    continue
                # A concatenation on a bus pin gives its bits from the highest down
                if body[position + 3] == "{":
                    bits = []
                    after = position + 4
                    while after < len(body) and body[after] != "}":
                        if body[after] == ",":
                            after += 1
                            continue
                        net, after = net_name(body, after)
                        bits.append(net)
                    if after + 1 >= len(body) or body[after + 1] != ")":
                        fail(f"cannot parse pin {pin} of {statement[1]}")
                    for bit, net in enumerate(reversed(bits)):
                        connections[f"{pin}[{bit}]"] = net
                    position = after + 2
                    continue
                net, after = net_name(body, position + 3)
                if after >= len(body) or body[after] != ")":
                    fail(f"cannot parse pin {pin} of {statement[1]}: '{' '.join(body[position:after + 1])}'")
                connections[pin] = net
                position = after + 1
            instances.append((statement[0], statement[1].removeprefix("\\"), connections))
        else:
            fail(f"cannot parse the statement '{' '.join(statement[:8])}'")
    return ports, aliases, instances


def main():
    parser = argparse.ArgumentParser(description="Count the flops whose clock comes through a clock gate")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist")
    parser.add_argument("--lef", nargs="*", help="LEF files of the cells and macros; default the platform's")
    args = parser.parse_args()

    # Read the cells and the netlist
    lef_files = args.lef or [str(PLATFORM / "lef" / name) for name in LEF_FILES]
    for path in lef_files:
        if not Path(path).is_file():
            fail(f"no LEF at {path}")
    cells = read_lef(lef_files)
    print(f"clock_gate_share: {len(cells)} cells from {len(lef_files)} LEF files")
    if not Path(args.netlist).is_file():
        fail(f"no netlist at {args.netlist}")
    print(f"clock_gate_share: reading {args.netlist}")
    ports, aliases, instances = read_netlist(args.netlist)
    print(f"clock_gate_share: {len(instances)} instances, {len(ports)} port declarations, {len(aliases)} assignments")

    # Find the driver of every net
    drivers = {}
    unknown = Counter()
    for master, name, connections in instances:
        cell = cells.get(master)
        if cell is None:
            unknown[master] += 1
            continue
        for pin, net in connections.items():
            if pin not in cell["pins"]:
                fail(f"{name} connects pin {pin}, which {master} does not have")
            if cell["pins"][pin] == "OUTPUT":
                if net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, master, connections)
    if unknown:
        fail(f"cells missing from the LEF files: {', '.join(sorted(unknown))}")

    # Trace a clock pin's net back through buffers and inverters to a clock gate or a port
    traced = {}

    def source(net):
        path = []
        while net not in traced:
            path.append(net)
            if len(path) > 200:
                fail(f"the clock net {path[0]} does not end within 200 stages")
            if net in aliases:
                net = aliases[net]
                continue
            if net in drivers:
                name, master, connections = drivers[net]
                if CLOCK_GATE.match(master):
                    result = ("gate", name)
                    break
                if CLOCK_BUFFER.match(master) and "A" in connections:
                    net = connections["A"]
                    continue
                fail(f"the clock net {path[0]} passes {name} ({master}), neither a buffer nor a clock gate")
            port = re.sub(r"\[\d+\]$", "", net)
            if ports.get(port) == "input":
                result = ("port", net)
                break
            fail(f"the clock net {path[0]} has no driver")
        else:
            result = traced[net]
        for step in path:
            traced[step] = result
        return result

    # Find the clock port behind each gate, through any gate above it
    gate_clocks = {}

    def clock_of(gate):
        if gate not in gate_clocks:
            gate_clocks[gate] = None
            kind, origin = source(gate_inputs[gate])
            gate_clocks[gate] = origin if kind == "port" else clock_of(origin)
        if gate_clocks[gate] is None:
            fail(f"clock gate {gate} is in a loop of gates")
        return gate_clocks[gate]

    gate_inputs = {}
    for master, name, connections in instances:
        if CLOCK_GATE.match(master):
            if "CLK" not in connections:
                fail(f"clock gate {name} has no clock connected")
            gate_inputs[name] = connections["CLK"]

    # Follow every flop's and macro's clock to a gate or a port
    flops = Counter()
    gated = Counter()
    macros = Counter()
    latches = 0
    spares = 0
    for master, name, connections in instances:
        cell = cells[master]
        if not cell["clocks"] or CLOCK_GATE.match(master):
            continue
        if LATCH.match(master):
            latches += 1
            continue

        # Spare flops have their clock tied low until a metal fix puts them to use, so they are left out by name
        if SPARE.match(name):
            spares += 1
            continue
        missing = cell["clocks"] - set(connections)
        if missing:
            fail(f"{name} ({master}) has no clock on {', '.join(sorted(missing))}")
        sources = [source(connections[pin]) for pin in sorted(cell["clocks"])]
        if cell["block"]:
            macros["gate" if all(kind == "gate" for kind, _ in sources) else "port"] += 1
            continue
        kind, origin = sources[0]
        clock = clock_of(origin) if kind == "gate" else origin
        flops[clock] += 1
        gated[clock] += kind == "gate"

    # Report the share by clock and in all
    total = sum(flops.values())
    if total == 0:
        fail("the netlist has no flops")
    for gate in gate_inputs:
        clock_of(gate)
    print(f"clock_gate_share: {len(gate_inputs)} clock gates, {latches} latches and {spares} spare flops left out")
    for clock in sorted(flops):
        print(f"clock_gate_share: {clock}: {gated[clock]} of {flops[clock]} flops behind a clock gate "
              f"({100.0 * gated[clock] / flops[clock]:.1f}%)")
    print(f"clock_gate_share: macros: {macros['gate']} of {macros['gate'] + macros['port']} with every clock pin behind "
          "a clock gate")
    share = sum(gated.values())
    print(f"clock_gate_share: {share} of {total} flops behind a clock gate, {100.0 * share / total:.1f}%")
    print("clock_gate_share: PASS")


if __name__ == "__main__":
    main()
