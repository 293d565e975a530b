#!/usr/bin/env python3
"""Write the ECO's design description for sign-off from the block's.

The ECO's sources are the block's with the patches of eco/ applied in the
build folder (make eco-src), so every RTL, model and bench path moves under
that folder, and the bench gains the parity injection runs. Everything else
is the block's. signoff/ecs_eco.json is this script's output and is
committed with it; make eco-design-json-check fails when the two differ.
"""
import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="the block's design.json")
parser.add_argument("out", help="the ECO's design description to write")
parser.add_argument("--src", default="build/eco/src", help="folder of the patched sources")
parser.add_argument("--run", action="append", default=[], help="bench plusargs added for the ECO")
args = parser.parse_args()

design = json.load(open(args.design))


def moved(path):
    if path.startswith(("rtl/", "model/", "tb/", "macros/")):
        return "%s/%s" % (args.src, path)
    raise SystemExit("eco_design_json: no patched copy of %s" % path)


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
for run in args.run:
    if run in design["bench"]["plusargs"]:
        raise SystemExit("eco_design_json: run %s is already the block's" % run)
    design["bench"]["plusargs"].append(run)

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
