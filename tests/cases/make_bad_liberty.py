#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{\s*$")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def timing_groups(lines, pin):
    """Returns the first and last line of each timing group of the pin."""
    stack = []
    groups = []
    start = None
    for number, line in enumerate(lines):
        group = GROUP.match(line)
        if group:
            stack.append(group.groups())
            if group.group(1) == "timing" and stack[-2] == ("pin", pin):
                start = number
        elif line.strip() == "}":
            kind, _ = stack.pop()
            if kind == "timing" and start is not None:
                groups.append((start, number))
                start = None
    return groups


def shift_values(line, shift):
    head, values = line.split("values", 1)
    return head + "values" + re.sub(r'"([^"]*)"', lambda match: '"' + NUMBER.sub(
        lambda number: f"{float(number.group(0)) + shift:g}", match.group(1)) + '"', values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--shift-setup", nargs=2, metavar=("PIN", "PS"))
    parser.add_argument("--remove-arcs", metavar="PIN")
    options = parser.parse_args()

    lines = options.liberty.read_text().splitlines()
    if options.shift_setup:
        pin, shift = options.shift_setup[0], float(options.shift_setup[1])
        changed = 0
        for start, finish in timing_groups(lines, pin):
            if not any(re.match(r"^\s*timing_type\s*:\s*setup_", line) for line in lines[start:finish]):
                continue
            in_values = False
            for number in range(start, finish):
                if re.match(r"^\s*values\s*\(", lines[number]):
                    in_values = True
                    lines[number] = shift_values(lines[number], shift)
                    changed += 1
                elif in_values and lines[number].lstrip().startswith('"'):
                    lines[number] = shift_values("values" + lines[number], shift)[len("values"):]
                    changed += 1
                if lines[number].rstrip().endswith(");"):
                    in_values = False
        if not changed:
            raise SystemExit(f"make_bad_liberty: no setup table on {pin}")
        print(f"{options.output}: setup tables of {pin} shifted by {shift:+g} ps ({changed} lines)")
    elif options.remove_arcs:
        pin = options.remove_arcs
        groups = timing_groups(lines, pin)
        if not groups:
            raise SystemExit(f"make_bad_liberty: {pin} has no timing arc")
        for start, finish in reversed(groups):
            del lines[start:finish + 1]
        print(f"{options.output}: {len(groups)} timing arcs of {pin} removed")
    else:
        parser.error("give --shift-setup or --remove-arcs")
    options.output.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
