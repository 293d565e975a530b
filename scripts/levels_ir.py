#!/usr/bin/env python3
import argparse
import csv
import sys

# The specification's 2% static drop per rail is shared out between the levels
# (architecture, Four-pipeline derivative).
SLICE_PCT = 1.9
TOP_PCT = 0.1
TOTAL_PCT = 2.0


def worst_drop(prefix, net, supply):
    path = f"{prefix}.{net}.csv"
    worst = (-1.0, None)
    with open(path) as handle:
        rows = csv.DictReader(handle)
        for row in rows:
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            if drop > worst[0]:
                worst = (drop, row["Instance"])
    if worst[1] is None:
        sys.exit(f"{path}: no node voltages")
    return worst


parser = argparse.ArgumentParser()
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--copy", action="append", default=[], help="INSTANCE=PREFIX of a slice copy's analysis")
parser.add_argument("--top", required=True, help="PREFIX of the top's analysis")
parser.add_argument("--signoff-copy", required=True, help="the copy whose feed points the slice's sign-off uses")
args = parser.parse_args()
if not args.copy:
    sys.exit("no slice copy given")

misses = []
rows = []
for net in ("VDD", "VSS"):
    copies = {}
    for item in args.copy:
        instance, prefix = item.split("=", 1)
        copies[instance] = worst_drop(prefix, net, args.supply)
    top = worst_drop(args.top, net, args.supply)
    for instance, (drop, where) in copies.items():
        rows.append((net, f"slice as {instance}", drop, SLICE_PCT, where))
    rows.append((net, "top", top[0], TOP_PCT, top[1]))
    worst_copy = max(copies, key=lambda name: copies[name][0])
    total = copies[worst_copy][0] + top[0]
    rows.append((net, f"sum ({worst_copy} + top)", total, TOTAL_PCT, "-"))
    # The slice's sign-off is fed as one copy, which must be the worst one.
    if copies[args.signoff_copy][0] < copies[worst_copy][0] - 1e-5:
        misses.append(f"{net}: the sign-off feed points are {args.signoff_copy}'s, but {worst_copy} drops more")

print(f"{'rail':4} {'level':28} {'drop_mV':>8} {'drop_%':>7} {'limit_%':>7}  worst instance")
for net, level, drop, limit, where in rows:
    percent = 100.0 * drop / args.supply
    print(f"{net:4} {level:28} {1000 * drop:8.2f} {percent:7.3f} {limit:7.1f}  {where}")
    if percent > limit:
        misses.append(f"{net}: {level} drops {percent:.3f}% against {limit}%")
for text in misses:
    print("MISS " + text)
print(f"levels IR: {'PASS' if not misses else 'FAIL'}")
sys.exit(1 if misses else 0)
