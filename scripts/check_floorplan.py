#!/usr/bin/env python3
"""Holds a placed DEF of the block and the floorplan settings to the floorplan targets."""

import argparse
import glob
import os
import re
import sys


class CheckError(Exception):
    pass


# SETTINGS

def read_settings(path):
    settings = {}
    overrides = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\S+)", text)
            if match:
                settings[match.group(1)] = match.group(2)
                continue
            match = re.fullmatch(r"if \{\[info exists ::env\((\w+)\)\]\} \{ set (\w+) \$::env\(\1\) \}", text)
            if match:
                overrides[match.group(2)] = match.group(1)
                continue
            raise CheckError("%s:%d: line not understood: %s" % (path, number, text))
    for name, variable in overrides.items():
        if variable in os.environ:
            settings[name] = os.environ[variable]
    return settings


def number(settings, name):
    if name not in settings:
        raise CheckError("setting %s is missing" % name)
    try:
        return float(settings[name])
    except ValueError:
        raise CheckError("setting %s is not a number: %s" % (name, settings[name]))


# LEF

def read_lef(paths):
    macros = {}
    vias = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        macro = None
        pin = None
        via = None
        site = None
        layer = None
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"class": "", "size": None, "pins": {}}
                macros[words[1]] = macro
                pin = None
            elif key == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif key == "SIZE" and site is not None:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif key == "VIA" and macro is None:
                via = set()
                vias[words[1]] = via
            elif key == "END" and len(words) > 1 and via is not None and words[1] in vias:
                via = None
            elif via is not None and key == "LAYER":
                via.add(words[1])
            elif macro is not None:
                if key == "CLASS" and pin is None:
                    macro["class"] = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = {"use": "SIGNAL", "rects": []}
                    macro["pins"][words[1]] = pin
                elif key == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif key == "LAYER" and pin is not None:
                    layer = words[1]
                elif key == "RECT" and pin is not None:
                    pin["rects"].append((layer, tuple(float(w) for w in words[1:5])))
                elif key == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                    pin = None
                elif key == "END" and len(words) > 1 and words[1] in macros and macros[words[1]] is macro:
                    macro = None
    return macros, vias, sites


# DEF

def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise CheckError("DEF has no %s section" % section)
    body = match.group(1)
    items = []
    for chunk in body.split(";"):
        chunk = " ".join(chunk.split())
        if chunk:
            items.append(chunk)
    return items


