#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+|[^()\s])*)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*$")
PORT_BUS = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Returns cell masters, pin nets and the loads of each net."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    module_start = text.find("module ")
    if module_start < 0:
        raise SystemExit(f"scan chain walk: no module in {path}")
    header_end = text.find(";", module_start)
    masters = {}
    pins = {}
    loads = defaultdict(list)
    ports = {}
    for statement in text[header_end + 1:].split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire ", "endmodule")):
            continue
        assignment = ASSIGN.match(statement)
        if assignment:
            name = f"assign {len(masters)}"
            masters[name] = "assign"
            target, source = (plain(net) for net in assignment.groups())
            pins[name] = {"A": source, "Y": target}
            loads[source].append((name, "A"))
            continue
        if statement.startswith("assign "):
            continue
        port = PORT_BUS.match(statement)
        if port:
            direction, high, low, name = port.groups()
            ports[plain(name)] = (direction, int(high) if high else None)
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise SystemExit(f"scan chain walk: cannot parse '{statement[:120]}'")
        master, name, body = instance.groups()
        name = plain(name)
        masters[name] = master
        connections = {}
        for pin, net in PIN.findall(body):
            connections[pin] = plain(net) if net else None
        pins[name] = connections
        if SCAN_FLOP.match(master) or BUFFER.match(master) or INVERTER.match(master):
            for pin, net in connections.items():
                if net and pin in ("SI", "A"):
                    loads[net].append((name, pin))
    return masters, pins, loads, ports


def read_chain_list(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("chain "):
                fields = line.split()
                if len(fields) != 4:
                    raise SystemExit(f"scan chain walk: {path}:{number}: cannot parse '{line.strip()}'")
                current = int(fields[1])
                chains[current] = {"clock": fields[2], "listed": int(fields[3]), "flops": []}
            elif line.strip():
                if current is None:
                    raise SystemExit(f"scan chain walk: {path}:{number}: flop before any chain")
                chains[current]["flops"].append(line.strip())
    return chains


def walk_link(start, target, masters, pins, loads):
    """Searches from net start through buffers and inverters for the target,
    a flop's SI pin (instance name) or an output port net. Returns the number
    of inverters on the way, or None when the target is not reached."""
    frontier = [(start, 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == target:
            return inversions
        for name, pin in loads.get(net, []):
            master = masters[name]
            if pin == "SI" and name == target:
                return inversions
            if pin == "A" and (master == "assign" or BUFFER.match(master)):
                output = pins[name].get("Y")
                if output:
                    frontier.append((output, inversions))
            elif pin == "A" and INVERTER.match(master):
                output = pins[name].get("Y")
                if output:
                    frontier.append((output, inversions + 1))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_list")
    parser.add_argument("header", help="SystemVerilog include written for the testbench")
    args = parser.parse_args()

    masters, pins, loads, ports = read_netlist(args.netlist)
    chains = read_chain_list(args.chain_list)
    if "scan_in" not in ports or "scan_out" not in ports:
        raise SystemExit("scan chain walk: the netlist has no scan_in or scan_out bus")
    port_count = ports["scan_out"][1] + 1
    problems = []

    # CHAIN LIST AGAINST NETLIST
    scan_flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    if sorted(chains) != list(range(port_count)):
        problems.append(f"chain list has chains {sorted(chains)}, the netlist {port_count} scan ports")
    for index, chain in sorted(chains.items()):
        if chain["listed"] != len(chain["flops"]):
            problems.append(f"chain {index}: header gives {chain['listed']} flops, {len(chain['flops'])} listed")
    unknown = [flop for flop in listed if flop not in scan_flops]
    if unknown:
        problems.append(f"{len(unknown)} listed flops are not scan flops of the netlist, first {unknown[0]}")
    if len(set(listed)) != len(listed):
        problems.append(f"{len(listed) - len(set(listed))} flops are listed twice")
    unlisted = scan_flops - set(listed)
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops are in no chain, first {sorted(unlisted)[0]}")

    # LINKS
    lengths = []
    inverts = []
    for index in range(port_count):
        flops = chains.get(index, {"flops": []})["flops"]
        inversions = 0
        net = f"scan_in[{index}]"
        for position, target in enumerate(flops + [f"scan_out[{index}]"]):
            found = walk_link(net, target, masters, pins, loads) if net else None
            if found is None:
                problems.append(f"chain {index}: link {position} does not reach {target}")
            else:
                inversions += found
            if target in pins:
                inversions += 1
                net = pins[target].get("QN")
        lengths.append(len(flops))
        inverts.append(inversions % 2)

    with open(args.header, "w") as header:
        header.write("// Written by scripts/scan_chain_walk.py from the chain list and the netlist.\n")
        header.write(f"localparam int CHAIN_COUNT = {port_count};\n")
        # A slice has one pipeline and a scalar status_valid.
        header.write(f"localparam int PIPELINES = {(ports['status_valid'][1] or 0) + 1};\n")
        header.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(map(str, lengths)) + "};\n")
        header.write("localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{" + ", ".join(map(str, inverts)) + "};\n")

    print(f"scan chain walk: {port_count} chains, {len(listed)} flops listed, "
          f"{len(scan_flops)} scan flops in the netlist, lengths {min(lengths)} to {max(lengths)}, "
          f"{sum(inverts)} chains invert")
    for problem in problems[:20]:
        print(f"scan chain walk: {problem}")
    if problems:
        print(f"FAIL scan chain walk: {len(problems)} problems")
        return 1
    print("PASS scan chain walk")
    return 0


if __name__ == "__main__":
    sys.exit(main())
