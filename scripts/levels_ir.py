#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# The specification's 2% static drop per rail is shared out between the levels
# (physical plan, Four-pipeline slice).
SLICE_PCT = 1.9
TOP_PCT = 0.1
TOTAL_PCT = 2.0


def worst_drop(prefix, net, supply):
    path = f"{prefix}.{net}.csv"
    worst = (-1.0, None)
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            if drop > worst[0]:
                worst = (drop, row["Instance"])
    if worst[1] is None:
        sys.exit(f"{path}: no node voltages")
    return worst


parser = argparse.ArgumentParser()
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--slice", nargs=3, action="append", default=[], metavar=("MODEL", "INSTANCE", "PREFIX"),
                    help="one analysis of the slice at a copy's feed points under a power model")
parser.add_argument("--top", required=True, help="PREFIX of the top's analysis")
parser.add_argument("--signoff", nargs=2, required=True, metavar=("MODEL", "INSTANCE"),
                    help="the power model of the slice's sign-off and the copy whose feed points it uses")
parser.add_argument("--pending", required=True, help="the pending list, whose levels_ir row may list the top and sum")
args = parser.parse_args()

# A miss of the top's share or of the sum passes only while the pending list
# has a levels_ir row that lists it up to a figure at or above the drop, as
# "listed up to top 0.38%, sum 2.15%". A miss of the slice's share is never
# listed.
listed = {}
for line in open(args.pending):
    words = line.split(None, 1)
    if len(words) == 2 and words[0] == "levels_ir":
        found = re.search(r"listed up to top ([0-9.]+)%, sum ([0-9.]+)%", words[1])
        if not found:
            sys.exit(f"{args.pending}: the levels_ir row lists no figures")
        listed = {"top": float(found.group(1)), "sum": float(found.group(2))}
if not args.slice:
    sys.exit("no slice analysis given")

misses = []
rows = []
for net in ("VDD", "VSS"):
    drops = {(model, instance): worst_drop(prefix, net, args.supply) for model, instance, prefix in args.slice}
    for (model, instance), (drop, where) in drops.items():
        rows.append((net, f"slice as {instance}, {model}", drop, SLICE_PCT, where))
    top = worst_drop(args.top, net, args.supply)
    rows.append((net, "top", top[0], TOP_PCT, top[1]))
    worst = max(drops, key=lambda key: drops[key][0])
    rows.append((net, f"sum ({worst[0]} {worst[1]} + top)", drops[worst][0] + top[0], TOTAL_PCT, "-"))

    # Sign-off judges the slice at one copy's feed points, which must be
    # those of the worst copy under sign-off's own power.
    model, chosen = args.signoff
    copies = {instance: drop for (each, instance), (drop, where) in drops.items() if each == model}
    if chosen not in copies:
        sys.exit(f"no {model} analysis of {chosen}")
    if copies[chosen] < max(copies.values()) - 1e-5:
        misses.append(f"{net}: the slice's sign-off is fed as {chosen}, but another copy drops more "
                      f"under the {model} power")

print(f"{'rail':4} {'level':34} {'drop_mV':>8} {'drop_%':>7} {'limit_%':>7}  worst instance")
listed_misses = []
for net, level, drop, limit, where in rows:
    percent = 100.0 * drop / args.supply
    print(f"{net:4} {level:34} {1000 * drop:8.2f} {percent:7.3f} {limit:7.1f}  {where}")
    if percent > limit:
        kind = level.split()[0]
        text = f"{net}: {level} drops {percent:.3f}% against {limit}%"
        if kind in listed and percent <= listed[kind]:
            listed_misses.append(text + f" (pending up to {listed[kind]}%)")
        else:
            misses.append(text)
for text in listed_misses:
    print("LISTED MISS " + text)
for text in misses:
    print("MISS " + text)
verdict = "FAIL" if misses else f"PASS with {len(listed_misses)} listed misses" if listed_misses else "PASS"
print(f"levels IR: {verdict}")
sys.exit(1 if misses else 0)