def transform(orient, x, y, width, height):
    """Maps a point of a master to the placed frame, origin at the lower left of the placed box."""
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in table:
        raise CheckError("orientation %s not understood" % orient)
    return table[orient]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise CheckError("DEF has no UNITS")
    dbu = float(match.group(1))
    design["dbu"] = dbu
    match = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not match:
        raise CheckError("DEF has no DIEAREA")
    points = [(int(a), int(b)) for a, b in re.findall(r"\( (-?\d+) (-?\d+) \)", match.group(1))]
    if len(points) != 2:
        raise CheckError("DIEAREA is not a box")
    design["die"] = tuple(v / dbu for v in points[0] + points[1])

    design["rows"] = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)\s*;", text, re.M):
        x, y = int(match.group(3)), int(match.group(4))
        count_x, count_y = int(match.group(6)), int(match.group(7))
        step_x, step_y = int(match.group(8)), int(match.group(9))
        design["rows"].append((match.group(1), match.group(2), x / dbu, y / dbu, count_x, count_y, step_x / dbu, step_y / dbu))
    if len(design["rows"]) != len(re.findall(r"^ROW ", text, re.M)):
        raise CheckError("a ROW statement was not understood")

    design["tracks"] = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        design["tracks"].setdefault((match.group(5), match.group(1)), []).append(
            (int(match.group(2)) / dbu, int(match.group(4)) / dbu))

    design["vias"] = {}
    if re.search(r"^VIAS ", text, re.M):
        for item in statements(text, "VIAS"):
            name = item.split()[1]
            design["vias"][name] = set(re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", item)[0]) if "+ LAYERS" in item else \
                set(re.findall(r"\+ RECT (\S+)", item))

    design["components"] = []
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        if words[0] != "-":
            raise CheckError("component not understood: %s" % item[:80])
        component = {"name": words[1], "master": words[2], "status": None, "halo": None}
        match = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", item)
        if match:
            component["status"] = match.group(1)
            if match.group(2) is not None:
                component["location"] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu)
                component["orient"] = match.group(4)
        match = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", item)
        if match:
            component["halo"] = tuple(int(v) / dbu for v in match.groups())
        design["components"].append(component)

    design["pins"] = []
    for item in statements(text, "PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)", item)
        if not match:
            raise CheckError("pin not understood: %s" % item[:80])
        use = re.search(r"\+ USE (\S+)", item)
        pin = {"name": match.group(1), "special": "+ SPECIAL" in item, "use": use.group(1) if use else "SIGNAL", "ports": []}
        ports = item.split("+ PORT")
        for port in (ports[1:] if len(ports) > 1 else ports):
            shapes = [(layer, tuple(int(v) for v in box)) for layer, *box in
                      re.findall(r"\+ LAYER (\S+) (?:\+ \S+ \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)]
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not shapes:
                continue
            if not place:
                raise CheckError("pin %s is not placed" % pin["name"])
            origin = (int(place.group(2)), int(place.group(3)))
            orient = place.group(4)
            boxes = []
            for layer, (x1, y1, x2, y2) in shapes:
                corners = [rotate(orient, x, y) for x, y in ((x1, y1), (x2, y2))]
                xs = [origin[0] + c[0] for c in corners]
                ys = [origin[1] + c[1] for c in corners]
                boxes.append((layer, (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu)))
            pin["ports"].append(boxes)
        design["pins"].append(pin)

    design["blockages"] = []
    if re.search(r"^BLOCKAGES ", text, re.M):
        for item in statements(text, "BLOCKAGES"):
            kind = "placement" if "PLACEMENT" in item else re.search(r"- LAYER (\S+)", item).group(1)
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                design["blockages"].append((kind, tuple(int(v) / dbu for v in box)))

    design["wire_layers"] = {}
    design["routed"] = False
    for section in ("NETS", "SPECIALNETS"):
        for item in statements(text, section):
            if section == "NETS" and "+ ROUTED" in item:
                design["routed"] = True
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (\S+)", item):
                design["wire_layers"].setdefault(layer, set()).add(section)
            for via in re.findall(r"\) (\w+)(?= |$)", item):
                if via not in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD", "MASK", "RECT", "VIRTUAL"):
                    design["wire_layers"].setdefault("via:" + via, set()).add(section)
        if section == "SPECIALNETS":
            design["supply_shapes"] = []
            for match in re.finditer(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", "\n".join(statements(text, section))):
                layer, width = match.group(1), int(match.group(2))
                x1, y1 = int(match.group(3)), int(match.group(4))
                x2 = x1 if match.group(5) == "*" else int(match.group(5))
                y2 = y1 if match.group(6) == "*" else int(match.group(6))
                half = width // 2
                if x1 == x2:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                else:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                design["supply_shapes"].append((layer, tuple(v / dbu for v in box)))
    return design


def rotate(orient, x, y):
    table = {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y), "W": (-y, x), "E": (y, -x),
             "FW": (y, x), "FE": (-y, -x)}
    if orient not in table:
        raise CheckError("orientation %s not understood" % orient)
    return table[orient]


# GEOMETRY

def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def intersection(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[2] > box[0] and box[3] > box[1] else None


def union_area(boxes):
    xs = sorted({v for b in boxes for v in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# CHECKS

def check(design, macros, vias, sites, settings):
    misses = []
    notes = []
    listed = []

    def miss(text, group=None):
        misses.append((group or text, text))

    x0, y0, width, height = design["die"]
    if (x0, y0) != (0.0, 0.0):
        miss("die does not start at the origin")
    want_width = number(settings, "die_width")
    want_height = number(settings, "die_height")
    notes.append("die %.3f x %.3f um (settings %.2f x %.2f), aspect %.4f" % (width, height, want_width, want_height, width / height))
    if abs(width - want_width) > 0.3 or abs(height - want_height) > 0.6:
        miss("die %.3f x %.3f differs from the settings %.3f x %.3f by more than a grid step" % (width, height, want_width, want_height))
    if abs(width / height - 1.5) > 0.01:
        miss("die aspect %.4f is not 3:2" % (width / height))

    # NOTCH
    notch_x = (1 - number(settings, "notch_width_fraction")) * width
    notch_y = (1 - number(settings, "notch_height_fraction")) * height
    placement = [box for kind, box in design["blockages"] if kind == "placement"]
    notch = None
    for box in placement:
        if abs(box[0] - notch_x) < 0.06 and box[1] == 0 and abs(box[2] - width) < 1e-6 and abs(box[3] - notch_y) < 0.28:
            notch = box
    if notch is None:
        miss("no placement blockage covers the notch from x %.2f and below y %.2f" % (notch_x, notch_y))
        notch = (notch_x, 0.0, width, notch_y)
    notch_x, notch_y = notch[0], notch[3]
    notes.append("notch from x %.3f, below y %.3f" % (notch_x, notch_y))
    top_layer = settings.get("routing_layer_max", "M7")
    clearance = float(number(settings, "notch_clearance")) + 1e-6
    for index in range(1, layer_index(top_layer) + 1):
        layer = "M%d" % index
        # The routing blockages may stop short of the notch edges by the clearance setting.
        if not any(kind == layer and box[0] <= notch[0] + clearance and box[1] <= 0 and box[2] >= notch[2]
                   and box[3] >= notch[3] - clearance
                   for kind, box in design["blockages"]):
            miss("no routing blockage covers the notch on %s" % layer)
    row_boxes = []
    for name, site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise CheckError("site %s of row %s is not in the LEF" % (site, name))
        site_w, site_h = sites[site]
        box = (x, y, x + max(count_x, 1) * (step_x or site_w), y + max(count_y, 1) * (step_y or site_h))
        row_boxes.append(box)
        if overlap(box, notch):
            miss("row %s lies in the notch" % name, "notch rows")
    # Rails on the notch's edge stand half outside the rows, as they do on the die's edge.
    rail = 0.01
    inner = (notch[0] + rail, notch[1], notch[2], notch[3] - rail)
    supply_in_notch = sum(1 for layer, box in design.get("supply_shapes", []) if overlap(box, inner))
    if supply_in_notch:
        miss("%d supply wires lie in the notch" % supply_in_notch)

    # COMPONENTS
    halo_min = number(settings, "macro_halo")
    channel_min = number(settings, "channel_min")
    blocks = []
    cells = []
    for component in design["components"]:
        master = macros.get(component["master"])
        if master is None or master["size"] is None:
            raise CheckError("master %s of %s is not in the LEF" % (component["master"], component["name"]))
        if component["status"] not in ("PLACED", "FIXED", "COVER"):
            miss("%s is not placed" % component["name"], "unplaced")
            continue
        w, h = master["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            w, h = h, w
        x, y = component["location"]
        box = (x, y, x + w, y + h)
        component["box"] = box
        if box[0] < -1e-6 or box[1] < -1e-6 or box[2] > width + 1e-6 or box[3] > height + 1e-6:
            miss("%s lies outside the die" % component["name"], "outside")
        if overlap(box, notch):
            miss("%s lies in the notch" % component["name"], "notch cells")
        if master["class"].startswith("BLOCK"):
            blocks.append(component)
        else:
            cells.append(component)

    # MACROS
    pin_layer = settings.get("pin_layer_vertical_edge", "M4")
    tracks = design["tracks"].get((pin_layer, "Y"), [])
    halo_boxes = []
    for component in blocks:
        name = component["name"]
        master = macros[component["master"]]
        box = component["box"]
        if component["status"] != "FIXED":
            miss("macro %s is %s, not fixed" % (name, component["status"]))
        if component["orient"] not in ("N", "S", "FN", "FS"):
            miss("macro %s has orientation %s" % (name, component["orient"]))
            continue
        halo = component["halo"]
        if halo is None or min(halo) < halo_min - 1e-6:
            miss("macro %s has a halo of %s, less than %.2f um" % (name, halo, halo_min))
            halo = (halo_min,) * 4
        halo_boxes.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
        w, h = master["size"]
        sides = set()
        off_track = 0
        for pin_name, pin in master["pins"].items():
            if pin["use"] != "SIGNAL":
                continue
            for layer, (a, b, c, d) in pin["rects"]:
                cx, cy = transform(component["orient"], (a + c) / 2, (b + d) / 2, w, h)
                if cx < 0.5:
                    sides.add("west")
                elif cx > w - 0.5:
                    sides.add("east")
                else:
                    sides.add("inside")
                if layer == pin_layer and tracks:
                    y = box[1] + cy
                    if not any(abs(((y - origin) / step) - round((y - origin) / step)) < 1e-3 for origin, step in tracks):
                        off_track += 1
        if sides not in ({"west"}, {"east"}):
            miss("macro %s has pins on %s" % (name, ", ".join(sorted(sides))))
            continue
        if off_track:
            miss("macro %s has %d pins off the %s tracks" % (name, off_track, pin_layer))
        side = sides.pop()
        component["pin_side"] = side
        if side == "west":
            band = (box[0] - halo[0] - channel_min, box[1], box[0] - halo[0], box[3])
        else:
            band = (box[2] + halo[2], box[1], box[2] + halo[2] + channel_min, box[3])
        component["band"] = band
        if band[0] < -1e-6 or band[2] > width + 1e-6 or overlap(band, notch):
            miss("macro %s faces the edge of the block, not logic" % name)
    for i, a in enumerate(blocks):
        for b in blocks[i + 1:]:
            if overlap(a["box"], b["box"]):
                miss("macros %s and %s overlap" % (a["name"], b["name"]))
    for component in blocks:
        if "band" not in component:
            continue
        for other in blocks:
            if other is component:
                continue
            ob = other["box"]
            oh = other["halo"] or (halo_min,) * 4
            if overlap(component["band"], (ob[0] - oh[0], ob[1] - oh[1], ob[2] + oh[2], ob[3] + oh[3])):
                miss("macro %s faces %s across less than %.1f um" % (component["name"], other["name"], channel_min))
                break
        band = component["band"]
        rows = 0.0
        for row in row_boxes:
            piece = intersection(band, row)
            if piece:
                rows += (piece[2] - piece[0]) * (piece[3] - piece[1])
        band_area = (band[2] - band[0]) * (band[3] - band[1])
        if rows < 0.9 * band_area:
            miss("macro %s faces %.0f%% rows on its pin side" % (component["name"], 100 * rows / band_area if band_area else 0))
    notes.append("%d macros checked" % len(blocks))

    # KEEP-OUTS
    for component in cells:
        if "box" not in component:
            continue
        for box in halo_boxes:
            if overlap(component["box"], box):
                miss("cell %s lies in a macro halo" % component["name"], "halo")
                break

    # UTILIZATION
    l_area = width * height - (notch[2] - notch[0]) * (notch[3] - notch[1])
    clipped = []
    for box in halo_boxes:
        box = intersection(box, (0, 0, width, height))
        if box is None:
            continue
        if overlap(box, notch):
            raise CheckError("a macro halo reaches into the notch")
        clipped.append(box)
    free = l_area - union_area(clipped)
    cells = [c for c in cells if "box" in c]
    logic = []
    taps = []
    for c in cells:
        physical = any(k in macros[c["master"]]["class"] for k in ("WELLTAP", "ENDCAP", "SPACER"))
        (taps if physical else logic).append(c)
    area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in logic)
    tap_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in taps)
    utilization = 100 * area / free
    target = number(settings, "utilization_target")
    notes.append("L %.0f um2, macros with halos %.0f um2, left %.0f um2" % (l_area, l_area - free, free))
    stage = "routed" if design["routed"] else "placed"
    notes.append("utilization %.1f%% %s (%d cells, %.0f um2; taps and fill %.0f um2 more), target %.0f%%" %
                 (utilization, stage, len(logic), area, tap_area, target))
    # The frozen outline is sized for the routed cells, which the clock tree and repair add to.
    if settings.get("outline_frozen", "0") == "1":
        if not design["routed"]:
            miss("utilization %.1f%% is of a placed DEF, and the frozen outline's target holds for the routed one" % utilization)
        elif abs(utilization - target) > 1.0:
            text = "utilization %.1f%% is not the target %.0f%% at the frozen outline" % (utilization, target)
            # A miss that the project lists keeps being reported, and any rise above the listed figure fails.
            ceiling = settings.get("utilization_listed_max")
            if ceiling is not None and target < utilization <= float(ceiling):
                listed.append("%s (listed up to %s%%)" % (text, ceiling))
            else:
                miss(text)
    elif utilization > target + 1.0:
        miss("utilization %.1f%% is above the target %.0f%%" % (utilization, target))

    # PINS
    pipelines = int(number(settings, "pipelines"))
    horizontal_layer = settings.get("pin_layer_horizontal_edge", "M5")
    widths = {}
    for pin in design["pins"]:
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin["name"])
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    vertical_count = (pipelines + 1) // 2
    if widths.get("credit_slot") != pipelines:
        miss("credit_slot has %s bits for %d pipelines" % (widths.get("credit_slot"), pipelines))
    positions = {}
    for pin in design["pins"]:
        name = pin["name"]
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            for port in pin["ports"]:
                for layer, box in port:
                    if layer != top_layer:
                        miss("supply pin %s has a shape on %s" % (name, layer))
            continue
        if len(pin["ports"]) != 1 or len(pin["ports"][0]) != 1:
            miss("pin %s has %d shapes" % (name, sum(len(p) for p in pin["ports"])))
            continue
        layer, box = pin["ports"][0][0]
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
        if re.match(r"(status|credit)_", bus) and bus != "credit_slot":
            pipeline = bit // (widths.get(bus, 1) // pipelines if widths.get(bus, 1) >= pipelines else 1)
            want = "notch_vertical" if pipeline < vertical_count else "notch_horizontal"
            group = "pipe%d" % pipeline
        elif bus == "credit_slot":
            want, group, pipeline = "left", "strobe", bit
        elif bus.startswith("scan_"):
            want, group, pipeline = "left", "scan", None
        elif bus.startswith("axi_") or bus in ("irq", "clk", "aclk", "rst_n", "aresetn"):
            want, group, pipeline = "top", "top", None
        else:
            miss("pin %s has no edge in the plan" % name)
            continue
        if box[0] < -1e-6 or box[2] > width + 1e-6 or box[1] < -1e-6 or box[3] > height + 1e-6 or overlap(box, notch):
            miss("pin %s lies outside the L" % name)
        if abs(box[0]) < 1e-6:
            edge = "left"
        elif abs(box[3] - height) < 1e-6:
            edge = "top"
        elif abs(box[2] - notch_x) < 1e-6 and box[3] <= notch_y + 1e-6:
            edge = "notch_vertical"
        elif abs(box[1] - notch_y) < 1e-6 and box[0] >= notch_x - 1e-6:
            edge = "notch_horizontal"
        else:
            edge = "elsewhere"
        if edge != want:
            miss("pin %s is on the %s edge, not the %s edge" % (name, edge.replace("_", " "), want.replace("_", " ")))
        want_layer = pin_layer if want in ("left", "notch_vertical") else horizontal_layer
        if layer != want_layer:
            miss("pin %s is on %s, not %s" % (name, layer, want_layer))
        if edge != want:
            continue
        along = (box[1] + box[3]) / 2 if want in ("left", "notch_vertical") else (box[0] + box[2]) / 2
        positions.setdefault(group, []).append(along)
        if group == "strobe":
            positions.setdefault("strobe_bits", []).append((bit, along))
    first = "pipe%d" % vertical_count
    if first in positions and min(positions[first]) - notch_x > channel_min:
        miss("pins of %s start %.1f um from the inner corner" % (first, min(positions[first]) - notch_x))
    strobes = [along for bit, along in sorted(positions.get("strobe_bits", []))]
    if strobes != sorted(strobes):
        miss("credit_slot pins are not in pipeline order on the left edge")
    if "top" in positions and max(abs(v - notch_x) for v in positions["top"]) > 0.1 * width:
        miss("top-edge pins stand more than %.0f um from where the square meets the arm" % (0.1 * width))
    for group in sorted(k for k in positions if not k.endswith("_bits")):
        notes.append("pins %-6s %3d from %.2f to %.2f" % (group, len(positions[group]), min(positions[group]), max(positions[group])))

    # ROUTING LAYERS
    for layer, sections in sorted(design["wire_layers"].items()):
        names = vias.get(layer[4:], design["vias"].get(layer[4:], set())) if layer.startswith("via:") else {layer}
        if layer.startswith("via:") and not names:
            raise CheckError("via %s is in no LEF or DEF" % layer[4:])
        for name in names:
            index = layer_index(name)
            if index is not None and index > layer_index(top_layer):
                miss("wiring in %s uses %s above %s" % ("/".join(sorted(sections)), name, top_layer))

    notes.extend("LISTED MISS " + text for text in listed)
    return misses, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "floorplan.cfg.tcl"))
    parser.add_argument("--lef", action="append", default=[], help="LEF file; default the platform's")
    parser.add_argument("--utilization-listed-max", type=float,
                        help="the listed utilization miss's ceiling for this layout, in place of the settings' figure")
    args = parser.parse_args()
    try:
        lefs = args.lef
        if not lefs:
            platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
            lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
            if not lefs:
                raise CheckError("no LEF found under %s" % platform)
        settings = read_settings(args.settings)
        if args.utilization_listed_max is not None:
            settings["utilization_listed_max"] = args.utilization_listed_max
        macros, vias, sites = read_lef(lefs)
        design = read_def(args.def_file)
        misses, notes = check(design, macros, vias, sites, settings)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print("floorplan check: cannot run: %s" % error)
        return 2
    for note in notes:
        print("  " + note)
    shown = {}
    for group, text in misses:
        shown[group] = shown.get(group, 0) + 1
        if shown[group] <= 5:
            print("MISS " + text)
    for group, count in shown.items():
        if count > 5:
            print("MISS ... and %d more of the kind above (%s)" % (count - 5, group))
    print("floorplan check: %s, %d misses" % ("PASS" if not misses else "FAIL", len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
