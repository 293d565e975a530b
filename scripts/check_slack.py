#!/usr/bin/env python3
import re
import sys

summary_path, pending_path = sys.argv[1], sys.argv[2]
stage = sys.argv[3] if len(sys.argv) > 3 else "place"
# Setup slack that a stage may leave for the clock tree's repair, in ps.
allowance = float(sys.argv[4]) if len(sys.argv) > 4 else 0.0

# Lines such as "worst setup slack 19.8 ps" or "worst hold slack (fast) 9.7 ps"
slacks = {}
with open(summary_path) as summary:
    for line in summary:
        match = re.match(r"worst (setup|hold) slack (?:\((slow|fast)\) )?(-?[0-9.]+) ps$", line.strip())
        if match:
            kind, corner, value = match.group(1), match.group(2), float(match.group(3))
            slacks[kind] = min(value, slacks.get(kind, value))
if "setup" not in slacks:
    sys.exit(f"{summary_path}: no worst setup slack line")

pending = set()
with open(pending_path) as rows:
    for line in rows:
        if line.split():
            pending.add(line.split()[0])

failed = False
for kind, value in sorted(slacks.items()):
    key = f"{stage}_{kind}_slack"
    listed = key in pending
    floor = -allowance if kind == "setup" else 0.0
    print(f"{stage} worst {kind} slack {value:.1f} ps, floor {floor:.1f} ps, pending row {key}: {'listed' if listed else 'absent'}")
    if value < floor and not listed:
        failed = True
if failed:
    sys.exit("slack below its floor that the pending list does not carry")
