#!/usr/bin/env python3
"""Write the design descriptions of the four-pipeline derivative's levels.

Both levels take the ECO's description for sign-off: its clocks, model,
bench runs and specification. The sources move to the derivative's patched
copy (make derivative-src), and the RTL is the list that make gives for each
level. The slice is tested where it stands, in the top's bench, so its bench
files are the rest of the top's RTL followed by the bench. signoff/ecs_x4.json
and signoff/ecs_slice.json are this script's output and are committed with
it; make derivative-design-json-check fails when they differ.
"""
import argparse
import copy
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("eco", help="the ECO's design description")
parser.add_argument("x4_out", help="the top's design description to write")
parser.add_argument("slice_out", help="the slice's design description to write")
parser.add_argument("--eco-src", default="build/eco/src", help="folder of the ECO's patched sources")
parser.add_argument("--src", default="build/derivative/src", help="folder of the derivative's patched sources")
parser.add_argument("--top-files", required=True, help="every RTL file of the top, package first")
parser.add_argument("--slice-files", required=True, help="the slice's RTL files, package first")
parser.add_argument("--slice-instance", default="dut.u_slice[0]", help="the slice copy whose power is the slice's")
args = parser.parse_args()

eco = json.load(open(args.eco))
top_files = args.top_files.split()
slice_files = args.slice_files.split()
for path in slice_files:
    if path not in top_files:
        raise SystemExit("derivative_design_json: %s is the slice's but not the top's" % path)


def moved(path):
    prefix = args.eco_src + "/"
    if not path.startswith(prefix):
        raise SystemExit("derivative_design_json: %s is not in the ECO's sources" % path)
    return "%s/%s" % (args.src, path[len(prefix):])


def level(top, files, sdc):
    design = copy.deepcopy(eco)
    design["top"] = top
    design["files"] = files
    design["bench"]["files"] = [moved(path) for path in eco["bench"]["files"]]
    design["model"] = moved(eco["model"])
    design["flow"]["sdc"] = [sdc]
    return design


# TOP
# The slice is a hardened block of the top, whose memories stay macros.
x4 = level("ecs_x4", top_files, "constraints/ecs_x4_func.sdc")
x4["macros"] = ["ecs_slice"] + eco["macros"]

# SLICE
# One clock, and the core reset that the top's synchronizer drives.
slice_design = level("ecs_slice", slice_files, "constraints/ecs_slice_func.sdc")
slice_design["clocks"] = [clock for clock in eco["clocks"] if clock["port"] == "clk"]
slice_design["reset"] = {"port": "rst", "active": "high", "sync": True}
slice_design.pop("more_resets", None)
slice_design["bench"]["files"] = [path for path in top_files if path not in slice_files] + x4["bench"]["files"]
slice_design["bench"]["instance"] = args.slice_instance
if len(slice_design["clocks"]) != 1:
    raise SystemExit("derivative_design_json: the ECO's description has no clock on clk")

for design, out in ((x4, args.x4_out), (slice_design, args.slice_out)):
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
