#!/usr/bin/env python3
"""Checks that every slice copy's M7 supply pins lie on top-level M7 straps of their own net."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, overlap, read_def, read_lef, transform  # noqa: E402


def supply_straps(path, layer):
    """{net: [box]} of the special wires of each supply net on one layer, in um."""
    with open(path) as handle:
        text = handle.read()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise CheckError("DEF has no SPECIALNETS section")
    straps = {}
    for item in section.group(1).split(";"):
        item = " ".join(item.split())
        match = re.match(r"- (\S+) ", item)
        if not match:
            continue
        net = match.group(1)
        for wire in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ \S+ \S+ )*\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", item):
            if wire.group(1) != layer:
                continue
            width = int(wire.group(2))
            x1, y1 = int(wire.group(3)), int(wire.group(4))
            x2 = x1 if wire.group(5) == "*" else int(wire.group(5))
            y2 = y1 if wire.group(6) == "*" else int(wire.group(6))
            half = width / 2
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            straps.setdefault(net, []).append(tuple(v / dbu for v in box))
    return straps


def check(design, macros, straps, master, layer):
    misses = []
    notes = []
    if master not in macros:
        raise CheckError("the LEF has no macro %s" % master)
    width, height = macros[master]["size"]
    supply_pins = {name: [box for pin_layer, box in pin["rects"] if pin_layer == layer]
                   for name, pin in macros[master]["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if not any(supply_pins.values()):
        raise CheckError("%s has no supply pin on %s" % (master, layer))
    for net in supply_pins:
        if net not in straps:
            raise CheckError("the DEF has no %s strap on %s" % (net, layer))
    copies = [c for c in design["components"] if c["master"] == master]
    if not copies:
        raise CheckError("the DEF has no instance of %s" % master)
    for copy in copies:
        if "location" not in copy:
            misses.append("%s is not placed" % copy["name"])
            continue
        x0, y0 = copy["location"]
        landed = 0
        total = 0
        for net, boxes in sorted(supply_pins.items()):
            for box in boxes:
                corners = [transform(copy["orient"], x, y, width, height) for x, y in ((box[0], box[1]), (box[2], box[3]))]
                placed = (x0 + min(c[0] for c in corners), y0 + min(c[1] for c in corners),
                          x0 + max(c[0] for c in corners), y0 + max(c[1] for c in corners))
                total += 1
                own = [s for s in straps[net] if overlap(s, placed)]
                others = [(other, s) for other in straps if other != net for s in straps[other] if overlap(s, placed)]
                if others:
                    misses.append("%s %s pin at x %.3f to %.3f overlaps a %s strap" % (copy["name"], net, placed[0], placed[2], others[0][0]))
                elif not own:
                    misses.append("%s %s pin at x %.3f to %.3f meets no %s strap" % (copy["name"], net, placed[0], placed[2], net))
                elif not any(s[0] <= placed[0] + 1e-6 and s[2] >= placed[2] - 1e-6 for s in own):
                    misses.append("%s %s pin at x %.3f to %.3f is only partly covered by the %s straps" % (copy["name"], net, placed[0], placed[2], net))
                else:
                    landed += 1
        notes.append("%s %s at (%.3f, %.3f): %d of %d supply pin shapes on straps of their own net" % (
            copy["name"], copy["orient"], x0, y0, landed, total))
    return misses, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="the slice's abstract")
    parser.add_argument("--master", default="ecs_slice")
    parser.add_argument("--layer", default="M7")
    args = parser.parse_args()
    try:
        design = read_def(args.def_file)
        macros, vias, sites = read_lef([args.lef])
        straps = supply_straps(args.def_file, args.layer)
        misses, notes = check(design, macros, straps, args.master, args.layer)
    except (CheckError, OSError, ValueError, IndexError, KeyError, AttributeError) as error:
        print("strap check: cannot run: %s" % error)
        return 2
    for note in notes:
        print("  " + note)
    for text in misses[:20]:
        print("MISS " + text)
    if len(misses) > 20:
        print("MISS ... and %d more" % (len(misses) - 20))
    print("strap check: %s, %d misses" % ("PASS" if not misses else "FAIL", len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
