#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys


class CountError(Exception):
    pass


# DEF

def statements(lines, section):
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if start is None and words[:1] == [section] and words[-1:] == [";"]:
            start = index
            declared = int(words[1])
        elif start is not None and words[:2] == ["END", section]:
            break
    else:
        raise CountError("no complete %s section" % section)
    found = []
    text = []
    for line in lines[start + 1:index]:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            found.append(" ".join(text))
            text = []
    if text:
        raise CountError("%s: statement without its end: %s" % (section, " ".join(text)[:200]))
    if len(found) != declared:
        raise CountError("%s: %d statements read, %d declared" % (section, len(found), declared))
    return found


def read_def(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    units = [line.split()[3] for line in lines[:100] if line.startswith("UNITS DISTANCE MICRONS")]
    if not units:
        raise CountError("%s: no UNITS DISTANCE MICRONS line" % path)
    cells = {}
    for text in statements(lines, "COMPONENTS"):
        words = text.split()
        if words[0] != "-" or len(words) < 3:
            raise CountError("%s: component not understood: %s" % (path, text[:200]))
        place = ""
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            place = " ".join(words[at + 1:at + 6])
        cells[words[1]] = (words[2], place)
    nets = {}
    for text in statements(lines, "NETS"):
        words = text.split()
        if words[0] != "-" or len(words) < 2:
            raise CountError("%s: net not understood: %s" % (path, text[:200]))
        pins = []
        position = 2
        while position < len(words) and words[position] == "(":
            if position + 3 >= len(words) or words[position + 3] != ")":
                raise CountError("%s: pin of net %s not understood" % (path, words[1]))
            pins.append((words[position + 1], words[position + 2]))
            position += 4
        wires = []
        if " + ROUTED " in text:
            routing = text.split(" + ROUTED ", 1)[1].rstrip(" ;")
            if " + " in routing:
                raise CountError("%s: net %s: statement after its wires" % (path, words[1]))
            wires = sorted(part.strip() for part in routing.split(" NEW "))
        nets[words[1]] = (sorted(pins), wires)
    return cells, nets, int(units[0])


def wire_length(wires):
    total = 0
    for part in wires:
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part)
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            total += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
    return total


def read_names(path):
    try:
        with open(path) as handle:
            return [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise CountError("cannot read %s: %s" % (path, error.strerror))


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.file_digest(handle, "sha256").hexdigest()


def signoff_figure(path, layouts):
    try:
        with open(path) as handle:
            report = json.load(handle)
        figure = report["checks"]["frozen"]["figures"]["nets_rerouted"]["value"]
        inputs = set(report["inputs"].values())
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise CountError("no nets_rerouted figure of the frozen check in %s (%s)" % (path, error))
    for layout in layouts:
        if digest(layout) not in inputs:
            raise CountError("%s was made from another %s" % (path, layout))
    return figure


# COUNT

def count(arguments):
    start_cells, start_nets, start_units = read_def(arguments.start)
    final_cells, final_nets, units = read_def(arguments.final)
    if start_units != units:
        raise CountError("the two layouts have different units")

    new_cells = read_names(arguments.new_cells)
    wrong = [name for name in new_cells if name in start_cells or name not in final_cells]
    if wrong:
        raise CountError("%d names of %s are not new cells of the final layout, such as %s"
                         % (len(wrong), arguments.new_cells, wrong[0]))
    new_nets = read_names(arguments.new_nets)
    wrong = [name for name in new_nets if start_nets.get(name, (None, []))[1]]
    if wrong:
        raise CountError("%d names of %s are wired start nets, such as %s" % (len(wrong), arguments.new_nets, wrong[0]))
    fault_nets = set(read_names(arguments.fault_nets))
    wrong = sorted(fault_nets - set(final_nets))
    if wrong:
        raise CountError("%d names of %s are not nets of the final layout, such as %s"
                         % (len(wrong), arguments.fault_nets, wrong[0]))

    changed_cells = {name for name, cell in start_cells.items() if final_cells.get(name) != cell}
    groups = {"new": [], "pins": [], "fault": [], "untouched": []}
    held = 0
    for name, (pins, wires) in final_nets.items():
        if name not in start_nets:
            if wires:
                groups["new"].append(name)
            continue
        start_pins, start_wires = start_nets[name]
        touched = pins != start_pins or any(cell in changed_cells for cell, _ in pins)
        if wires == start_wires:
            held += 1
        elif touched:
            groups["pins"].append(name)
        elif name in fault_nets:
            groups["fault"].append(name)
        else:
            groups["untouched"].append(name)
    gone = [name for name, (_, wires) in start_nets.items() if wires and name not in final_nets]
    growth = sorted(((wire_length(final_nets[name][1]) - wire_length(start_nets[name][1])) / units, name)
                    for name in groups["untouched"])[::-1]
    rerouted = sum(len(names) for names in groups.values())
    figure = signoff_figure(arguments.signoff, [arguments.start, arguments.final])

    lines = [
        "rerouted nets %d" % rerouted,
        "new nets with wires %d" % len(groups["new"]),
        "start nets with a new or moved pin %d" % len(groups["pins"]),
        "start nets named by a router fault %d" % len(groups["fault"]),
        "untouched start nets rerouted %d" % len(groups["untouched"]),
        "start nets with the same wires %d" % held,
        "wired start nets gone %d" % len(gone),
        "sign-off nets_rerouted %d" % figure,
    ]
    if growth:
        lines.insert(7, "largest wire growth of an untouched start net %.2f um (%s)" % growth[0])
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    with open(arguments.untouched, "w") as listing:
        listing.write("".join("%s %.2f\n" % (name, added) for added, name in growth))
    print("\n".join(lines))
    if rerouted != figure:
        raise CountError("%d rerouted nets counted, sign-off counted %d" % (rerouted, figure))


def main():
    parser = argparse.ArgumentParser(description="Sorts the nets that the ECO rerouted by why they were rerouted.")
    parser.add_argument("--start", required=True, help="start layout (DEF)")
    parser.add_argument("--final", required=True, help="final layout of the ECO (DEF)")
    parser.add_argument("--new-cells", required=True)
    parser.add_argument("--new-nets", required=True)
    parser.add_argument("--fault-nets", required=True)
    parser.add_argument("--signoff", required=True, help="report.json of a sign-off run with the frozen check")
    parser.add_argument("--report", required=True)
    parser.add_argument("--untouched", required=True, help="list of the untouched start nets rerouted")
    arguments = parser.parse_args()
    try:
        count(arguments)
    except CountError as error:
        print("FAIL eco net count: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
