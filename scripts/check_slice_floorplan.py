#!/usr/bin/env python3
"""Holds a DEF of the derivative's slice, its floorplan settings and its scan chains to the slice's plan."""

import argparse
import glob
import os
import re
import sys

from check_floorplan import CheckError, intersection, layer_index, overlap, read_def, read_lef, transform, union_area

# ROLES
# Pattern of the instance name, orientation, and whether the macro stands on
# the bottom edge, which is the outer edge of the L in every copy.
ROLES = [
    (r"u_eheap\.u_leaf\.", "E leaf", "FN", True),
    (r"u_eheap\.u_level4\.", "E level 4", "N", True),
    (r"u_fheap\.u_level4\.", "F level 4", "FN", True),
    (r"u_fheap\.u_leaf\.", "F leaf", "N", True),
    (r"u_eheap\.g_level3", "E level 3", "N", False),
    (r"u_fheap\.g_level3", "F level 3", "FN", False),
    (r"u_table\.u_bank", "flow-table bank", "FN", False),
]
ROLE_COUNTS = {"E leaf": 1, "E level 4": 1, "F level 4": 1, "F leaf": 1, "E level 3": 3, "F level 3": 3,
               "flow-table bank": 2}
CORNER_PORT = re.compile(r"^(status|credit)_")
TOLERANCE = 1e-3


# SETTINGS
# The slice's settings source the block's, which come first.

def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text or text.startswith("#") or text.startswith("source "):
                    continue
                match = re.fullmatch(r"set\s+(\w+)\s+(\S+)", text)
                if match:
                    settings[match.group(1)] = match.group(2)
                    continue
                if re.fullmatch(r"if \{\[info exists ::env\(\w+\)\]\} \{ set \w+ \$::env\(\w+\) \}", text):
                    continue
                raise CheckError("%s:%d: line not understood: %s" % (path, number, text))
    return settings


def number(settings, name):
    if name not in settings:
        raise CheckError("setting %s is missing" % name)
    return float(settings[name])


# SCAN CHAINS

def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("chain "):
                fields = line.split()
                if len(fields) != 4:
                    raise CheckError("%s:%d: chain header not understood" % (path, number))
                current = int(fields[1])
                chains[current] = {"clock": fields[2], "listed": int(fields[3]), "flops": []}
            elif line.strip():
                if current is None:
                    raise CheckError("%s:%d: flop before any chain" % (path, number))
                chains[current]["flops"].append(line.strip())
    return chains


# CHECKS

