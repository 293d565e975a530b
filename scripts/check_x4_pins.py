#!/usr/bin/env python3
"""Holds the pins of a four-pipeline top's DEF to their edges and to pipeline order along the notch."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, read_def  # noqa: E402

TOLERANCE = 0.002


def notch_of(design):
    """The notch is the placement blockage at the die's lower-right corner."""
    x1, y1, x2, y2 = design["die"]
    for kind, box in design["blockages"]:
        if kind == "placement" and abs(box[2] - x2) < TOLERANCE and abs(box[1] - y1) < TOLERANCE:
            return box[0], box[3]
    raise CheckError("DEF has no placement blockage at the lower-right corner (the notch)")


def bus_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def check(design, vertical_pipelines):
    misses = []
    notes = []
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    notch_x, notch_y = notch_of(design)
    notes.append("die %.3f x %.3f um, notch from x %.3f and below y %.3f" % (die_x2 - die_x1, die_y2 - die_y1, notch_x, notch_y))

    pins = {}
    for pin in design["pins"]:
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["ports"]) != 1 or len(pin["ports"][0]) != 1:
            raise CheckError("pin %s has %d ports; one shape is expected" % (pin["name"], len(pin["ports"])))
        pins[pin["name"]] = pin["ports"][0][0]

    widths = {}
    for name in pins:
        bus, bit = bus_bit(name)
        widths[bus] = max(widths.get(bus, 0), bit + 1)
    if "status_valid" not in widths:
        raise CheckError("DEF has no status_valid pins")
    pipelines = widths["status_valid"]

    def edge_of(layer, box):
        x1, y1, x2, y2 = box
        if abs(x2 - notch_x) < TOLERANCE and y2 <= notch_y + TOLERANCE and x1 < notch_x:
            return "notch vertical", "M4"
        if abs(y1 - notch_y) < TOLERANCE and x1 >= notch_x - TOLERANCE and y2 > notch_y:
            return "notch horizontal", "M5"
        if abs(x1 - die_x1) < TOLERANCE:
            return "left", "M4"
        if abs(y2 - die_y2) < TOLERANCE:
            return "top", "M5"
        if abs(y1 - die_y1) < TOLERANCE:
            return "bottom", "M5"
        if abs(x2 - die_x2) < TOLERANCE:
            return "right", "M4"
        return None, None

    # EDGES AND LAYERS
    along = {}
    for name, (layer, box) in sorted(pins.items()):
        edge, wanted_layer = edge_of(layer, box)
        bus, bit = bus_bit(name)
        if re.match(r"(status|credit)_", bus) and bus != "credit_slot":
            pipeline = bit // (widths[bus] // pipelines)
            wanted = "notch vertical" if pipeline < vertical_pipelines else "notch horizontal"
            # Distance along the notch from its bottom end, up the vertical edge and then right along the horizontal one.
            if edge == "notch vertical":
                along.setdefault(pipeline, []).append((box[1] + box[3]) / 2)
            elif edge == "notch horizontal":
                along.setdefault(pipeline, []).append(notch_y + (box[0] + box[2]) / 2 - notch_x)
        elif bus in ("credit_slot", "scan_in", "scan_out", "scan_en"):
            wanted = "left"
        elif re.match(r"axi_", bus) or bus in ("irq", "clk", "aclk", "rst_n", "aresetn"):
            wanted = "top"
        else:
            misses.append("pin %s belongs to no edge of the plan" % name)
            continue
        if edge != wanted:
            misses.append("pin %s stands on the %s edge, not the %s edge" % (name, edge or "no", wanted))
        elif layer != wanted_layer:
            misses.append("pin %s on the %s edge is on %s, not %s" % (name, edge, layer, wanted_layer))

    # PIPELINE ORDER ALONG THE NOTCH
    for pipeline in range(pipelines):
        if pipeline not in along:
            misses.append("pipeline %d has no status or credit pin on the notch" % pipeline)
            continue
        notes.append("P%d: %d pins from %.3f to %.3f um along the notch" % (pipeline, len(along[pipeline]), min(along[pipeline]), max(along[pipeline])))
        if pipeline > 0 and pipeline - 1 in along and min(along[pipeline]) <= max(along[pipeline - 1]):
            misses.append("P%d's pins begin at %.3f um along the notch, before P%d's end at %.3f um" % (
                pipeline, min(along[pipeline]), pipeline - 1, max(along[pipeline - 1])))

    # STROBES IN PIPELINE ORDER
    slots = sorted((bus_bit(name)[1], (box[1] + box[3]) / 2) for name, (layer, box) in pins.items() if name.startswith("credit_slot"))
    if len(slots) != pipelines:
        misses.append("%d credit_slot pins for %d pipelines" % (len(slots), pipelines))
    if [y for bit, y in slots] != sorted(y for bit, y in slots):
        misses.append("credit_slot pins are not in pipeline order up the left edge")
    return misses, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--vertical-pipelines", type=int, default=2,
                        help="pipelines whose pins stand on the notch's vertical edge, from P0")
    args = parser.parse_args()
    try:
        design = read_def(args.def_file)
        misses, notes = check(design, args.vertical_pipelines)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print("pin check: cannot run: %s" % error)
        return 2
    for note in notes:
        print("  " + note)
    for text in misses[:20]:
        print("MISS " + text)
    if len(misses) > 20:
        print("MISS ... and %d more" % (len(misses) - 20))
    print("pin check: %s, %d misses" % ("PASS" if not misses else "FAIL", len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
