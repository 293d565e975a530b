#!/usr/bin/env python3
import argparse
import re
import sys

# The specification's utilization: standard cells over the area left by the
# macros and their 1.5 um halos.
TARGET_PCT = 63.0
HALO = 1.5
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "blockages": []}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif words[0] == "NETS":
                break
            elif section == "COMPONENTS" and words[0] == "-":
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                design["components"].append((words[1], words[2], place))
            elif section == "BLOCKAGES" and "PLACEMENT" in line:
                design["blockages"].append([int(value) for value in re.findall(r"-?\d+", line)])
    if "units" not in design or len(design.get("die", [])) != 4:
        sys.exit(f"{path}: no UNITS or no DIEAREA box")
    return design


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered, top = covered + high - low, high
            elif high > top:
                covered, top = covered + high - top, high
        area += covered * (right - left)
    return area


def clip(box, frame):
    box = (max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3]))
    return box if box[2] > box[0] and box[3] > box[1] else None


def placed_box(place, width, height, units):
    x, y, orient = int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def inside(box, origin, orient, frame_height):
    """A box of a copy's own frame in the top's frame, for N and FS."""
    x, y = origin
    if orient == "N":
        return (x + box[0], y + box[1], x + box[2], y + box[3])
    if orient == "FS":
        return (x + box[0], y + frame_height - box[3], x + box[2], y + frame_height - box[1])
    sys.exit(f"a slice placed {orient} is not understood")


def logic_area(design, sizes):
    area = 0.0
    for name, master, place in design["components"]:
        if master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")) and not master.startswith(PHYSICAL):
            if master not in sizes:
                sys.exit(f"no LEF size for {master}")
            area += sizes[master][0] * sizes[master][1]
    return area


parser = argparse.ArgumentParser()
parser.add_argument("slice_def")
parser.add_argument("top_def")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--pending", required=True)
parser.add_argument("--slice-master", default="ecs_slice")
args = parser.parse_args()

sizes = read_sizes(args.lef)

# SLICE
block = read_def(args.slice_def)
units = block["units"]
slice_frame = tuple(value / units for value in block["die"])
slice_width, slice_height = slice_frame[2] - slice_frame[0], slice_frame[3] - slice_frame[1]
halos = []
for name, master, place in block["components"]:
    if master.startswith("fakeram"):
        if place is None or master not in sizes:
            sys.exit(f"{args.slice_def}: macro {name} is not placed or has no LEF size")
        box = placed_box(place, *sizes[master], units)
        halos.append(clip((box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO), slice_frame))
if len(halos) != 12:
    sys.exit(f"{args.slice_def}: {len(halos)} macros, not 12")
slice_cells = logic_area(block, sizes)
slice_left = slice_width * slice_height - union_area(halos)

# TOP
top = read_def(args.top_def)
top_units = top["units"]
die = tuple(value / top_units for value in top["die"])
notches = [tuple(value / top_units for value in box) for box in top["blockages"]
           if len(box) == 4 and box[2] == top["die"][2] and box[1] == top["die"][1]]
if len(notches) != 1:
    sys.exit(f"{args.top_def}: no single placement blockage in the lower right corner for the notch")
notch = notches[0]
l_area = (die[2] - die[0]) * (die[3] - die[1]) - (notch[2] - notch[0]) * (notch[3] - notch[1])
slices = []
macro_halos = []
for name, master, place in top["components"]:
    if master != args.slice_master:
        continue
    box = placed_box(place, slice_width, slice_height, top_units)
    slices.append(box)
    for halo in halos:
        macro_halos.append(inside(halo, box[:2], place.group(3), slice_height))
if len(slices) != 4:
    sys.exit(f"{args.top_def}: {len(slices)} slices, not 4")
top_cells = logic_area(top, sizes)
top_left = l_area - union_area(slices)
all_cells = 4 * slice_cells + top_cells
all_left = l_area - union_area(macro_halos)

rows = [
    ("slice", slice_cells, slice_left, f"held to {TARGET_PCT:.0f}%"),
    ("top", top_cells, top_left, "reported"),
    ("4 x slice + top", all_cells, all_left, "reported"),
]
print(f"{'level':16} {'cells_um2':>10} {'left_um2':>10} {'util_%':>7}  limit")
for name, cells, left, limit in rows:
    print(f"{name:16} {cells:10.0f} {left:10.0f} {100 * cells / left:7.1f}  {limit}")
print(f"area left: the slice less its macros and halos; the top's L ({l_area:.0f} um2) less the four slices; "
      f"the whole L less the 48 macros and halos")

# A miss above the target passes only while signoff/pending lists it with a
# figure at or above today's.
utilization = 100 * slice_cells / slice_left
if utilization <= TARGET_PCT:
    print("levels utilization: PASS")
    sys.exit(0)
listed = None
for line in open(args.pending):
    if line.split()[:1] == ["slice_utilization"]:
        figures = re.findall(r"(\d+(?:\.\d+)?)%", line)
        listed = float(figures[0]) if figures else None
if listed is not None and utilization <= listed:
    print(f"LISTED MISS slice utilization {utilization:.1f}% above {TARGET_PCT:.0f}% (pending up to {listed}%)")
    print("levels utilization: PASS with a listed miss")
    sys.exit(0)
print(f"MISS slice utilization {utilization:.1f}% is above {TARGET_PCT:.0f}%, and signoff/pending "
      f"{'lists ' + str(listed) + '%' if listed is not None else 'does not list it'}")
print("levels utilization: FAIL")
sys.exit(1)
