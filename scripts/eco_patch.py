#!/usr/bin/env python3
"""Metal fix patch derivation"""

# The registers that changed are found by random simulation of both netlists over shared register states and
# ports, so a difference that no pattern reaches goes unseen, and a patch fitted to the patterns is only as good as
# their coverage. Sign-off's equivalence check of the fixed netlist against the resynthesized RTL is the proof.

import argparse
import glob
import gzip
import itertools
import json
import os
import random
import re
import sys

LIBERTY_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LIBERTY_KINDS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
MACRO_LIBERTY = ["fakeram_256x64.lib", "fakeregfile_128x64.lib"]
SPARE_KINDS = {
    "INV": "INVx1_ASAP7_75t_R",
    "NAND2": "NAND2x1_ASAP7_75t_R",
    "NOR2": "NOR2x1_ASAP7_75t_R",
    "AOI22": "AOI22x1_ASAP7_75t_R",
    "OAI22": "OAI22x1_ASAP7_75t_R",
    "XOR2": "XOR2x1_ASAP7_75t_R",
    "XNOR2": "XNOR2x1_ASAP7_75t_R",
}
ONE = "1'b1"
ZERO = "1'b0"
REVISION_CELL = re.compile(r"^(.*u_revision_cells/g_bit\[(\d+)\])\.u_(high|low)$")


class PatchError(Exception):
    pass


def log(message):
    print(f"eco_patch: {message}", flush=True)


# Liberty

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read().replace("\\\n", " ")


def group_end(text, start):
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return match.end()
    raise PatchError("unbalanced braces in Liberty")


def top_attributes(body):
    """Simple attributes of a group, without those of its subgroups"""
    flat = []
    depth = 0
    position = 0
    for match in re.compile(r"[{}]").finditer(body):
        if depth == 0:
            flat.append(body[position:match.start()])
        depth += 1 if match.group(0) == "{" else -1
        position = match.end()
    if depth == 0:
        flat.append(body[position:])
    attributes = {}
    for match in re.finditer(r"(?<![\w])(\w+)\s*:\s*(\"[^\"]*\"|[^;]+);", "".join(flat)):
        attributes[match.group(1)] = match.group(2).strip().strip('"')
    return attributes


def subgroups(body, kind):
    for match in re.finditer(r"(?<![\w])%s\s*\(([^)]*)\)\s*\{" % kind, body):
        end = group_end(body, match.end() - 1)
        yield match.group(1).strip().strip('"'), body[match.end():end - 1]


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.kind = "comb"
        self.clocks = set()


def parse_cell(name, body):
    cell = Cell(name)
    for group in ("pin", "bus"):
        for pin_name, pin_body in subgroups(body, group):
            attributes = top_attributes(pin_body)
            if attributes.get("clock") == "true":
                cell.clocks.add(pin_name)
            direction = attributes.get("direction")
            if direction == "input":
                cell.inputs.append(pin_name)
            elif direction == "output":
                cell.outputs[pin_name] = attributes.get("function")
    for names, ff_body in subgroups(body, "ff"):
        cell.kind = "ff"
        cell.state = top_attributes(ff_body)
        cell.state_names = [name.strip() for name in names.split(",")]
    for _ in subgroups(body, "latch"):
        cell.kind = "latch"
    if re.search(r"(?<![\w])statetable\s*\(", body):
        cell.kind = "clock_gate"
    if cell.kind == "comb" and any(function is None for function in cell.outputs.values()):
        cell.kind = "macro"
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"(?<![\w])cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = group_end(text, match.end() - 1)
            cells[name] = parse_cell(name, text[match.end():end - 1])
    return cells


def liberty_files(directory):
    paths = []
    for kind in LIBERTY_KINDS:
        for vt in ("LVT", "RVT", "SLVT"):
            paths += sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{kind}_{vt}_SS_nldm_*.lib*")))
    paths += [os.path.join(directory, name) for name in MACRO_LIBERTY]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing or not paths:
        raise PatchError(f"Liberty files missing: {missing or directory}")
    return paths


# Boolean functions of Liberty as Python expressions over integers of one bit a pattern

