#!/usr/bin/env python3
# Writes a copy of a netlist with one connection cut or two swapped, as a bad
# input for the netlist simulations.

import argparse
import re
import sys


def read_chain_list(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                current = int(line.split()[1])
                chains[current] = []
            elif line.strip():
                chains[current].append(line.strip())
    return chains


def instance_lines(lines, name):
    """Returns the first and last line of the instance called name."""
    escaped = re.escape(name)
    start = re.compile(rf"^\s*\S+\s+\\?{escaped}\s*\(")
    for number, line in enumerate(lines):
        if start.match(line):
            last = number
            while not lines[last].rstrip().endswith(");"):
                last += 1
            return number, last
    raise SystemExit(f"make_bad_netlist: no instance {name}")


def pin_net(lines, name, pin):
    first, last = instance_lines(lines, name)
    for line in lines[first:last + 1]:
        match = re.search(rf"\.{pin}\((\\\S+ |[^()]*)\)", line)
        if match:
            return match.group(1)
    raise SystemExit(f"make_bad_netlist: {name} has no pin {pin}")


def set_pin(lines, name, pin, net):
    first, last = instance_lines(lines, name)
    for number in range(first, last + 1):
        changed = re.sub(rf"\.{pin}\((\\\S+ |[^()]*)\)", lambda _: f".{pin}({net})", lines[number])
        if changed != lines[number]:
            lines[number] = changed
            return
    raise SystemExit(f"make_bad_netlist: {name} has no pin {pin}")


def port_driver(lines, port):
    """Returns the instance whose output pin Y drives the port."""
    target = re.compile(rf"\.Y\({re.escape(port)}\)")
    for number, line in enumerate(lines):
        if target.search(line):
            while not re.match(r"^\s*\S+\s+\S+\s*\(", lines[number]):
                number -= 1
            return re.match(r"^\s*\S+\s+\\?(\S+)", lines[number]).group(1)
    raise SystemExit(f"make_bad_netlist: no cell drives {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain-list", help="chain list of the stitch, for the scan cases")
    case = parser.add_mutually_exclusive_group(required=True)
    case.add_argument("--cut-scan", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                      help="leave the scan input of one flop open")
    case.add_argument("--swap-scan", nargs=4, type=int, metavar=("CHAIN", "POSITION", "OTHER_CHAIN", "OTHER_POSITION"),
                      help="swap the scan inputs of two flops")
    case.add_argument("--undriven-output", metavar="PORT", help="leave the output port undriven")
    case.add_argument("--open-register", metavar="INSTANCE", help="leave the data input of a register open")
    case.add_argument("--invert-output", metavar="PORT", help="make the buffer that drives the output port an inverter, or the inverter a buffer")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        lines = handle.read().split("\n")

    if args.cut_scan or args.swap_scan:
        if not args.chain_list:
            raise SystemExit("make_bad_netlist: the scan cases need --chain-list")
        chains = read_chain_list(args.chain_list)
    if args.cut_scan:
        chain, position = args.cut_scan
        flop = chains[chain][position]
        set_pin(lines, flop, "SI", "")
        change = f"scan input of {flop} (chain {chain}, position {position}) left open"
    elif args.swap_scan:
        chain, position, other_chain, other_position = args.swap_scan
        flop = chains[chain][position]
        other = chains[other_chain][other_position]
        net = pin_net(lines, flop, "SI")
        other_net = pin_net(lines, other, "SI")
        set_pin(lines, flop, "SI", other_net)
        set_pin(lines, other, "SI", net)
        change = (f"scan inputs of {flop} (chain {chain}, position {position}) and "
                  f"{other} (chain {other_chain}, position {other_position}) swapped")
    elif args.undriven_output:
        driver = port_driver(lines, args.undriven_output)
        set_pin(lines, driver, "Y", "")
        change = f"output Y of {driver} that drives {args.undriven_output} left open"
    elif args.invert_output:
        driver = port_driver(lines, args.invert_output)
        first, _ = instance_lines(lines, driver)
        changed = re.sub(r"^(\s*)BUF(x\d+)f?_ASAP7_75t_(\w+)", r"\1INV\2_ASAP7_75t_\3", lines[first])
        change = f"buffer {driver} that drives {args.invert_output} made an inverter"
        if changed == lines[first]:
            # A synthesized netlist drives a register's output port through an inverter from QN.
            changed = re.sub(r"^(\s*)INVx\d+_ASAP7_75t_(\w+)", r"\1BUFx2_ASAP7_75t_\2", lines[first])
            change = f"inverter {driver} that drives {args.invert_output} made a buffer"
        if changed == lines[first]:
            raise SystemExit(f"make_bad_netlist: {driver} is neither buffer nor inverter")
        lines[first] = changed
    else:
        set_pin(lines, args.open_register, "D", "")
        change = f"data input of {args.open_register} left open"

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"make_bad_netlist: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
