#!/usr/bin/env python3
# ============================================================================
# 10_gds.py: routed DEF merged with cell layouts into GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts to merge")
    parser.add_argument("--allow-empty", default="^$", help="cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths in the technology file count from the DEF's folder, and a
    # miss drops the vias with only a warning, so every LEF is given here
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Cells from the DEF hold only their LEF pins: empty them and take the
    # drawn layouts. Each cell is filled by the first file that holds it; a
    # partition's GDS holds the cells of the kit again, and reading into
    # existing cells had drawn their shapes two and three times over.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            cell.ghost_cell = True
    reader = db.LoadLayoutOptions()
    reader.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds in args.gds:
        layout.read(gds, reader)
    for cell in layout.each_cell():
        cell.ghost_cell = False

    # Only the design's own tree goes out
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    allowed = re.compile(args.allow_empty)
    empty = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty() and not cell.name.startswith("VIA") and not allowed.match(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

    writer = db.SaveLayoutOptions()
    writer.gds2_write_timestamps = False
    merged.write(args.out, writer)
    cells = sum(1 for _ in merged.each_cell())
    print(f"gds: {args.out}, {cells} cells")


if __name__ == "__main__":
    main()
