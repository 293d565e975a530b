#!/usr/bin/env python3
"""Derives a functional patch of the routed netlist from the resynthesized one."""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

# Signatures are random simulations of every net from the same values at the
# registers, macro outputs and input ports of both netlists. Half the words
# are unbiased, the rest lean to 1/8 or 7/8 for each input.
WORDS = 8
WORD_BITS = 512
BITS = WORDS * WORD_BITS
MASK = (1 << BITS) - 1
INFORMATIVE = 24

sys.setrecursionlimit(200000)


class PatchError(Exception):
    pass


# LIBERTY

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                text = line.strip()
                if text.startswith("cell (") or text.startswith("cell("):
                    name = text[text.index("(") + 1:text.index(")")].strip().strip('"')
                    cell = {"inputs": [], "outputs": {}, "state": None, "next": None, "icg": False, "sequential": False}
                    cells[name] = cell
                    pin = None
                elif cell is None:
                    continue
                elif re.match(r"(pin|bus)\s*\(", text):
                    pin = text[text.index("(") + 1:text.index(")")].strip().strip('"')
                    cell.setdefault("pins", {})[pin] = None
                elif text.startswith("direction") and pin is not None:
                    direction = text.split(":")[1].strip(" ;")
                    cell["pins"][pin] = direction
                    if direction == "input":
                        cell["inputs"].append(pin)
                    elif direction == "output":
                        cell["outputs"].setdefault(pin, None)
                elif text.startswith("function") and pin is not None and not text.startswith("function_"):
                    cell["outputs"][pin] = text.split(":", 1)[1].strip(' ;"')
                elif re.match(r"(ff|latch)\s*\(", text):
                    cell["sequential"] = True
                    cell["state"] = [name.strip() for name in text[text.index("(") + 1:text.index(")")].split(",")]
                elif text.startswith("next_state") or text.startswith("data_in"):
                    cell["next"] = text.split(":", 1)[1].strip(' ;"')
                elif text.startswith("clock_gating_integrated_cell"):
                    cell["icg"] = True
                    cell["sequential"] = True
    return cells


def compile_function(expression):
    text = expression.replace("'", " ' ")
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*&+|^']|0|1", text)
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
            return "(MASK ^ %s)" % primary()
        if token == "(":
            value = either()
            if take() != ")":
                raise PatchError("bad function " + expression)
            result = value
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = "v[%r]" % token
        while peek() == "'":
            take()
            result = "(MASK ^ %s)" % result
        return result

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = "(%s & %s)" % (value, primary())
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = "(%s ^ %s)" % (value, product())
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = "(%s | %s)" % (value, exclusive())
        return value

    body = either()
    if position != len(tokens):
        raise PatchError("bad function " + expression)
    return eval("lambda v: " + body, {"MASK": MASK})


# VERILOG

class Netlist:
    def __init__(self):
        self.ports = {}          # bit name -> direction
        self.instances = {}      # name -> (cell, {pin bit -> net})
        self.aliases = {}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    widths = {}
    statements = re.findall(r"(?:\\\S+\s|[^;\\])+;", text)
    for statement in statements:
        body = statement.strip().rstrip(";").strip()
        match = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.*)", body, re.S)
        if match:
            kind = match.group(1)
            names = [clean(name) for name in re.findall(r"\\\S+|[^,\s]+", match.group(5))]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    widths[name] = (high, low)
                    bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                if kind != "wire":
                    for bit in bits:
                        netlist.ports[bit] = kind
            continue
        if body.startswith("module") or body.startswith("endmodule"):
            continue
        match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", body, re.S)
        if match:
            left = expand(match.group(1), widths)
            right = expand(match.group(2), widths)
            for target, source in zip(left, right):
                netlist.aliases[target] = source
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", body, re.S)
        if not match:
            continue
        cell = match.group(1)
        name = clean(match.group(2))
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
            bits = expand(value, widths)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
        netlist.instances[name] = (cell, pins)
    return netlist


def expand(value, widths):
    value = value.strip()
    if not value:
        return []
    if value.startswith("{"):
        parts = re.findall(r"\\\S+|[^,{}\s]+(?:\s*\[[^\]]*\])?", value[1:-1])
        bits = []
        for part in parts:
            bits.extend(expand(part, widths))
        return bits
    match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", value)
    if match:
        width = int(match.group(1))
        number = int(match.group(3), 2 if match.group(2) == "b" else 16)
        return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(width))]
    name = clean(value)
    match = re.fullmatch(r"(.*?)\s*\[(\d+)\]", name)
    if match and not name.startswith("\\"):
        return ["%s[%s]" % (clean(match.group(1)), match.group(2))]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    return [name]


