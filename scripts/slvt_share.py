#!/usr/bin/env python3
import re
import sys

LIMIT_PCT = 35.0
CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)\b")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def cell_masters(path):
    with open(path) as text:
        lines = text.read().splitlines()
    if path.endswith(".def"):
        inside = False
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and line.lstrip().startswith("- "):
                yield line.split()[2]
    else:
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[1] != "(" and CELL.fullmatch(words[0]):
                yield words[0]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: slvt_share.py NETLIST.v|LAYOUT.def")
    counts = {"L": 0, "R": 0, "SL": 0}
    for master in cell_masters(sys.argv[1]):
        match = CELL.fullmatch(master)
        if match and not master.startswith(PHYSICAL):
            counts[match.group(2)] += 1
    cells = sum(counts.values())
    if cells == 0:
        sys.exit(f"{sys.argv[1]}: no standard cells found")
    share = 100.0 * counts["SL"] / cells
    print(f"{sys.argv[1]}: {cells} cells, LVT {counts['L']}, RVT {counts['R']}, "
          f"SLVT {counts['SL']} ({share:.1f} %, limit {LIMIT_PCT:.0f} %)")
    if share > LIMIT_PCT:
        sys.exit(f"SLVT share {share:.1f} % is above {LIMIT_PCT:.0f} %")


if __name__ == "__main__":
    main()
