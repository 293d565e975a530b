#!/usr/bin/env python3
"""Cell area of a layout by class, read from its DEF and the cells' LEF.

Usage: area_breakdown.py DEF LEF... [--units] [--top N]

Classes follow the instance names that each step gives its cells: registers
by unit and by group, and the cells that placement, repair, the hold step,
the clock tree and the scan-enable tree add by their name prefix. Taps and fill are counted apart and
are not cell area. A component whose master has no LEF size fails the run.
"""
import re
import sys
from collections import defaultdict


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and len(words) == 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def components(path):
    with open(path) as def_file:
        inside = False
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    yield words[1].replace("\\", ""), words[2]


def unit_of(name):
    """The synthesized unit of a cell: pipeline index dropped, the heap kept."""
    parts = name.split(".")
    if len(parts) < 2:
        return "top"
    parts = [re.sub(r"\[\d+\]$", "", p) for p in parts[:-1]]
    parts = [re.sub(r"^u_pipe\d*$", "u_pipe", p) for p in parts]
    return ".".join(p for p in parts if p not in ("u_pipe", "u_pipeline")) or "pipeline"


def register_group(name):
    base = name.split("$")[0]
    base = re.sub(r"\[\d+\]", "", base)
    base = re.sub(r"u_pipe\d*\.", "", base)
    return base.replace("u_pipeline.", "")


def kind_of(master):
    m = master.split("_ASAP7")[0]
    if m.startswith(("SDF", "DFF")):
        return "register"
    if m.startswith("ICG"):
        return "clock gate"
    if m.startswith("INV"):
        return "inverter"
    if m.startswith(("BUF", "HB")):
        return "buffer"
    if m.startswith("TIE"):
        return "tie"
    return "logic"


def main(argv):
    top = 40
    args = []
    i = 0
    while i < len(argv):
        if argv[i] == "--top":
            top = int(argv[i + 1])
            i += 2
            continue
        args.append(argv[i])
        i += 1
    if len(args) < 2:
        sys.exit(__doc__)
    def_path, lefs = args[0], args[1:]
    sizes = lef_sizes(lefs)
    by_origin = defaultdict(lambda: [0, 0.0])
    by_kind = defaultdict(lambda: [0, 0.0])
    by_origin_kind = defaultdict(lambda: [0, 0.0])
    regs = defaultdict(lambda: [0, 0.0])
    unit_logic = defaultdict(lambda: [0, 0.0])
    masters = defaultdict(lambda: [0, 0.0])
    total = [0, 0.0]
    missing = set()
    for name, master in components(def_path):
        if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master.startswith("fakeram"):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        area = sizes[master]
        kind = kind_of(master)
        if "." in name:
            origin = "synthesis"
        elif name.startswith("clockgate$"):
            origin = "synthesis"
        elif re.match(r"^_\d+_$", name):
            origin = "synthesis"
        else:
            origin = re.sub(r"[_$\[].*$|\d.*$", "", name) or name
            if origin.startswith("clk"):
                origin = "clock tree"
        if kind == "register":
            origin = "synthesis"
            group = register_group(name)
            regs[group][0] += 1
            regs[group][1] += area
        if kind == "register":
            unit_logic[unit_of(name)][0] += 1
            unit_logic[unit_of(name)][1] += area
        for table, key in ((by_origin, origin), (by_kind, kind), (by_origin_kind, (origin, kind)),
                           (masters, master.split("_ASAP7")[0])):
            table[key][0] += 1
            table[key][1] += area
        total[0] += 1
        total[1] += area
    if missing:
        sys.exit("error: no LEF size for masters: " + " ".join(sorted(missing)))
    if total[0] == 0:
        sys.exit("error: no standard cell read from " + def_path)

    def table(title, rows):
        print(f"\n{title}")
        for key, (count, area) in rows:
            label = key if isinstance(key, str) else " / ".join(key)
            print(f"  {label:<60} {count:>8} {area:>10.1f} {100.0 * area / total[1]:>6.1f}%")

    print(f"standard cells {total[0]}, area {total[1]:.1f} um2 ({def_path})")
    table("by kind", sorted(by_kind.items(), key=lambda kv: -kv[1][1]))
    table("by origin (instance name prefix)", sorted(by_origin.items(), key=lambda kv: -kv[1][1]))
    table("by origin and kind", sorted(by_origin_kind.items(), key=lambda kv: -kv[1][1])[:top])
    table("registers by group", sorted(regs.items(), key=lambda kv: -kv[1][1])[:top])
    table("registers by unit", sorted(unit_logic.items(), key=lambda kv: -kv[1][1])[:top])
    table("masters", sorted(masters.items(), key=lambda kv: -kv[1][1])[:top])


if __name__ == "__main__":
    main(sys.argv[1:])
