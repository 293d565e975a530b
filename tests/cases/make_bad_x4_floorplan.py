#!/usr/bin/env python3
"""Writes two bad copies of a four-pipeline top's floorplan DEF: one with P1's and P2's status_valid pins swapped,
one with u_slice[1] mirrored in x (MY), whose supply pins then miss the top's straps."""

import argparse
import re
import sys


def swap_pins(text, first, second):
    places = {}
    for name in (first, second):
        match = re.search(r"^\s*- %s \+ NET .*?;" % re.escape(name), text, re.S | re.M)
        if not match:
            sys.exit("no pin %s" % name)
        places[name] = match
    bodies = {name: places[name].group(0) for name in places}
    shapes = {name: re.search(r"\+ LAYER .*?;", bodies[name], re.S).group(0) for name in bodies}
    first_body = bodies[first].replace(shapes[first], shapes[second])
    second_body = bodies[second].replace(shapes[second], shapes[first])
    text = text.replace(bodies[first], "\0first\0").replace(bodies[second], second_body)
    return text.replace("\0first\0", first_body)


def mirror_slice(text, name):
    pattern = r"(- %s ecs_slice \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(\S+)" % re.escape(name)
    text, count = re.subn(pattern, lambda m: m.group(1) + {"N": "FN", "FS": "S"}[m.group(2)], text)
    if count != 1:
        sys.exit("no placed slice %s" % name)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--pins", required=True, help="output with the swapped pins")
    parser.add_argument("--straps", required=True, help="output with the mirrored slice")
    args = parser.parse_args()
    with open(args.def_file) as handle:
        text = handle.read()
    pins = swap_pins(text, "status_valid[1]", "status_valid[2]")
    straps = mirror_slice(text, r"u_slice\[1\]")
    if pins == text or straps == text:
        sys.exit("a bad copy came out unchanged")
    with open(args.pins, "w") as handle:
        handle.write(pins)
    with open(args.straps, "w") as handle:
        handle.write(straps)


if __name__ == "__main__":
    main()
