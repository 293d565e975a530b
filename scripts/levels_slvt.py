#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from slvt_share import CELL, LIMIT_PCT, PHYSICAL, cell_masters


def count(path):
    counts = {"L": 0, "R": 0, "SL": 0}
    for master in cell_masters(path):
        match = CELL.fullmatch(master)
        if match and not master.startswith(PHYSICAL):
            counts[match.group(2)] += 1
    if not sum(counts.values()):
        sys.exit(f"{path}: no standard cells found")
    return counts


parser = argparse.ArgumentParser()
parser.add_argument("slice", help="the slice's final netlist or DEF")
parser.add_argument("top", help="the top's final netlist or DEF")
parser.add_argument("--copies", type=int, default=4)
args = parser.parse_args()

slice_counts = count(args.slice)
top_counts = count(args.top)
levels = [
    ("slice", slice_counts),
    ("top", top_counts),
    (f"{args.copies} x slice + top", {vt: args.copies * slice_counts[vt] + top_counts[vt] for vt in slice_counts}),
]
misses = 0
print(f"{'level':16} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT_%':>7}")
for name, counts in levels:
    cells = sum(counts.values())
    share = 100.0 * counts["SL"] / cells
    print(f"{name:16} {cells:8} {counts['L']:8} {counts['R']:8} {counts['SL']:8} {share:7.1f}")
    if share > LIMIT_PCT:
        print(f"MISS {name}: SLVT share {share:.1f}% is above {LIMIT_PCT:.0f}%")
        misses += 1
print(f"levels SLVT: {'PASS' if not misses else 'FAIL'} (limit {LIMIT_PCT:.0f}% at each level and over all)")
sys.exit(1 if misses else 0)
