"""Merges the routed DEF with the layouts of the kit's cells into one GDS."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # DEF WITH ITS LEF
    with open(args.tech) as file:
        technology = db.Technology.technology_from_xml(file.read())
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds merge: no top cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # Each cell's own layout replaces the abstract that the LEF gave it.
    merge_options = db.LoadLayoutOptions()
    merge_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        drawn.update(cell.name for cell in library.each_cell() if not cell.bbox().empty())
        layout.read(gds, merge_options)

    # CELLS WITHOUT A LAYOUT
    # Every cell that the design places must come with a drawn layout, unless it is named as
    # allowed empty. Such a cell keeps the outline and pins that its LEF gave it.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    masters = set()
    for lef in args.lef:
        with open(lef) as file:
            masters.update(re.findall(r"^\s*MACRO\s+(\S+)", file.read(), re.MULTILINE))
    used = set()
    for instance in top.each_inst():
        if instance.cell.name in masters:
            used.add(instance.cell.name)
    empty = []
    for name in sorted(used - drawn):
        if allowed is None or not allowed.fullmatch(name):
            empty.append(name)
    if empty:
        sys.exit(f"gds merge: cells without a layout: {' '.join(empty)}")

    # ONLY THE TOP'S TREE
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(args.output)
    print(f"gds merge: {len(used)} cell types, top {args.top}, written to {args.output}")


if __name__ == "__main__":
    main()
