#!/usr/bin/env python3
"""Holds a four-pipeline top's DEF to its outline, notch, slice copies, wiring layers and scan chains."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, read_def  # noqa: E402

TOLERANCE = 0.002
ROUTING_LAYERS = ["M%d" % index for index in range(1, 8)]
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
SLICE_NAME = re.compile(r"^u_slice\\?\[(\d+)\\?\]$")


def inside(point, box):
    return box[0] + TOLERANCE < point[0] < box[2] - TOLERANCE and box[1] + TOLERANCE < point[1] < box[3] - TOLERANCE


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                if len(fields) != 4:
                    raise CheckError("chain list line not understood: %s" % line.strip())
                current = int(fields[1])
                chains[current] = {"clock": fields[2], "listed": int(fields[3]), "flops": []}
            elif current is None:
                raise CheckError("chain list has a flop before any chain")
            else:
                chains[current]["flops"].append(fields[0])
    return chains


def check(design, arguments, chains):
    misses = []
    width, height = arguments.width, arguments.height

    # OUTLINE
    x1, y1, x2, y2 = design["die"]
    if abs(x1) > TOLERANCE or abs(y1) > TOLERANCE or abs(x2 - width) > TOLERANCE or abs(y2 - height) > TOLERANCE:
        misses.append("die is (%.3f, %.3f) to (%.3f, %.3f), not the L's box of %.3f x %.3f um"
                      % (x1, y1, x2, y2, width, height))

    # NOTCH
    notch = (arguments.notch_width_fraction, arguments.notch_height_fraction)
    notch_box = (width * (1 - notch[0]), 0.0, width, height * notch[1])
    placement = [box for kind, box in design["blockages"] if kind == "placement"]
    if not any(box[0] <= notch_box[0] + arguments.grid and box[1] <= TOLERANCE and box[2] >= width - TOLERANCE
               and box[3] >= notch_box[3] - arguments.grid for box in placement):
        misses.append("no placement blockage covers the notch from x %.3f and below y %.3f" % notch_box[::3][:2])
    for layer in ROUTING_LAYERS:
        boxes = [box for kind, box in design["blockages"] if kind == layer]
        if not any(box[0] <= notch_box[0] + arguments.clearance + TOLERANCE and box[1] <= TOLERANCE
                   and box[2] >= width - TOLERANCE and box[3] >= notch_box[3] - arguments.clearance - TOLERANCE
                   for box in boxes):
            misses.append("no routing blockage on %s covers the notch" % layer)
    for row in design["rows"]:
        name, site, x, y, count_x, count_y, step_x, step_y = row
        row_box = (x, y, x + max(count_x - 1, 0) * step_x + step_x, y + max(count_y - 1, 0) * step_y + 0.27)
        if row_box[2] > notch_box[0] + TOLERANCE and row_box[1] < notch_box[3] - TOLERANCE:
            misses.append("row %s reaches into the notch" % name)
    for component in design["components"]:
        if "location" in component and inside(component["location"], notch_box):
            misses.append("%s (%s) stands in the notch" % (component["name"], component["master"]))

    # SLICES
    slices = {}
    for component in design["components"]:
        if component["master"] != arguments.slice_master:
            continue
        match = SLICE_NAME.match(component["name"])
        if not match:
            misses.append("%s of %s is not named u_slice[p]" % (component["name"], arguments.slice_master))
            continue
        slices[int(match.group(1))] = component
    if sorted(slices) != list(range(arguments.copies)):
        misses.append("slice copies %s, expected 0 to %d" % (sorted(slices), arguments.copies - 1))
    for index, component in sorted(slices.items()):
        expected = "N" if index == 0 else "FS"
        if component.get("orient") not in ("N", "FS"):
            misses.append("u_slice[%d] stands %s, only R0 (N) and MX (FS) keep its M7 straps on their nets"
                          % (index, component.get("orient")))
        elif component["orient"] != expected:
            misses.append("u_slice[%d] stands %s, the plan has %s" % (index, component["orient"], expected))
        if component["status"] != "FIXED":
            misses.append("u_slice[%d] is %s, not fixed" % (index, component["status"]))
        if "location" in component:
            steps = component["location"][0] / arguments.strap_step
            if abs(steps - round(steps)) * arguments.strap_step > TOLERANCE:
                misses.append("u_slice[%d] at x %.3f is off the %.1f um strap steps"
                              % (index, component["location"][0], arguments.strap_step))

    # WIRING LAYERS
    for layer, sections in sorted(design["wire_layers"].items()):
        if layer.startswith("via:"):
            continue
        if layer not in ROUTING_LAYERS:
            misses.append("wiring on %s in %s, above the top's layers (M1 to M7)" % (layer, ", ".join(sorted(sections))))
    if not design["routed"]:
        misses.append("the DEF has no routed nets")

    # SCAN CHAINS
    flops = {component["name"].replace("\\", "") for component in design["components"]
             if SCAN_FLOP.match(component["master"])}
    expected = {arguments.first_chain: "clk", arguments.first_chain + 1: "aclk"}
    if sorted(chains) != sorted(expected):
        misses.append("the top's chains are %s, expected %s" % (sorted(chains), sorted(expected)))
    listed = []
    for index, chain in sorted(chains.items()):
        if index in expected and chain["clock"] != expected[index]:
            misses.append("chain %d runs on %s, not %s" % (index, chain["clock"], expected[index]))
        if chain["listed"] != len(chain["flops"]):
            misses.append("chain %d: header gives %d flops, %d listed" % (index, chain["listed"], len(chain["flops"])))
        listed += chain["flops"]
    unknown = [flop for flop in listed if flop not in flops]
    if unknown:
        misses.append("%d listed flops are not scan flops of the DEF, first %s" % (len(unknown), unknown[0]))
    unlisted = flops - set(listed)
    if unlisted:
        misses.append("%d scan flops of the DEF are in no chain, first %s" % (len(unlisted), sorted(unlisted)[0]))

    summary = ("die %.3f x %.3f um, %d slices (%s), wiring on %s, chains %s with %d scan flops"
               % (x2, y2, len(slices), " ".join(slices[index].get("orient", "?") for index in sorted(slices)),
                  " ".join(sorted(layer for layer in design["wire_layers"] if not layer.startswith("via:"))),
                  " ".join("%d:%s:%d" % (index, chain["clock"], len(chain["flops"])) for index, chain in sorted(chains.items())),
                  len(flops)))
    return misses, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--chain-list", required=True)
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--notch-width-fraction", type=float, default=0.4)
    parser.add_argument("--notch-height-fraction", type=float, default=0.5)
    parser.add_argument("--grid", type=float, default=0.27, help="outline grid by which the notch edges may round")
    parser.add_argument("--clearance", type=float, default=0.1, help="routing blockages stand this far inside the notch")
    parser.add_argument("--slice-master", default="ecs_slice")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--strap-step", type=float, default=10.8)
    parser.add_argument("--first-chain", type=int, default=32)
    arguments = parser.parse_args()
    try:
        design = read_def(arguments.def_file)
        chains = read_chains(arguments.chain_list)
    except (CheckError, OSError, ValueError) as error:
        print("ERROR %s" % error)
        return 2
    misses, summary = check(design, arguments, chains)
    print(summary)
    for miss in misses:
        print("MISS " + miss)
    print("x4 floorplan check: %s (%d misses)" % ("FAIL" if misses else "PASS", len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
