#!/usr/bin/env python3
# Writes bad inputs for the ECO's net count: a sign-off report that counted
# one rerouted net more, one made from another final layout, and a list of
# new cells that names a start cell.

import argparse
import json
import os
import sys


def first_component(path):
    with open(path) as handle:
        inside = False
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif inside and words[:1] == ["-"] and not words[2].startswith(("FILLER", "TAPCELL", "DECAP")):
                return words[1]
    sys.exit("no component in %s" % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--new-cells", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    with open(arguments.signoff) as handle:
        report = json.load(handle)
    report["checks"]["frozen"]["figures"]["nets_rerouted"]["value"] += 1
    with open(os.path.join(arguments.out, "report_one_more.json"), "w") as handle:
        json.dump(report, handle)
    report["checks"]["frozen"]["figures"]["nets_rerouted"]["value"] -= 1
    report["inputs"] = {path: "0" * 64 if path.endswith("eco/final/ecs_final.def") else digest
                        for path, digest in report["inputs"].items()}
    with open(os.path.join(arguments.out, "report_other_layout.json"), "w") as handle:
        json.dump(report, handle)

    with open(arguments.new_cells) as handle:
        names = handle.read()
    with open(os.path.join(arguments.out, "new_cells_with_start_cell.txt"), "w") as handle:
        handle.write(first_component(arguments.start) + "\n" + names)


if __name__ == "__main__":
    main()
