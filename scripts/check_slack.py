#!/usr/bin/env python3
import re
import sys

summary_path = sys.argv[1]
pending_path = sys.argv[2]
key = "place_setup_slack"

slack = None
with open(summary_path) as summary:
    for line in summary:
        match = re.match(r"worst setup slack (-?[0-9.]+) ps", line)
        if match:
            slack = float(match.group(1))
if slack is None:
    sys.exit(f"{summary_path}: no worst setup slack line")

listed = False
with open(pending_path) as pending:
    for line in pending:
        if line.split() and line.split()[0] == key:
            listed = True

print(f"placed worst setup slack {slack:.1f} ps, pending row {key}: {'listed' if listed else 'absent'}")
if slack < 0 and not listed:
    sys.exit("negative slack that the pending list does not carry")
