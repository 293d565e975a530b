#!/usr/bin/env python3
"""Writes a copy of a four-pipeline top's final DEF and chain list with one fault of each kind the top's floorplan check holds."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("chain_list")
parser.add_argument("bad_def")
parser.add_argument("bad_chain_list")
arguments = parser.parse_args()

with open(arguments.def_file) as handle:
    text = handle.read()

# u_slice[2] mirrored in y as well (MY), which puts its M7 straps on the other net.
text, count = re.subn(r"(- u_slice\\\[2\\\] ecs_slice \+ FIXED \( \d+ \d+ \)) FS", r"\1 FN", text, count=1)
if count != 1:
    sys.exit("make_bad_x4_layout: u_slice[2] is not placed FS")

# The notch loses its M3 routing blockage.
text, count = re.subn(r"\n    - LAYER M3 RECT [^\n]*;", "", text, count=1)
if count != 1:
    sys.exit("make_bad_x4_layout: no M3 blockage")
text = re.sub(r"^BLOCKAGES (\d+) ;", lambda match: "BLOCKAGES %d ;" % (int(match.group(1)) - 1), text, count=1, flags=re.M)

with open(arguments.bad_def, "w") as handle:
    handle.write(text)

# The aclk chain loses its last flop.
with open(arguments.chain_list) as handle:
    lines = handle.read().splitlines()
last_chain = max(index for index, line in enumerate(lines) if line.startswith("chain "))
fields = lines[last_chain].split()
lines[last_chain] = " ".join(fields[:3] + [str(int(fields[3]) - 1)])
lines.pop()
with open(arguments.bad_chain_list, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("make_bad_x4_layout: u_slice[2] in MY, no M3 blockage in the notch, the last flop of chain %s left out" % fields[1])
