#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from compare_handoff_timing import Unreadable, read_report

# A model that reads better than flat timing hides a miss from the chip, so
# it may differ only by the rounding of its tables (0.01 ps) and their reading
# between load points (0.4 ps seen on the outputs). A model that reads worse
# costs margin only. The writer's hold arc of axi_arvalid read 2.7 ps worse
# on the release 1.0 views, and on recovery-5 the setup arcs of four
# axi_wdata inputs, with some 600 ps of slack, read up to 3.9 ps worse over
# the whole table, because the writer takes their registers' clock slew as
# zero. So 5 ps are allowed on that side.
OPTIMISTIC_PS = 0.5
PESSIMISTIC_PS = 5.0

CHECKS = {("in", "max"): "setup", ("in", "min"): "hold", ("out", "max"): "max delay", ("out", "min"): "min delay"}
ARC_KINDS = {("in", "max"): ("setup_", "recovery_"), ("in", "min"): ("hold_", "removal_"),
             ("out", "max"): ("rising_edge", "falling_edge"), ("out", "min"): ("rising_edge", "falling_edge")}

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{\s*$")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\(.*\)\s*;\s*$")
CONTINUED = re.compile(r"^\s*(\w+\s*\()?\s*\".*\",\s*\\\s*$")
COMMENT = re.compile(r"^\s*/\*.*\*/\s*$")


def read_liberty(path):
    """Returns each data pin of the library's one cell with its timing arcs,
    as (related pin, timing type, early) triples."""
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    stack = []
    pins = {}
    clocks = set()
    arc = None
    cells = []
    continued = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if continued:
            continued = line.rstrip().endswith("\\")
            if not continued and not line.rstrip().endswith(");"):
                raise Unreadable(f"{path}:{number}: unparsed line: {line}")
            continue
        if not line.strip() or COMMENT.match(line):
            continue
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == "cell":
                cells.append(name)
            elif kind == "pin" and len(cells) == 1:
                pins.setdefault(name, [])
            elif kind == "timing" and stack[-2][0] == "pin":
                arc = {"pin": stack[-2][1], "related_pin": None, "timing_type": None, "sdf_cond": None}
            continue
        if line.strip() == "}":
            if not stack:
                raise Unreadable(f"{path}:{number}: unbalanced brace")
            kind, _ = stack.pop()
            if kind == "timing" and arc is not None:
                if arc["timing_type"] is None:
                    raise Unreadable(f"{path}:{number}: timing group of {arc['pin']} without a type")
                pins[arc["pin"]].append((arc["related_pin"] or "", arc["timing_type"], arc["sdf_cond"] is not None))
                arc = None
            continue
        simple = SIMPLE.match(line)
        if simple:
            key, value = simple.groups()
            if arc is not None and key in arc:
                arc[key] = value.strip()
            elif key == "clock" and value.strip() == "true" and stack and stack[-1][0] == "pin":
                clocks.add(stack[-1][1])
            continue
        if COMPLEX.match(line):
            continue
        if CONTINUED.match(line):
            continued = True
            continue
        raise Unreadable(f"{path}:{number}: unparsed line: {line}")
    if stack:
        raise Unreadable(f"{path}: ends inside {stack[-1][0]} {stack[-1][1]}")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, one expected")
    return {name: arcs for name, arcs in pins.items() if name not in clocks}


