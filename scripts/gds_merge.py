"""Stream a routed DEF to GDS with the cells' own layouts."""

import argparse
import re
import sys

import klayout.db as db


def place_blocks(layout, top, def_file, lef_files, blocks):
    """Places every copy of the named blocks as its DEF component says."""
    sizes = {}
    for lef in lef_files:
        with open(lef) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^\s*MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            if name in blocks:
                sizes[name] = (float(width), float(height))
    units = None
    components = []
    with open(def_file) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in blocks:
                    components.append(match.groups())
    if units is None:
        return f"{def_file} has no UNITS line"
    missing = blocks - set(sizes)
    if missing:
        return f"no LEF size for {' '.join(sorted(missing))}"
    for name in blocks:
        index = layout.cell(name).cell_index()
        placed = [instance for instance in top.each_inst() if instance.cell_index == index]
        for instance in placed:
            instance.delete()
    for instance, master, x, y, orient in components:
        width, height = (round(size / layout.dbu) for size in sizes[master])
        x, y = round(int(x) / units / layout.dbu), round(int(y) / units / layout.dbu)
        placements = {"N": (db.Trans.R0, x, y), "FS": (db.Trans.M0, x, y + height),
                      "S": (db.Trans.R180, x + width, y + height), "FN": (db.Trans.M90, x + width, y)}
        if orient not in placements:
            return f"{instance} ({master}) stands {orient}, which the merge does not place"
        rotation, dx, dy = placements[orient]
        top.insert(db.CellInstArray(layout.cell(master).cell_index(), db.Trans(dx, dy) * db.Trans(rotation)))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--block-gds", nargs="*", default=[],
                        help="layouts of hardened blocks, whose cells replace those of the same name")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF
    # LEF paths are given whole, since those of the .lyt count from the DEF's
    # folder and a miss there loses the vias with a warning only.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # Each cell placed in the DEF is an empty cell of its name, which the
    # layouts fill.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for gds in args.gds:
        layout.read(gds, merge)

    # A hardened block's layout holds the standard cells too. Added to the
    # cells read above, their shapes would be drawn twice, so the block's
    # cells replace those of the same name, which are the same cells.
    replace = db.LoadLayoutOptions()
    replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    blocks = set()
    for gds in args.block_gds:
        block_layout = db.Layout()
        block_layout.read(gds)
        blocks.update(cell.name for cell in block_layout.top_cells())
        layout.read(gds, replace)

    # The DEF reader places a block's copy by the empty cell it made for it,
    # so a copy in FS stood mirrored about its placement point, below it,
    # instead of over the box that the DEF gives. Copies of a hardened block
    # are placed again from the DEF and the block's LEF size.
    if blocks:
        error = place_blocks(layout, top, args.def_file, args.lef, blocks)
        if error:
            print(f"gds merge: {error}", file=sys.stderr)
            return 1

    # CHECK
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    if missing:
        print(f"gds merge: {len(missing)} cells have no layout: {' '.join(missing[:10])}", file=sys.stderr)
        return 1
    # A LEF that the reader missed drops the signal vias with a warning only.
    names = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    for via in ("V1", "V2", "V3", "V4", "V5", "V6"):
        if via not in names or all(layout.cell(index).shapes(names[via]).is_empty() for index in top.called_cells() + [top.cell_index()]):
            print(f"gds merge: no {via} shapes in the layout", file=sys.stderr)
            return 1
    tops = [cell.name for cell in layout.top_cells()]
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    print(f"gds merge: top {top.name}, {len(used)} cells used, {len(empty)} left empty ({' '.join(empty)}), "
          f"{len(tops) - 1} unused top cells of the cell libraries removed")

    layout.write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
