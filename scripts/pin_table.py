#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

EDGES = [
    ("left", "Left edge (x = 0)"),
    ("top", "Top edge (y = {top})"),
    ("notch_vertical", "Notch, vertical edge (x = {notch_x})"),
    ("notch_horizontal", "Notch, horizontal edge (y = {notch_y})"),
    ("right", "Right edge (x = {right})"),
    ("bottom", "Bottom edge (y = 0)"),
]


def read_def(path):
    units = None
    die = None
    notch = None
    pins = []
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[0] in ("PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
                # Soft and partial blockages (the relief round the notch corner) are not the notch.
                if words[2] != "RECT":
                    continue
                if notch is not None:
                    sys.exit(f"{path}: more than one hard placement blockage, so the notch is not known")
                notch = [int(value) for value in re.findall(r"-?\d+", line)]
            elif section == "PINS" and words[0] == "-":
                pin = {"name": words[1], "shapes": [], "use": "SIGNAL"}
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                if "DIRECTION" in words:
                    pin["direction"] = words[words.index("DIRECTION") + 1]
                pins.append(pin)
            elif section == "PINS" and pin and words[:2] == ["+", "LAYER"]:
                pin["shapes"].append((words[2], [int(value) for value in re.findall(r"-?\d+", " ".join(words[3:]))]))
            elif section == "PINS" and pin and words[0] == "+" and len(words) > 1 and words[1] in ("FIXED", "PLACED"):
                x, y = int(words[3]), int(words[4])
                pin["boxes"] = [(layer, (x + x1, y + y1, x + x2, y + y2)) for layer, (x1, y1, x2, y2) in pin["shapes"]]
                if words[6] != "N":
                    sys.exit(f"{path}: pin {pin['name']} is placed {words[6]}, which this script does not turn")
    if units is None or die is None or notch is None:
        sys.exit(f"{path}: no UNITS, DIEAREA or hard placement blockage")
    return units, die, notch, pins


def edge_of(box, die, notch):
    x1, y1, x2, y2 = box
    if x1 == die[0]:
        return "left"
    if y2 == die[3]:
        return "top"
    if x2 == die[2]:
        return "right"
    if y1 == die[1]:
        return "bottom"
    if x2 == notch[0] and y2 <= notch[3]:
        return "notch_vertical"
    if y1 == notch[3] and x1 >= notch[0]:
        return "notch_horizontal"
    return None


def split_name(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def runs(entries):
    """Pins along one edge, grouped into runs of one bus with rising bits."""
    groups = []
    for position, name, layer in entries:
        bus, bit = split_name(name)
        last = groups[-1] if groups else None
        if last and bit is not None and last["bus"] == bus and last["bits"][-1] == bit - 1 and last["layer"] == layer:
            last["bits"].append(bit)
            last["positions"].append(position)
        else:
            groups.append({"bus": bus, "bits": [bit], "positions": [position], "layer": layer})
    return groups


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--run", required=True, help="the run that made the DEF")
    options = parser.parse_args()

    units, die, notch, pins = read_def(options.def_file)
    um = lambda value: f"{value / units:.3f}"

    # SIGNAL PINS
    by_edge = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin.get("boxes", [])) != 1:
            sys.exit(f"{options.def_file}: pin {pin['name']} has {len(pin.get('boxes', []))} placed shapes, not one")
        layer, box = pin["boxes"][0]
        edge = edge_of(box, die, notch)
        if edge is None:
            sys.exit(f"{options.def_file}: pin {pin['name']} lies on no edge of the L")
        vertical = edge in ("left", "right", "notch_vertical")
        position = (box[1] + box[3]) // 2 if vertical else (box[0] + box[2]) // 2
        by_edge[edge].append((position, pin["name"], layer))

    names = {"top": um(die[3]), "right": um(die[2]), "notch_x": um(notch[0]), "notch_y": um(notch[3])}
    lines = [
        f".. Generated by scripts/pin_table.py from the final DEF of run {options.run}. Do not edit.",
        "",
    ]
    signal_count = 0
    for edge, title in EDGES:
        if edge not in by_edge:
            continue
        entries = sorted(by_edge[edge])
        signal_count += len(entries)
        axis = "y" if edge in ("left", "right", "notch_vertical") else "x"
        rows = []
        for group in runs(entries):
            if group["bits"][0] is None:
                ports = group["bus"]
            elif len(group["bits"]) == 1:
                ports = f"{group['bus']}[{group['bits'][0]}]"
            else:
                ports = f"{group['bus']}[{group['bits'][0]}:{group['bits'][-1]}]"
            steps = sorted({b - a for a, b in zip(group["positions"], group["positions"][1:])})
            pitch = "-" if not steps else um(steps[0]) if len(steps) == 1 else f"{um(steps[0])} to {um(steps[-1])}"
            rows.append([f"``{ports}``", group["layer"], um(group["positions"][0]), um(group["positions"][-1]),
                         len(group["positions"]), pitch])
        heading = title.format(**names)
        lines += [heading, "^" * len(heading), ""]
        lines += table(rows, ["Ports", "Layer", f"First {axis} (um)", f"Last {axis} (um)", "Pins", "Pitch (um)"])
        lines.append("")

    # SUPPLY PINS
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        spans = defaultdict(list)
        for layer, (x1, y1, x2, y2) in pin["boxes"]:
            spans[(layer, x2 - x1, y1, y2)].append((x1 + x2) // 2)
        for (layer, width, y1, y2), centres in sorted(spans.items(), key=lambda item: min(item[1])):
            centres.sort()
            steps = Counter(b - a for a, b in zip(centres, centres[1:]))
            pitch = "-" if not steps else "/".join(um(step) for step in sorted(steps))
            rows.append([pin["name"], layer, um(width), len(centres), um(centres[0]), um(centres[-1]), pitch,
                         f"{um(y1)} to {um(y2)}"])
    if not rows:
        sys.exit(f"{options.def_file}: no supply pins")
    heading = "Supply pins"
    lines += [heading, "^" * len(heading), ""]
    lines += table(rows, ["Net", "Layer", "Width (um)", "Straps", "First x (um)", "Last x (um)", "Pitch (um)", "y (um)"])

    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{options.output}: {signal_count} signal pins on {len(by_edge)} edges, {len(rows)} supply rows")


if __name__ == "__main__":
    main()