def check(design, macros, vias, settings, chains, options):
    misses = []
    notes = []

    x0, y0, width, height = design["die"]
    want = (number(settings, "die_width"), number(settings, "die_height"))
    notes.append("die %.3f x %.3f um" % (width, height))
    if (x0, y0) != (0.0, 0.0) or abs(width - want[0]) > TOLERANCE or abs(height - want[1]) > TOLERANCE:
        misses.append("die %.3f x %.3f at (%.3f, %.3f) is not the outline %.3f x %.3f" % (width, height, x0, y0, *want))

    # MACROS
    halo_min = number(settings, "macro_halo")
    channel_min = number(settings, "channel_min")
    row_boxes = []
    for name, site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        row_boxes.append((x, y, x + count_x * step_x, y + max(count_y, 1) * (step_y or 0.27)))
    blocks = []
    cells = []
    for component in design["components"]:
        master = macros.get(component["master"])
        if master is None or master["size"] is None:
            raise CheckError("master %s of %s is not in the LEF" % (component["master"], component["name"]))
        if component["status"] not in ("PLACED", "FIXED", "COVER"):
            misses.append("%s is not placed" % component["name"])
            continue
        w, h = master["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            w, h = h, w
        x, y = component["location"]
        component["box"] = (x, y, x + w, y + h)
        (blocks if master["class"].startswith("BLOCK") else cells).append(component)

    counts = {}
    halo_boxes = []
    for component in blocks:
        name = component["name"].replace("\\", "")
        role = next((entry for entry in ROLES if re.search(entry[0], name)), None)
        if role is None:
            misses.append("macro %s has no role in the plan" % name)
            continue
        _, label, orient, on_edge = role
        counts[label] = counts.get(label, 0) + 1
        box = component["box"]
        if component["status"] != "FIXED":
            misses.append("macro %s is %s, not fixed" % (name, component["status"]))
        if component["orient"] != orient:
            misses.append("macro %s (%s) has orientation %s, not %s" % (name, label, component["orient"], orient))
        if on_edge and abs(box[1]) > TOLERANCE:
            misses.append("macro %s (%s) stands %.3f um above the outer edge" % (name, label, box[1]))
        if box[0] < -TOLERANCE or box[1] < -TOLERANCE or box[2] > width + TOLERANCE or box[3] > height + TOLERANCE:
            misses.append("macro %s lies outside the die" % name)
        halo = component["halo"]
        if halo is None or min(halo) < halo_min - TOLERANCE:
            misses.append("macro %s has a halo of %s, less than %.2f um" % (name, halo, halo_min))
            halo = (halo_min,) * 4
        component["halo_box"] = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
        halo_boxes.append(component["halo_box"])

        # Signal pins on one side, facing rows of logic across a channel.
        master = macros[component["master"]]
        w, h = master["size"]
        sides = set()
        for pin in master["pins"].values():
            if pin["use"] != "SIGNAL":
                continue
            for layer, (a, b, c, d) in pin["rects"]:
                cx, _ = transform(component["orient"], (a + c) / 2, (b + d) / 2, w, h)
                sides.add("west" if cx < 0.5 else "east" if cx > w - 0.5 else "inside")
        if sides not in ({"west"}, {"east"}):
            misses.append("macro %s has pins on %s" % (name, ", ".join(sorted(sides))))
            continue
        side = sides.pop()
        hb = component["halo_box"]
        band = (hb[0] - channel_min, box[1], hb[0], box[3]) if side == "west" else (hb[2], box[1], hb[2] + channel_min, box[3])
        if band[0] < -TOLERANCE or band[2] > width + TOLERANCE:
            misses.append("macro %s (%s) turns its pins to the edge of the slice" % (name, label))
            continue
        rows = sum((piece[2] - piece[0]) * (piece[3] - piece[1])
                   for piece in (intersection(band, row) for row in row_boxes) if piece)
        band_area = (band[2] - band[0]) * (band[3] - band[1])
        if rows < 0.9 * band_area:
            misses.append("macro %s (%s) faces %.0f%% rows on its pin side" % (name, label, 100 * rows / band_area))
    for label, count in ROLE_COUNTS.items():
        if counts.get(label, 0) != count:
            misses.append("%d %s macros, the plan has %d" % (counts.get(label, 0), label, count))
    for i, a in enumerate(blocks):
        for b in blocks[i + 1:]:
            if overlap(a["box"], b["box"]):
                misses.append("macros %s and %s overlap" % (a["name"], b["name"]))
    notes.append("%d macros checked" % len(blocks))

    # KEEP-OUTS
    in_halo = [c["name"] for c in cells if any(overlap(c["box"], box) for box in halo_boxes)]
    if in_halo:
        misses.append("%d cells lie in macro halos, first %s" % (len(in_halo), in_halo[0]))

    # UTILIZATION
    clipped = [box for box in (intersection(box, (0, 0, width, height)) for box in halo_boxes) if box]
    free = width * height - union_area(clipped)
    logic = [c for c in cells if not any(k in macros[c["master"]]["class"] for k in ("WELLTAP", "ENDCAP", "SPACER"))]
    area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in logic)
    utilization = 100 * area / free
    target = number(settings, "utilization_target")
    stage = "routed" if design["routed"] else "placed"
    notes.append("utilization %.1f%% %s (%d cells, %.0f um2 over %.0f um2 left), at most %.0f%%" %
                 (utilization, stage, len(logic), area, free, target))
    if utilization > target:
        misses.append("utilization %.1f%% is above %.0f%%" % (utilization, target))

    # PINS
    # The status and credit pins stand on M4 down the right edge, beside the
    # flow-table banks, and the rest on M5 along the inner edge.
    vertical_layer = settings.get("pin_layer_vertical_edge", "M4")
    horizontal_layer = settings.get("pin_layer_horizontal_edge", "M5")
    top_layer = settings.get("routing_layer_max", "M7")
    bank_bottom = min((c["box"][1] for c in blocks if "u_bank" in c["name"]), default=height)
    tracks = design["tracks"].get((vertical_layer, "Y"), [])
    sides = {"right": 0, "top": 0}
    for pin in design["pins"]:
        name = pin["name"]
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            layers = {layer for port in pin["ports"] for layer, _ in port}
            if layers != {top_layer}:
                misses.append("supply pin %s has shapes on %s, not %s only" % (name, ", ".join(sorted(layers)), top_layer))
            continue
        if len(pin["ports"]) != 1 or len(pin["ports"][0]) != 1:
            misses.append("pin %s has %d shapes" % (name, sum(len(p) for p in pin["ports"])))
            continue
        layer, box = pin["ports"][0][0]
        if CORNER_PORT.match(name):
            edge, want_layer = "right", vertical_layer
            on_edge = abs(box[2] - width) < TOLERANCE and bank_bottom <= box[1] and box[3] <= height
            centre = (box[1] + box[3]) / 2
            if on_edge and tracks and not any(abs((centre - origin) / step - round((centre - origin) / step)) < 1e-3
                                              for origin, step in tracks):
                misses.append("pin %s stands off the %s tracks" % (name, vertical_layer))
        else:
            edge, want_layer = "top", horizontal_layer
            on_edge = abs(box[3] - height) < TOLERANCE and box[0] >= 0 and box[2] <= width
        if not on_edge:
            misses.append("pin %s is not on the %s edge" % (name, edge))
        if layer != want_layer:
            misses.append("pin %s is on %s, not %s" % (name, layer, want_layer))
        sides[edge] += 1
    notes.append("pins: %d on the right edge (%s), %d on the inner edge (%s)" %
                 (sides["right"], vertical_layer, sides["top"], horizontal_layer))

    # ROUTING LAYERS
    for layer, sections in sorted(design["wire_layers"].items()):
        names = vias.get(layer[4:], design["vias"].get(layer[4:], set())) if layer.startswith("via:") else {layer}
        if layer.startswith("via:") and not names:
            raise CheckError("via %s is in no LEF or DEF" % layer[4:])
        for name in names:
            index = layer_index(name)
            if index is not None and index > layer_index(top_layer):
                misses.append("wiring in %s uses %s above %s" % ("/".join(sorted(sections)), name, top_layer))

    # SCAN CHAINS
    flops = {c["name"].replace("\\", "") for c in cells if re.match(r"SDF[HL]x", c["master"])}
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    lengths = [len(chain["flops"]) for _, chain in sorted(chains.items())]
    if sorted(chains) != list(range(options.chains)):
        misses.append("chain list has chains %s, the slice has %d" % (sorted(chains), options.chains))
    for index, chain in sorted(chains.items()):
        if chain["clock"] != options.clock:
            misses.append("chain %d is on %s, not %s" % (index, chain["clock"], options.clock))
        if chain["listed"] != len(chain["flops"]):
            misses.append("chain %d: header gives %d flops, %d listed" % (index, chain["listed"], len(chain["flops"])))
    if lengths and (max(lengths) > options.max_length or max(lengths) - min(lengths) > 1):
        misses.append("chain lengths %d to %d, at most %d and within one flop" % (min(lengths), max(lengths), options.max_length))
    if len(set(listed)) != len(listed):
        misses.append("%d flops are listed twice" % (len(listed) - len(set(listed))))
    if set(listed) != flops:
        misses.append("%d scan flops of the DEF are in no chain, %d listed flops are not in the DEF" %
                      (len(flops - set(listed)), len(set(listed) - flops)))
    if lengths:
        notes.append("scan: %d chains on %s, %d to %d flops, %d scan flops" %
                     (len(chains), options.clock, min(lengths), max(lengths), len(flops)))
    return misses, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("chain_list")
    parser.add_argument("--settings", nargs="+", default=[os.path.join(os.path.dirname(__file__), "..", "flow", name)
                                                          for name in ("floorplan.cfg.tcl", "slice/floorplan.cfg.tcl")])
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--lef", action="append", default=[], help="LEF file; default the platform's")
    args = parser.parse_args()
    try:
        lefs = args.lef
        if not lefs:
            platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
            lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
            if not lefs:
                raise CheckError("no LEF found under %s" % platform)
        settings = read_settings(args.settings)
        macros, vias, _ = read_lef(lefs)
        design = read_def(args.def_file)
        chains = read_chains(args.chain_list)
        misses, notes = check(design, macros, vias, settings, chains, args)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print("slice floorplan check: cannot run: %s" % error)
        return 2
    for note in notes:
        print("  " + note)
    for text in misses[:30]:
        print("MISS " + text)
    if len(misses) > 30:
        print("MISS ... and %d more" % (len(misses) - 30))
    print("slice floorplan check: %s, %d misses" % ("PASS" if not misses else "FAIL", len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