def compile_function(text, variables):
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise PatchError(f"bad function {text!r}")
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in variables:
                raise PatchError(f"function {text!r} reads {token}")
            result = variables[token]
        else:
            raise PatchError(f"bad function {text!r}")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")"

    def disjunction():
        terms = [conjunction()]
        while peek() in ("|", "+"):
            take()
            terms.append(conjunction())
        return "(" + " | ".join(terms) + ")"

    def expression():
        terms = [disjunction()]
        while peek() == "^":
            take()
            terms.append(disjunction())
        return "(" + " ^ ".join(terms) + ")"

    result = expression()
    if position != len(tokens):
        raise PatchError(f"bad function {text!r}")
    return result


# Structural Verilog

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("mark", mark)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.parse(list(tokenize(open(path).read())))

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def parse(self, tokens):
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def expect(value):
            token = take()
            if token[1] != value:
                raise PatchError(f"{self.path}: expected {value!r}, read {token[1]!r}")

        def signal():
            kind, value = take()
            if kind == "num":
                bit = value.split("'")[-1][1:]
                return ["1'b1" if bit.endswith("1") else "1'b0"]
            if value == "{":
                items = []
                while True:
                    items += signal()
                    kind, mark = take()
                    if mark == "}":
                        return items
            if tokens[position][1] == "[":
                take()
                index = take()[1]
                if tokens[position][1] == ":":
                    raise PatchError(f"{self.path}: part selects are not read")
                expect("]")
                return [f"{value}[{index}]"]
            return self.bits(value)

        while position < len(tokens):
            kind, value = take()
            if value in ("module",):
                while take()[1] != ";":
                    pass
            elif value in ("input", "output", "inout", "wire"):
                bus = None
                if tokens[position][1] == "[":
                    take()
                    high = int(take()[1])
                    expect(":")
                    low = int(take()[1])
                    expect("]")
                    bus = (high, low)
                while True:
                    name = take()[1]
                    if bus:
                        self.ranges[name] = bus
                    if value == "input":
                        self.inputs += self.bits(name)
                    elif value == "output":
                        self.outputs += self.bits(name)
                    elif value == "inout":
                        raise PatchError(f"{self.path}: inout port {name} is not read")
                    if take()[1] == ";":
                        break
            elif value == "assign":
                raise PatchError(f"{self.path}: assign statements are not read")
            elif value == "endmodule":
                break
            elif kind == "id":
                master = value
                name = take()[1]
                expect("(")
                pins = {}
                while tokens[position][1] != ")":
                    expect(".")
                    pin = take()[1]
                    expect("(")
                    if tokens[position][1] == ")":
                        nets = []
                    else:
                        nets = signal()
                    expect(")")
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                    if tokens[position][1] == ",":
                        take()
                expect(")")
                expect(";")
                self.instances[name] = (master, pins)
            else:
                raise PatchError(f"{self.path}: unexpected {value!r}")


def is_output(cell, pin):
    return pin in cell.outputs or pin.split("[")[0] in cell.outputs