def arc_label(arcs, direction, delay):
    """Names the model's arcs that serve the port's check, such as
    'setup_rising clk' or '2 rising_edge aclk'."""
    kinds = ARC_KINDS[(direction, delay)]
    chosen = [(related, kind) for related, kind, early in arcs
              if kind.startswith(kinds) and (direction == "in" or early == (delay == "min"))]
    if not chosen:
        return "-"
    return " ".join(sorted({f"{kind} {related}" for related, kind in chosen}))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", type=Path, required=True, help="folder of <corner>_flat.rpt and <corner>_model.rpt")
    parser.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--check", nargs="+", default=["slow:max", "fast:min"], metavar="CORNER:DELAY",
                        help="the path delay compared at each corner")
    parser.add_argument("--exception", nargs="*", default=[], metavar="PORT",
                        help="ports timed only through an exception that the models leave out")
    parser.add_argument("--table", type=Path, required=True)
    options = parser.parse_args()

    misses = []
    rows = []
    summary = []
    libraries = dict(entry.split("=", 1) for entry in options.liberty)
    rows.append(f"{'corner':6} {'port':20} {'dir':3} {'check':9} {'model arcs':28} {'flat':>9} {'model':>9} {'model-flat':>10}")
    for entry in options.check:
        corner, delay = entry.split(":")
        try:
            pins = read_liberty(Path(libraries[corner]))
            _, _, flat, _ = read_report(options.reports / f"{corner}_flat.rpt")
            _, _, model, _ = read_report(options.reports / f"{corner}_model.rpt")
        except KeyError:
            misses.append(f"{corner}: no Liberty file given")
            continue
        except (Unreadable, OSError) as error:
            misses.append(str(error))
            continue

        # PORTS
        flat_ports = {name for name, _ in flat}
        model_ports = {name for name, _ in model}
        for name in sorted(flat_ports - set(pins)):
            misses.append(f"{corner}: {name} is a port of the netlist and not of the model")
        for name in sorted(set(pins) - flat_ports):
            misses.append(f"{corner}: {name} is a pin of the model and not a port of the netlist")
        for name in sorted(flat_ports ^ model_ports):
            misses.append(f"{corner}: {name} is timed on one side only")
        for name in sorted(set(options.exception) - flat_ports):
            misses.append(f"{corner}: exception {name} is no port of the netlist")

        # PORT PATHS
        directions = {}
        for line in (options.reports / f"{corner}_flat.rpt").read_text().splitlines():
            words = line.split()
            if words[:1] == ["port"]:
                directions[words[1]] = words[2]
        highest = lowest = None
        compared = 0
        untimed = {}
        for name in sorted(flat_ports & model_ports, key=lambda text: [int(part) if part.isdigit() else part
                                                                       for part in re.split(r"(\d+)", text)]):
            key = (name, delay)
            direction = directions[name]
            check = CHECKS[(direction, delay)]
            flat_figures, model_figures = flat.get(key), model.get(key)
            arcs = arc_label(pins.get(name, []), direction, delay)
            flat_text = "-" if flat_figures is None else f"{flat_figures['slack']:9.3f}"
            model_text = "-" if model_figures is None else f"{model_figures['slack']:9.3f}"
            gap = None
            if flat_figures is not None and model_figures is not None:
                gap = model_figures["slack"] - flat_figures["slack"]
            rows.append(f"{corner:6} {name:20} {direction:3} {check:9} {arcs:28} {flat_text:>9} {model_text:>9} "
                        f"{'-' if gap is None else f'{gap:+10.3f}':>10}")
            if name in options.exception:
                summary.append(f"{corner:6} EXCEPTION {name} {check}: flat {flat_text.strip()}, model {model_text.strip()}, not compared")
                continue
            if (flat_figures is None) != (model_figures is None):
                side = "flat timing" if model_figures is None else "the model"
                misses.append(f"{corner}: {name} {check} is timed by {side} only (model arcs: {arcs})")
                continue
            if gap is None:
                untimed.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(name)
                continue
            if flat_figures.get("delay") != model_figures.get("delay"):
                misses.append(f"{corner}: {name} {check} external delay {flat_figures.get('delay')} on the flat side, "
                              f"{model_figures.get('delay')} on the model")
            compared += 1
            if gap > OPTIMISTIC_PS or gap < -PESSIMISTIC_PS:
                misses.append(f"{corner}: {name} {check} slack {model_figures['slack']:.3f} ps in the model against "
                              f"{flat_figures['slack']:.3f} ps flat ({gap:+.3f})")
            if highest is None or gap > highest[1]:
                highest = (name, gap, check)
            if lowest is None or gap < lowest[1]:
                lowest = (name, gap, check)
        if untimed:
            summary.append(f"{corner:6} {delay}: untimed on both sides: " +
                           ", ".join(f"{base} ({len(names)})" for base, names in sorted(untimed.items())))
        if not compared:
            misses.append(f"{corner}: no port path compared")
        else:
            summary.append(f"{corner:6} {delay}: {compared} port paths compared, model against flat from "
                           f"{lowest[1]:+.3f} ps ({lowest[0]} {lowest[2]}) to {highest[1]:+.3f} ps "
                           f"({highest[0]} {highest[2]}), allowed {-PESSIMISTIC_PS:+.1f} to {OPTIMISTIC_PS:+.1f} ps")

    options.table.write_text("\n".join(rows) + "\n")
    print(f"ports and arcs side by side: {options.table}")
    print("\n".join(summary))
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"FAIL Liberty models: {len(misses)} misses")
        return 1
    print("PASS Liberty models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
