#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--map", required=True, help="layer map of the LEF/DEF reader")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF over the LEF abstracts
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.dbu = 0.001
    print(f"Reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no cell {args.top}")

    # Empty the abstracts, so that the cells' layouts replace them
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        cell.clear()
        abstracts.add(cell.name)

    # Merge the cell libraries by cell name
    # A cell that comes twice, as from a block's GDS and the cell library, is replaced rather than
    # drawn twice over.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        print(f"Merging {gds}", flush=True)
        layout.read(gds, merge)

    # Stop on a cell that no library gave
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in layout.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            missing.append(cell.name)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    # Keep the design's tree alone
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.out)
    print(f"Wrote {args.out} with {layout.cells()} cells", flush=True)


if __name__ == "__main__":
    main()