def connectivity(netlist, cells):
    drivers = {port: ("port", port) for port in netlist.inputs}
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            raise PatchError(f"{netlist.path}: no Liberty cell {master} for {name}")
        for pin, net in pins.items():
            if is_output(cell, pin):
                if net in drivers:
                    raise PatchError(f"{netlist.path}: net {net} has several drivers")
                drivers[net] = ("cell", name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for port in netlist.outputs:
        loads.setdefault(port, []).append(("port", port))
    return drivers, loads


# Bit-parallel model of a netlist: register states, ports, latch, clock gate and macro outputs are the sources

class Model:
    def __init__(self, netlist, cells, held, ignored, forced=None):
        self.netlist = netlist
        self.ignored = ignored
        self.cells = cells
        self.held = held
        self.forced = dict(forced or {})
        self.index = {}
        self.sources = {}
        self.registers = {}
        self.drivers = {}
        self.loads = {}
        self.sinks = {}
        self.build()

    def net(self, name):
        if name not in self.index:
            self.index[name] = len(self.index)
        return self.index[name]

    def is_output(self, cell, pin):
        return is_output(cell, pin)

    def build(self):
        netlist = self.netlist
        self.drivers, self.loads = connectivity(netlist, self.cells)
        for port in netlist.outputs:
            if not self.ignored.match(port):
                self.sinks[f"port:{port}"] = port

        # Sources: ports, constants, forced nets, register, latch, clock gate and macro outputs
        code = []
        for port in netlist.inputs:
            if port in self.held:
                code.append(f"v[{self.net(port)}] = {'M' if self.held[port] else '0'}")
            else:
                self.sources[f"port:{port}"] = [(self.net(port), "s")]
        code.append(f"v[{self.net(ONE)}] = M")
        code.append(f"v[{self.net(ZERO)}] = 0")
        for net, value in self.forced.items():
            code.append(f"v[{self.net(net)}] = {'M' if value else '0'}")
        pending = []
        for name, (master, pins) in netlist.instances.items():
            cell = self.cells[master]
            outputs = [(pin, net) for pin, net in pins.items()
                       if self.is_output(cell, pin) and net not in self.forced]
            if cell.kind == "ff":
                self.add_register(name, cell, pins, outputs, code)
            elif cell.kind == "comb":
                for pin, net in outputs:
                    inputs = {input_pin: pins.get(input_pin) for input_pin in cell.inputs}
                    pending.append((name, net, cell.outputs[pin], inputs))
            else:
                for pin, net in outputs:
                    self.sources[f"{cell.kind}:{name}/{pin}"] = [(self.net(net), "s")]
                if cell.kind == "macro":
                    for pin, net in pins.items():
                        if not self.is_output(cell, pin) and pin not in cell.clocks:
                            self.sinks[f"macro:{name}/{pin}"] = net

        # Order the combinational cells from the sources on
        known = set(self.index)
        users = {}
        count = {}
        for position, (name, net, function, inputs) in enumerate(pending):
            needed = {input_net for input_net in inputs.values() if input_net is not None and input_net not in known}
            count[position] = len(needed)
            for input_net in needed:
                users.setdefault(input_net, []).append(position)
        ready = [position for position, number in count.items() if number == 0]
        order = []
        while ready:
            position = ready.pop()
            order.append(position)
            for user in users.get(pending[position][1], []):
                count[user] -= 1
                if count[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            stuck = [position for position, number in count.items() if number > 0]
            undriven = sorted({net for position in stuck for net in pending[position][3].values()
                               if net is not None and net not in self.drivers and net not in known})
            if undriven:
                raise PatchError(f"{netlist.path}: undriven nets, e.g. {undriven[:5]}")
            raise PatchError(f"{netlist.path}: combinational loop through {[pending[p][0] for p in stuck[:5]]}")
        for position in order:
            name, net, function, inputs = pending[position]
            variables = {pin: f"v[{self.net(input_net)}]" if input_net is not None else "0"
                         for pin, input_net in inputs.items()}
            code.append(f"v[{self.net(net)}] = {compile_function(function, variables)}")
        self.comb = {pending[position][1]: pending[position] for position in order}

        # Next states in the functional mode
        for name, register in self.registers.items():
            variables = {pin: f"v[{self.net(register['pins'][pin])}]" if register["pins"].get(pin) else "0"
                         for pin in self.cells[register["master"]].inputs}
            next_state = compile_function(self.cells[register["master"]].state["next_state"], variables)
            code.append(f"N[{name!r}] = {'(M ^ %s)' % next_state if register['inverted'] else next_state}")
        for key, net in self.sinks.items():
            self.net(net)
        source = "def run(v, S, N, M):\n" + "\n".join("    " + line for line in code) + "\n"
        namespace = {}
        exec(compile(source, netlist.path, "exec"), namespace)
        self.run_code = namespace["run"]

    def add_register(self, name, cell, pins, outputs, code):
        stored, complement = cell.state_names
        functional = {pin: "0" for pin in cell.inputs}
        functional["D"] = "M"
        one = eval(compile_function(cell.state["next_state"], functional), {"M": 1})
        functional["D"] = "0"
        zero = eval(compile_function(cell.state["next_state"], functional), {"M": 1})
        if one == zero:
            raise PatchError(f"{cell.name}: next state does not follow D with the other inputs low")
        inverted = one == 0
        key = f"reg:{name}"
        state_value = f"S[{key!r}]"
        variables = {stored: f"(M ^ {state_value})" if inverted else state_value,
                     complement: state_value if inverted else f"(M ^ {state_value})"}
        self.sources[key] = []
        for pin, net in outputs:
            code.append(f"v[{self.net(net)}] = {compile_function(cell.outputs[pin], variables)}")
            self.sources[key].append((self.net(net), cell.outputs[pin]))
        self.registers[name] = {"master": cell.name, "pins": pins, "inverted": inverted}

    def run(self, patterns):
        values = [0] * len(self.index)
        state = {}
        for key, entries in self.sources.items():
            if key.startswith("reg:"):
                state[key] = patterns.value(key)
            else:
                for number, _ in entries:
                    values[number] = patterns.value(key)
        next_state = {}
        self.run_code(values, state, next_state, patterns.mask)
        return {"values": values, "state": state, "next": next_state}

    def value(self, result, net):
        return result["values"][self.index[net]]

    def support(self, net):
        """Source keys that a net's cone reads"""
        keys = set()
        source_of = {}
        for key, entries in self.sources.items():
            for number, _ in entries:
                source_of[number] = key
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            number = self.index.get(current)
            if number in source_of:
                keys.add(source_of[number])
            elif current in self.comb:
                stack += [input_net for input_net in self.comb[current][3].values() if input_net is not None]
        return keys


class Patterns:
    def __init__(self, seed, width):
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.cache = {}

    def value(self, key):
        if key not in self.cache:
            self.cache[key] = random.Random(f"{self.seed}:{key}").getrandbits(self.width)
        return self.cache[key]


# Revision tie cells

def revision_bits(netlist, cells):
    """For each revision bit, the tie cell whose net has loads, and both cells' output nets"""
    _, loads = connectivity(netlist, cells)
    bits = {}
    for name, (master, pins) in netlist.instances.items():
        match = REVISION_CELL.match(name)
        if not match:
            continue
        prefix, bit, level = match.group(1), int(match.group(2)), match.group(3)
        outputs = [(pin, net) for pin, net in pins.items() if is_output(cells[master], pin)]
        if len(outputs) != 1:
            raise PatchError(f"{netlist.path}: revision cell {name} has {len(outputs)} outputs")
        pin, net = outputs[0]
        entry = bits.setdefault(bit, {"prefix": prefix})
        entry[level] = {"instance": name, "pin": pin, "net": net, "loads": len(loads.get(net, []))}
    for bit, entry in bits.items():
        if "high" not in entry or "low" not in entry:
            raise PatchError(f"{netlist.path}: revision bit {bit} lacks a tie cell of its pair")
        loaded = [level for level in ("high", "low") if entry[level]["loads"]]
        if len(loaded) != 1:
            raise PatchError(f"{netlist.path}: revision bit {bit} has loads on {loaded or 'neither cell'}")
        entry["driver"] = loaded[0]
    return bits


def tie_changes(old_bits, new_bits):
    if sorted(old_bits) != sorted(new_bits):
        raise PatchError(f"revision bits differ: {sorted(old_bits)} against {sorted(new_bits)}")
    changes = []
    for bit in sorted(old_bits):
        old, new = old_bits[bit], new_bits[bit]
        if old["driver"] == new["driver"]:
            continue
        source, target = old[old["driver"]], old[new["driver"]]
        changes.append({"bit": bit, "value": 1 if new["driver"] == "high" else 0, "net": source["net"],
                        "from": {"instance": source["instance"], "pin": source["pin"], "net": source["net"]},
                        "to": {"instance": target["instance"], "pin": target["pin"], "net": target["net"]}})
    return changes


# Comparison of next states, outputs and macro inputs over shared sources

def compare(old_model, new_model, rounds, width, seed, exclude):
    old_registers = {name for name in old_model.registers if not exclude.match(name)}
    new_registers = set(new_model.registers)
    only_old = sorted(old_registers - new_registers)
    only_new = sorted(new_registers - old_registers)
    shared = sorted(old_registers & new_registers)
    sinks = sorted(set(old_model.sinks) & set(new_model.sinks))
    missing_sinks = sorted(set(old_model.sinks) ^ set(new_model.sinks))
    differences = {}
    runs = []
    for number in range(rounds):
        patterns = Patterns(f"{seed}:{number}", width)
        old_result = old_model.run(patterns)
        new_result = new_model.run(patterns)
        runs.append((patterns, old_result, new_result))
        for name in shared:
            difference = old_result["next"][name] ^ new_result["next"][name]
            if difference:
                differences[f"reg:{name}"] = differences.get(f"reg:{name}", 0) + bin(difference).count("1")
        for key in sinks:
            difference = (old_model.value(old_result, old_model.sinks[key])
                          ^ new_model.value(new_result, new_model.sinks[key]))
            if difference:
                differences[key] = differences.get(key, 0) + bin(difference).count("1")
    return {"shared": shared, "only_old": only_old, "only_new": only_new, "sinks": sinks,
            "missing_sinks": missing_sinks, "differences": differences, "runs": runs}


# Patch derivation for one changed register

def reverse_index(model):
    return {number: name for name, number in model.index.items()}


def single_input_cells(model, net):
    """Buffers and inverters that a net drives, with their output net and whether they invert"""
    for instance, pin in model.loads.get(net, []):
        if instance == "port":
            continue
        master, pins = model.netlist.instances[instance]
        cell = model.cells[master]
        if cell.kind != "comb" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            continue
        (output, function), = cell.outputs.items()
        if pins.get(output) is None:
            continue
        inverted = eval(compile_function(function, {cell.inputs[0]: "M"}), {"M": 1}) == 0
        if eval(compile_function(function, {cell.inputs[0]: "0"}), {"M": 1}) != int(inverted):
            continue
        yield pins[output], inverted


def signal_nets(model, key, result, depth=3):
    """Nets of the old netlist that carry a source, true and complemented: its own nets first, then through
    buffers and inverters"""
    names = reverse_index(model)
    if key.startswith("reg:"):
        reference = result["state"][key]
    else:
        reference = result["values"][model.sources[key][0][0]]
    found = {}
    frontier = []
    for number, _ in model.sources.get(key, []):
        value = result["values"][number]
        polarity = "true" if value == reference else "complement"
        frontier.append((names[number], polarity))
    for level in range(depth + 1):
        following = []
        for net, polarity in frontier:
            found.setdefault(polarity, net)
            for output, inverted in single_input_cells(model, net):
                following.append((output, polarity if not inverted else
                                  ("complement" if polarity == "true" else "true")))
        frontier = following
    return found


def source_value(model, key, result):
    if key.startswith("reg:"):
        return result["state"][key]
    return result["values"][model.sources[key][0][0]]


def fit(columns, target, mask):
    """Truth table of target over the columns, or None where two patterns disagree; with the count of patterns
    seen in each minterm"""
    size = len(columns)
    table = {}
    seen = {}
    for minterm in range(1 << size):
        selected = mask
        for position, column in enumerate(columns):
            selected &= column if (minterm >> position) & 1 else ~column
        if not selected:
            continue
        ones = selected & target
        zeros = selected & ~target
        if ones and zeros:
            return None, None
        table[minterm] = 1 if ones else 0
        seen[minterm] = bin(selected).count("1")
    return table, seen


def derive(name, old_model, new_model, runs, extra_limit):
    old_register = old_model.registers[name]
    new_register = new_model.registers[name]
    data_net = old_register["pins"].get("D")
    if data_net is None:
        raise PatchError(f"{name}: no D pin in the old netlist")
    old_support = old_model.support(data_net)
    new_support = new_model.support(new_register["pins"]["D"])
    missing = sorted(key for key in new_support if key not in old_model.sources)
    if missing:
        raise PatchError(f"{name}: the new cone reads sources that the old netlist lacks: {missing[:5]}")
    extras = sorted(new_support - old_support)
    shared = sorted(new_support & old_support)
    log(f"{name}: new cone reads {len(new_support)} sources, {len(extras)} of them new: {', '.join(extras)}")

    # Join every run into one column a signal
    def column(function):
        value = 0
        offset = 0
        for patterns, old_result, new_result in runs:
            value |= function(patterns, old_result, new_result) << offset
            offset += patterns.width
        return value, (1 << offset) - 1

    target, mask = column(lambda patterns, old_result, new_result: new_result["next"][name])
    data, _ = column(lambda patterns, old_result, new_result: old_model.value(old_result, data_net))
    values = {key: column(lambda patterns, old_result, new_result: source_value(old_model, key, old_result))[0]
              for key in extras + shared}

    # Smallest set of further sources that makes the new next state a function of the old D and the new sources
    solutions = []
    for count in range(extra_limit + 1):
        for chosen in itertools.combinations(shared, count):
            keys = extras + list(chosen)
            table, seen = fit([data] + [values[key] for key in keys], target, mask)
            if table is not None:
                solutions.append((keys, table, seen))
        if solutions:
            break
    if not solutions:
        raise PatchError(f"{name}: no patch over the old D, the new sources and up to {extra_limit} more")
    if len(solutions) > 1:
        raise PatchError(f"{name}: ambiguous, {len(solutions)} source sets fit: "
                         + "; ".join(", ".join(keys) for keys, _, _ in solutions[:4]))
    keys, table, seen = solutions[0]
    variables = ["D"] + keys
    if len(table) != 1 << len(variables):
        unseen = [minterm for minterm in range(1 << len(variables)) if minterm not in table]
        raise PatchError(f"{name}: incomplete, minterms {unseen} of {variables} were never simulated")
    log(f"{name}: next state is a function of {', '.join(variables)}")
    for minterm in range(1 << len(variables)):
        inputs = " ".join(f"{variable}={(minterm >> position) & 1}" for position, variable in enumerate(variables))
        log(f"  {inputs} -> {table[minterm]} ({seen[minterm]} patterns)")
    return {"register": name, "data_net": data_net, "variables": variables, "table": table, "seen": seen}


# Mapping of a truth table onto spare cell kinds

def kind_functions(cells):
    kinds = {}
    for kind, master in SPARE_KINDS.items():
        cell = cells.get(master)
        if cell is None:
            raise PatchError(f"no Liberty cell {master} for spare kind {kind}")
        (output, function), = cell.outputs.items()
        code = compile_function(function, {pin: f"x[{position}]" for position, pin in enumerate(cell.inputs)})
        kinds[kind] = {"master": master, "inputs": list(cell.inputs), "output": output,
                       "evaluate": eval(f"lambda x, M: {code}")}
    return kinds


def map_table(table, variable_count, signals, kinds, limit):
    """Fewest spare cells that give the table from the signals, a tree of at most limit cells"""
    width = 1 << variable_count
    full = (1 << width) - 1
    target = sum(value << minterm for minterm, value in table.items())
    best = {}
    by_cost = {0: []}
    for name, function in signals:
        if function not in best:
            best[function] = (0, ("signal", name))
            by_cost[0].append(function)
    if target in best:
        return best[target]

    def choices(pins, budget):
        if pins == 0:
            yield (), 0
            return
        for cost in range(budget + 1):
            for function in by_cost.get(cost, []):
                for rest, used in choices(pins - 1, budget - cost):
                    yield (function,) + rest, cost + used

    for cost in range(1, limit + 1):
        by_cost[cost] = []
        for kind, entry in kinds.items():
            for inputs, used in choices(len(entry["inputs"]), cost - 1):
                if used != cost - 1:
                    continue
                function = entry["evaluate"](inputs, full) & full
                if function in best:
                    continue
                best[function] = (cost, ("cell", kind, [best[value][1] for value in inputs]))
                by_cost[cost].append(function)
                if function == target:
                    return best[function]
    raise PatchError(f"no mapping within {limit} spare cells")


def flatten(tree, kinds, cells_out, prefix):
    if tree[0] == "signal":
        return {"net": tree[1]}
    _, kind, inputs = tree
    pins = {}
    for pin, subtree in zip(kinds[kind]["inputs"], inputs):
        pins[pin] = flatten(subtree, kinds, cells_out, prefix)
    name = f"{prefix}{len(cells_out)}"
    cells_out.append({"name": name, "kind": kind, "master": kinds[kind]["master"], "inputs": pins,
                      "output": kinds[kind]["output"]})
    return {"cell": name}


# Patch applied to the old netlist, for the check by simulation

def apply_patch(netlist, ties, patches):
    instances = dict(netlist.instances)
    for tie in ties:
        for end, net in (("from", tie["to"]["net"]), ("to", tie["net"])):
            master, pins = instances[tie[end]["instance"]]
            pins = dict(pins)
            pins[tie[end]["pin"]] = net
            instances[tie[end]["instance"]] = (master, pins)
    for patch in patches:
        def net_of(source):
            return source["net"] if "net" in source else f"{source['cell']}_net"
        for cell in patch["cells"]:
            pins = {pin: net_of(source) for pin, source in cell["inputs"].items()}
            pins[cell["output"]] = net_of({"cell": cell["name"]})
            instances[cell["name"]] = (cell["master"], pins)
        master, pins = instances[patch["register"]]
        pins = dict(pins)
        pins[patch["pin"]] = net_of(patch["result"])
        instances[patch["register"]] = (master, pins)
    patched = Netlist.__new__(Netlist)
    patched.path = netlist.path + " (patched)"
    patched.ranges = netlist.ranges
    patched.inputs = netlist.inputs
    patched.outputs = netlist.outputs
    patched.instances = instances
    return patched


def tcl_word(value):
    text = str(value)
    if re.fullmatch(r"[\w./$:\[\]-]+", text) and "[" not in text:
        return text
    return "{" + text + "}"


def tcl_dict(entries):
    words = []
    for key, value in entries.items():
        if isinstance(value, dict):
            words.append(f"{key} {{{tcl_dict(value)}}}")
        elif isinstance(value, list):
            words.append(f"{key} {{" + " ".join("{" + (tcl_dict(item) if isinstance(item, dict) else str(item)) + "}"
                                             for item in value) + "}")
        else:
            words.append(f"{key} {tcl_word(value)}")
    return " ".join(words)


def write_tcl(path, ties, patches):
    with open(path, "w") as stream:
        stream.write("# Metal fix patch, written by scripts/eco_patch.py\n\n")
        stream.write("set eco_ties {\n")
        for tie in ties:
            stream.write("  {" + tcl_dict({"bit": tie["bit"], "net": tie["net"], "from_instance": tie["from"]["instance"],
                                           "from_pin": tie["from"]["pin"], "to_instance": tie["to"]["instance"],
                                           "to_pin": tie["to"]["pin"], "to_net": tie["to"]["net"]}) + "}\n")
        stream.write("}\n\nset eco_patches {\n")
        for patch in patches:
            cells = [{"name": cell["name"], "kind": cell["kind"], "output": cell["output"],
                      "inputs": {pin: (f"net {tcl_word(source['net'])}" if "net" in source else f"cell {source['cell']}")
                                 for pin, source in cell["inputs"].items()}} for cell in patch["cells"]]
            stream.write("  {" + tcl_dict({"register": patch["register"], "pin": patch["pin"],
                                           "data_net": patch["data_net"]}))
            stream.write(" cells {" + " ".join("{name %s kind %s output %s inputs {%s}}" % (
                cell["name"], cell["kind"], cell["output"],
                " ".join(f"{pin} {{{source}}}" for pin, source in cell["inputs"].items())) for cell in cells) + "}")
            result = patch["result"]
            stream.write(" result {" + (f"net {tcl_word(result['net'])}" if "net" in result else f"cell {result['cell']}")
                         + "}}\n")
        stream.write("}\n")


def main():
    parser = argparse.ArgumentParser(description="Derive a metal fix patch from the old final netlist and the "
                                                 "resynthesized netlist")
    parser.add_argument("--old", required=True, help="final netlist of the release")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--liberty-dir", default=LIBERTY_DIR)
    parser.add_argument("--hold", action="append", default=["scan_en=0", "scan_mode=0"],
                        help="input port held in the functional mode, NAME=VALUE")
    parser.add_argument("--ignore-ports", default="scan_out", help="output ports left out, a regular expression")
    parser.add_argument("--spares", default="spare_", help="instances that are spare cells, a name prefix")
    parser.add_argument("--rounds", type=int, default=16)
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--extra", type=int, default=2, help="most further sources a patch may read")
    parser.add_argument("--cells", type=int, default=3, help="most spare cells a patch may take")
    arguments = parser.parse_args()

    held = {}
    for entry in arguments.hold:
        port, value = entry.split("=")
        held[port] = int(value)
    ignored = re.compile(arguments.ignore_ports)
    spares = re.compile("^" + re.escape(arguments.spares))

    # Read both netlists and the cells they use
    log(f"reading {arguments.old} and {arguments.new}")
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    wanted = {master for master, _ in old.instances.values()} | {master for master, _ in new.instances.values()}
    wanted |= set(SPARE_KINDS.values())
    cells = read_liberty(liberty_files(arguments.liberty_dir), wanted)
    unknown = sorted(wanted - set(cells))
    if unknown:
        raise PatchError(f"no Liberty cell for {unknown[:5]}")
    log(f"{len(old.instances)} and {len(new.instances)} instances, {len(cells)} cell kinds from Liberty")

    # Compare the revision tie cells, then the next states with the new tie values forced in the old netlist
    ties = tie_changes(revision_bits(old, cells), revision_bits(new, cells))
    for tie in ties:
        log(f"revision bit {tie['bit']}: {tie['net']} moves from {tie['from']['instance']} to {tie['to']['instance']}")
    old_model = Model(old, cells, held, ignored, {tie["net"]: tie["value"] for tie in ties})
    new_model = Model(new, cells, held, ignored)
    result = compare(old_model, new_model, arguments.rounds, arguments.width, arguments.seed, spares)
    patterns = arguments.rounds * arguments.width
    log(f"{len(result['shared'])} registers matched by name, {len(result['sinks'])} outputs and macro inputs, "
        f"{patterns} random patterns")
    problems = []
    if result["only_old"] or result["only_new"]:
        problems.append(f"registers in one netlist only: {(result['only_old'] + result['only_new'])[:5]}")
    if result["missing_sinks"]:
        problems.append(f"outputs or macro inputs in one netlist only: {result['missing_sinks'][:5]}")
    changed = sorted(key[4:] for key in result["differences"] if key.startswith("reg:"))
    others = sorted(key for key in result["differences"] if not key.startswith("reg:"))
    if others:
        problems.append(f"outputs or macro inputs differ: {others[:5]}")
    for name in changed:
        log(f"changed: {name}, {result['differences']['reg:' + name]} of {patterns} patterns differ")
    if not changed and not ties:
        problems.append("no difference found")
    if problems:
        raise PatchError("; ".join(problems))

    # Derive and map a patch for each changed register
    kinds = kind_functions(cells)
    patches = []
    for number, name in enumerate(changed):
        derived = derive(name, old_model, new_model, result["runs"], arguments.extra)
        _, old_result, _ = result["runs"][0]
        count = len(derived["variables"])
        full = (1 << (1 << count)) - 1
        signals = []
        for position, variable in enumerate(derived["variables"]):
            function = sum(1 << minterm for minterm in range(1 << count) if (minterm >> position) & 1)
            if variable == "D":
                signals.append((derived["data_net"], function))
                continue
            nets = signal_nets(old_model, variable, old_result)
            if "true" in nets:
                signals.append((nets["true"], function))
            if "complement" in nets:
                signals.append((nets["complement"], full ^ function))
        cost, tree = map_table(derived["table"], count, signals, kinds, arguments.cells)
        mapped = []
        result_source = flatten(tree, kinds, mapped, f"eco{number}_")
        log(f"{name}: {cost} spare cells: " + ", ".join(
            f"{cell['name']} {cell['kind']}(" + ", ".join(
                f"{pin}={source.get('net', source.get('cell'))}" for pin, source in cell["inputs"].items()) + ")"
            for cell in mapped))
        patches.append({"register": name, "pin": "D", "data_net": derived["data_net"],
                        "variables": derived["variables"],
                        "table": {str(minterm): value for minterm, value in sorted(derived["table"].items())},
                        "patterns": {str(minterm): value for minterm, value in sorted(derived["seen"].items())},
                        "cells": mapped, "result": result_source})

    # Check the patched old netlist against the new one on fresh patterns
    patched_model = Model(apply_patch(old, ties, patches), cells, held, ignored)
    check = compare(patched_model, new_model, arguments.rounds, arguments.width, arguments.seed + ":check", spares)
    if check["differences"] or check["only_old"] or check["only_new"]:
        raise PatchError(f"the patched netlist still differs: {sorted(check['differences'])[:5]}")
    log(f"patched netlist matches the new one on {patterns} fresh patterns")

    record = {"old": arguments.old, "new": arguments.new, "patterns": patterns, "seed": arguments.seed,
              "basis": "random simulation; sign-off's equivalence check is the proof",
              "registers_matched": len(result["shared"]), "changed": changed, "ties": ties, "patches": patches}
    with open(arguments.json, "w") as stream:
        json.dump(record, stream, indent=2)
    write_tcl(arguments.tcl, ties, patches)
    log(f"wrote {arguments.json} and {arguments.tcl}: {len(ties)} tie changes, "
        f"{sum(len(patch['cells']) for patch in patches)} spare cells on {len(patches)} registers")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_patch: FAIL {error}", flush=True)
        sys.exit(1)