# GRAPH

class Graph:
    """Drivers, loads and signatures of one netlist."""

    def __init__(self, netlist, cells, shared):
        self.netlist = netlist
        self.cells = cells
        self.shared = shared
        self.driver = {}
        self.loads = defaultdict(list)
        alias = {}
        for target, source in netlist.aliases.items():
            alias[target] = source
        self.alias = alias
        for name, (cell, pins) in netlist.instances.items():
            info = None if is_macro(cell) else cells.get(cell)
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if info is None:
                    if cell.startswith("fakeram"):
                        if pin.startswith("rd_out"):
                            self.driver[net] = (name, pin)
                        else:
                            self.loads[net].append((name, pin))
                    continue
                base = pin.split("[")[0]
                if base in info["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.signature = {}
        self.support = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def kind(self, name):
        cell = self.netlist.instances[name][0]
        if is_macro(cell):
            return "macro"
        info = self.cells.get(cell)
        if info is None:
            return "unknown"
        if info["icg"]:
            return "icg"
        if info["sequential"]:
            return "register"
        if not info["outputs"]:
            return "physical"
        return "logic"

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.signature[current] = MASK if current == "1'b1" else 0
                self.support[current] = 0
                stack.pop()
                continue
            if current not in self.driver:
                key = ("port", current) if self.netlist.ports.get(current) == "input" else ("undriven", current)
                self.start(current, key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            kind = self.kind(name)
            if kind == "macro":
                self.start(current, ("macro", name, pin))
                stack.pop()
                continue
            cell, pins = self.netlist.instances[name]
            info = self.cells[cell]
            if kind in ("register", "icg"):
                self.start_register(name, cell, pins, info)
                stack.pop()
                continue
            missing = [pins[input_pin] for input_pin in info["inputs"] if input_pin in pins and pins[input_pin] not in self.signature]
            if missing:
                stack.extend(missing)
                continue
            values = {}
            support = 0
            for input_pin in info["inputs"]:
                source = pins.get(input_pin)
                values[input_pin] = self.signature[source] if source is not None else 0
                support |= self.support[source] if source is not None else 0
            for output_pin, function in info["outputs"].items():
                if output_pin in pins:
                    self.signature[pins[output_pin]] = self.compiled(cell, output_pin)(values)
                    self.support[pins[output_pin]] = support
            stack.pop()

    def compiled(self, cell, pin):
        key = (cell, pin)
        if key not in self.shared["functions"]:
            self.shared["functions"][key] = compile_function(self.cells[cell]["outputs"][pin])
        return self.shared["functions"][key]

    def start(self, net, key):
        value, bit = self.shared_value(key)
        self.signature[net] = value
        self.support[net] = 1 << bit

    def shared_value(self, key):
        values = self.shared["values"]
        if key not in values:
            seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
            rng = random.Random(seed)
            value = 0
            for word in range(WORDS):
                bits = rng.getrandbits(WORD_BITS)
                if word >= WORDS // 2:
                    lean = rng.choice((1, 7))
                    second = rng.getrandbits(WORD_BITS)
                    third = rng.getrandbits(WORD_BITS)
                    bits = bits & second & third if lean == 1 else bits | second | third
                value |= bits << (word * WORD_BITS)
            values[key] = (value, len(values))
        return values[key]

    def start_register(self, name, cell, pins, info):
        key = ("register", register_key(name))
        value, bit = self.shared_value(key)
        state = {}
        if info["icg"]:
            for pin in info["outputs"]:
                if pin in pins:
                    self.signature[pins[pin]] = value
                    self.support[pins[pin]] = 1 << bit
            return
        inputs = {pin: 0 for pin in info["inputs"]}
        for pin in info["inputs"]:
            if pin.startswith("D"):
                inputs[pin] = value
        next_state = compile_function(info["next"])(inputs) if info["next"] else value
        names = info["state"] or ["IQ", "IQN"]
        state[names[0]] = next_state
        if len(names) > 1:
            state[names[1]] = MASK ^ next_state
        for pin, function in info["outputs"].items():
            if pin in pins:
                self.signature[pins[pin]] = compile_function(function)(state)
                self.support[pins[pin]] = 1 << bit


def is_macro(cell):
    return cell.startswith("fakeram")


def register_key(name):
    return name.split("$_")[0]


def data_pin(info):
    for pin in info["inputs"]:
        if pin == "D":
            return pin
    return None


# CLOCK PATHS

def clock_path(graph, net):
    """Root clock net (a port) and the clock gates, from a clock pin upwards."""
    gates = []
    for _ in range(200):
        if net not in graph.driver:
            return net, gates
        name, pin = graph.driver[net]
        cell, pins = graph.netlist.instances[name]
        info = graph.cells.get(cell)
        if info is None:
            raise PatchError("clock net %s driven by macro %s" % (net, name))
        if info["icg"]:
            gates.append(name)
            net = pins["CLK"]
        elif len(info["inputs"]) == 1:
            net = pins[info["inputs"][0]]
        else:
            raise PatchError("clock net %s driven by logic %s" % (net, name))
    raise PatchError("clock path too deep at " + net)


def enable_signature(graph, gates):
    value = MASK
    support = 0
    for gate in gates:
        cell, pins = graph.netlist.instances[gate]
        net = pins["ENA"]
        graph.evaluate(net)
        value &= graph.signature[net]
        support |= graph.support[net]
    return value, support


def informative(value):
    ones = bin(value).count("1")
    return INFORMATIVE <= ones <= BITS - INFORMATIVE


# PATCH

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="edits for the layout session")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    shared = {"values": {}, "functions": {}}
    old = Graph(read_netlist(args.old), cells, shared)
    new = Graph(read_netlist(args.new), cells, shared)
    for graph in (old, new):
        unknown = {cell for cell, _ in graph.netlist.instances.values() if cell not in cells and not cell.startswith("fakeram")}
        if unknown:
            raise PatchError("cells without a Liberty view: %s" % sorted(unknown)[:10])

    # scan_en is held low in both netlists.
    shared["values"][("port", "scan_en")] = (0, len(shared["values"]))

    report = []

    # REGISTERS BY NAME
    old_registers = {}
    new_registers = {}
    for graph, table in ((old, old_registers), (new, new_registers)):
        for name in graph.netlist.instances:
            if graph.kind(name) == "register":
                key = register_key(name)
                if key in table:
                    raise PatchError("two registers named %s" % key)
                table[key] = name

    # ENDPOINTS
    # Register data and clock gating, macro inputs and output ports, each
    # compared by signature with its namesake in the routed netlist.
    changed = []
    added = []
    for key, new_name in sorted(new_registers.items()):
        new_cell, new_pins = new.netlist.instances[new_name]
        pin = data_pin(cells[new_cell])
        if key not in old_registers:
            added.append(key)
            continue
        old_name = old_registers[key]
        old_cell, old_pins = old.netlist.instances[old_name]
        new.evaluate(new_pins[pin])
        old.evaluate(old_pins[pin])
        new_root, new_gates = clock_path(new, new_pins["CLK"])
        old_root, old_gates = clock_path(old, old_pins["CLK"])
        new_enable = enable_signature(new, new_gates)
        old_enable = enable_signature(old, old_gates)
        # The next state is the data where the clock gates pass the edge,
        # else the register's own value.
        own = old.shared_value(("register", key))[0]
        new_next = (new_enable[0] & new.signature[new_pins[pin]]) | (~new_enable[0] & own & MASK)
        old_next = (old_enable[0] & old.signature[old_pins[pin]]) | (~old_enable[0] & own & MASK)
        clock_same = new_root == old_root and new_enable[0] == old_enable[0]
        if new_root != old_root or new_next != old_next:
            changed.append((key, True, not clock_same))
    removed = [key for key in old_registers if key not in new_registers]

    macro_changes = []
    for name, (cell, pins) in new.netlist.instances.items():
        if not cell.startswith("fakeram"):
            continue
        if name not in old.netlist.instances:
            raise PatchError("macro %s is not in the routed netlist" % name)
        old_pins = old.netlist.instances[name][1]
        for pin, net in sorted(pins.items()):
            if pin.startswith("rd_out") or pin == "clk":
                continue
            new.evaluate(net)
            old.evaluate(old_pins[pin])
            if new.signature[net] != old.signature[old_pins[pin]]:
                macro_changes.append((name, pin))

    port_changes = []
    for port, direction in sorted(new.netlist.ports.items()):
        if direction != "output" or port.startswith("scan_out"):
            continue
        new_net = new.resolve(port)
        old_net = old.resolve(port)
        new.evaluate(new_net)
        old.evaluate(old_net)
        if new.signature[new_net] != old.signature[old_net]:
            port_changes.append(port)

    # OLD NETS BY FUNCTION
    # A net of the routed netlist stands for a new net of the same signature
    # and the same support. Clock nets and flat signatures are left out.
    clock_nets = set()
    for name, (cell, pins) in old.netlist.instances.items():
        info = None if is_macro(cell) else cells.get(cell)
        if info and (info["sequential"]):
            for pin in ("CLK",):
                if pin in pins:
                    net = pins[pin]
                    for _ in range(200):
                        clock_nets.add(net)
                        if net not in old.driver:
                            break
                        driver, _pin = old.driver[net]
                        dcell, dpins = old.netlist.instances[driver]
                        dinfo = None if is_macro(dcell) else cells.get(dcell)
                        if dinfo is None or dinfo["sequential"] or len(dinfo["inputs"]) != 1:
                            break
                        net = dpins[dinfo["inputs"][0]]
    by_function = {}
    for net in list(old.driver):
        if net in clock_nets:
            continue
        name, pin = old.driver[net]
        kind = old.kind(name)
        if kind not in ("logic", "register", "macro"):
            continue
        # Buffer and inverter outputs are not reused: the routed netlist's
        # hold buffers sit there, and a new inverter off the register costs
        # one cell against their delay on every new path.
        if kind == "logic" and len(cells[old.netlist.instances[name][0]]["inputs"]) == 1:
            continue
        old.evaluate(net)
        value = old.signature[net]
        if not informative(value):
            continue
        key = (value, old.support[net])
        # Prefer a register or macro output, then a buffered copy of a port.
        rank = 0 if kind in ("register", "macro") else (2 if net in old.netlist.ports else 1)
        if key not in by_function or rank < by_function[key][0]:
            by_function[key] = (rank, net)

    # CONE COPY
    mapped = {}
    new_instances = {}
    new_nets = set()
    prefix = args.prefix

    def new_net_name(net):
        return prefix + re.sub(r"[^A-Za-z0-9_]", "_", net)

    def map_net(net):
        if net in mapped:
            return mapped[net]
        if net in ("1'b0", "1'b1"):
            raise PatchError("constant %s reaches a copied gate directly" % net)
        new.evaluate(net)
        if net not in new.driver:
            if new.netlist.ports.get(net) == "input":
                key = (new.signature[net], new.support[net])
                result = by_function[key][1] if key in by_function else old.resolve(net)
                mapped[net] = result
                return result
            raise PatchError("undriven net %s in the new netlist" % net)
        name, pin = new.driver[net]
        kind = new.kind(name)
        if kind == "macro":
            result = old.netlist.instances[name][1][pin]
            mapped[net] = result
            return result
        if kind == "register":
            key = register_key(name)
            if key in old_registers:
                result = old.netlist.instances[old_registers[key]][1].get(pin)
                if result is None:
                    raise PatchError("register %s has no pin %s in the routed netlist" % (key, pin))
                mapped[net] = result
                return result
        if kind == "logic":
            key = (new.signature[net], new.support[net])
            if informative(new.signature[net]) and key in by_function:
                result = by_function[key][1]
                mapped[net] = result
                return result
        # Copy the driver.
        result = new_net_name(net)
        mapped[net] = result
        new_nets.add(result)
        copy_instance(name)
        return result

    def copy_instance(name):
        if name in new_instances:
            return
        cell, pins = new.netlist.instances[name]
        kind = new.kind(name)
        # Registers keep the names of the new netlist, which the checks match.
        instance = name if kind == "register" else prefix + re.sub(r"[^A-Za-z0-9_.\[\]]", "_", name)
        entry = {"name": instance, "cell": cell, "kind": kind, "pins": {}}
        new_instances[name] = entry
        info = cells[cell]
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base in info["outputs"]:
                if net not in mapped:
                    mapped[net] = new_net_name(net)
                    new_nets.add(mapped[net])
                entry["pins"][pin] = mapped[net]
        if kind in ("register", "icg"):
            return
        for pin in info["inputs"]:
            if pin in pins:
                entry["pins"][pin] = constant_or_map(pins[pin])

    def constant_or_map(net):
        if net in ("1'b0", "1'b1"):
            return net
        return map_net(net)

    old_gates = {}
    for name, (old_cell, old_pins) in old.netlist.instances.items():
        if old.kind(name) != "icg":
            continue
        old_root, upper = clock_path(old, old_pins["CLK"])
        if upper:
            continue
        old.evaluate(old_pins["ENA"])
        old_gates.setdefault((old_root, old.signature[old_pins["ENA"]]), old_pins["GCLK"])
    clock_requests = []

    def clock_source(clock_net):
        """A root port, the output of a clock gate of the routed netlist with
        the same enable, or that of a copied gate."""
        root, gates = clock_path(new, clock_net)
        if not gates:
            return ("root", old.resolve(root))
        if len(gates) > 1:
            raise PatchError("nested clock gates at %s" % clock_net)
        gate = gates[0]
        cell, pins = new.netlist.instances[gate]
        new.evaluate(pins["ENA"])
        key = (old.resolve(root), new.signature[pins["ENA"]])
        if key in old_gates:
            return ("gate", old_gates[key])
        if gate not in new_instances:
            copy_instance(gate)
            entry = new_instances[gate]
            entry["pins"]["ENA"] = constant_or_map(pins["ENA"])
            clock_requests.append((entry["name"], ("root", old.resolve(root))))
        return ("gate", new_instances[gate]["pins"]["GCLK"])

    # New registers and registers whose clock gating changed are placed as
    # new cells with their data cones.
    for key in added:
        name = new_registers[key]
        copy_instance(name)
    for key in added:
        name = new_registers[key]
        cell, pins = new.netlist.instances[name]
        entry = new_instances[name]
        entry["pins"][data_pin(cells[cell])] = constant_or_map(pins[data_pin(cells[cell])])
        clock_requests.append((entry["name"], clock_source(pins["CLK"])))

    reconnects = []
    for key, data_changed, clock_changed in changed:
        old_name = old_registers[key]
        new_name = new_registers[key]
        cell, pins = new.netlist.instances[new_name]
        pin = data_pin(cells[cell])
        if data_changed:
            reconnects.append((old_name, pin, constant_or_map(pins[pin])))
        if clock_changed:
            clock_requests.append((old_name, clock_source(pins["CLK"])))

    for name, pin in macro_changes:
        reconnects.append((name, pin, constant_or_map(new.netlist.instances[name][1][pin])))

    port_edits = []
    for port in port_changes:
        target = constant_or_map(new.resolve(port))
        old_net = old.resolve(port)
        driver = old.driver.get(old_net)
        loads = old.loads.get(old_net, [])
        if driver is not None:
            dcell, dpins = old.netlist.instances[driver[0]]
            dinfo = cells[dcell]
            if len(dinfo["inputs"]) == 1 and dinfo["outputs"].get(driver[1]) == dinfo["inputs"][0] and not loads:
                reconnects.append((driver[0], dinfo["inputs"][0], target))
                continue
        port_edits.append((port, target))

    # DEAD GATES
    # Loads left after the edits; a cell of the routed netlist with no
    # loaded output is dead, and so are the cells that fed only it. Scan
    # inputs count as no load. Dead logic stays placed, and a removed
    # register goes and is bridged in its chain.
    load_count = defaultdict(int)
    scan_count = defaultdict(int)
    for net, loads in old.loads.items():
        for name, pin in loads:
            load_count[net] += 1
            if pin == "SI":
                scan_count[net] += 1
    for net in old.netlist.ports:
        if old.netlist.ports[net] == "output":
            load_count[old.resolve(net)] += 1
    released = []
    for name, pin, target in reconnects:
        net = old.netlist.instances[name][1].get(pin)
        if net is not None:
            load_count[net] -= 1
            released.append(net)
    for port, target in port_edits:
        load_count[old.resolve(port)] -= 1
        released.append(old.resolve(port))
    for entry in new_instances.values():
        for pin, net in entry["pins"].items():
            if pin.split("[")[0] not in cells[entry["cell"]]["outputs"]:
                load_count[net] += 1
    for name, pin, target in reconnects:
        load_count[target] += 1
    for port, target in port_edits:
        load_count[target] += 1

    removable = {"logic", "register", "icg"}
    removed_keys = set(removed)
    queue = [old.driver[net][0] for net in released if net in old.driver]
    queue += [old_registers[key] for key in removed]
    dead = set()
    while queue:
        name = queue.pop()
        kind = old.kind(name)
        if name in dead or kind not in removable:
            continue
        cell, pins = old.netlist.instances[name]
        info = cells[cell]
        outputs = [net for pin, net in pins.items() if pin.split("[")[0] in info["outputs"]]
        if kind == "register":
            if register_key(name) not in removed_keys:
                continue
            if any(load_count[net] - scan_count[net] > 0 for net in outputs):
                continue
        elif any(load_count[net] > 0 for net in outputs):
            continue
        dead.add(name)
        for pin, net in pins.items():
            if pin.split("[")[0] in info["outputs"]:
                continue
            load_count[net] -= 1
            if net in old.driver and load_count[net] <= 0:
                queue.append(old.driver[net][0])
    stranded = [key for key in removed if old_registers[key] not in dead]
    if stranded:
        raise PatchError("removed registers still loaded: %s" % stranded[:10])

    # Chains around removed flops.
    bridges = []
    for name in sorted(dead):
        if old.kind(name) != "register":
            continue
        pins = old.netlist.instances[name][1]
        if "SI" not in pins:
            continue
        for load_name, load_pin in old.loads.get(pins.get("QN"), []):
            if load_pin == "SI":
                bridges.append((load_name, pins["SI"]))

    # PATCH FILE
    def tcl(word):
        return "{" + word + "}"

    with open(args.patch, "w") as handle:
        for net in sorted(new_nets):
            handle.write("net %s\n" % tcl(net))
        for entry in sorted(new_instances.values(), key=lambda entry: entry["name"]):
            handle.write("inst %s %s %s\n" % (tcl(entry["name"]), entry["cell"], entry["kind"]))
        for entry in sorted(new_instances.values(), key=lambda entry: entry["name"]):
            for pin, net in sorted(entry["pins"].items()):
                if entry["kind"] == "icg" and pin == "SE":
                    continue
                handle.write("connect %s %s %s\n" % (tcl(entry["name"]), tcl(pin), tcl(net)))
        for name, pin, target in reconnects:
            handle.write("connect %s %s %s\n" % (tcl(name), tcl(pin), tcl(target)))
        for port, target in port_edits:
            handle.write("port %s %s\n" % (tcl(port), tcl(target)))
        for name, source in clock_requests:
            handle.write("clock %s %s %s\n" % (tcl(name), tcl(source[0]), tcl(source[1])))
        for name, net in bridges:
            handle.write("connect %s SI %s\n" % (tcl(name), tcl(net)))
        for name in sorted(dead):
            handle.write("%s %s\n" % ("remove" if old.kind(name) == "register" else "dead", tcl(name)))

    counts = defaultdict(int)
    for entry in new_instances.values():
        counts[entry["kind"]] += 1
    report.append("registers: %d in the routed netlist, %d in the new one" % (len(old_registers), len(new_registers)))
    report.append("registers added: %d" % len(added))
    for key in added:
        report.append("  added %s" % key)
    report.append("registers changed: %d (data %d, clock gating %d)" % (
        len(changed), sum(1 for entry in changed if entry[1]), sum(1 for entry in changed if entry[2])))
    for key, data_changed, clock_changed in changed:
        report.append("  changed %s%s%s" % (key, " data" if data_changed else "", " clock" if clock_changed else ""))
    report.append("registers removed: %d" % len(removed))
    for key in removed:
        report.append("  removed %s" % key)
    report.append("macro pins changed: %d" % len(macro_changes))
    for name, pin in macro_changes:
        report.append("  macro %s/%s" % (name, pin))
    report.append("output ports changed: %d" % len(port_changes))
    for port in port_changes:
        report.append("  port %s" % port)
    report.append("cells added: %d (%s)" % (len(new_instances), ", ".join("%s %d" % item for item in sorted(counts.items()))))
    report.append("nets added: %d" % len(new_nets))
    report.append("nets reused from the routed netlist: %d" % len({net for net in mapped.values() if net not in new_nets}))
    report.append("dead cells: %d" % len(dead))
    report.append("chain bridges: %d" % len(bridges))
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print("eco patch: %s" % error, file=sys.stderr)
        sys.exit(1)
