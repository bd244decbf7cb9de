#!/usr/bin/env python3
# Unit GDS from the final DEF

import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


def main():
    env = os.environ
    lef_files = env["LEF_FILES"].split()
    gds_files = env["GDS_FILES"].split()
    allow_empty = re.compile(env.get("ALLOW_EMPTY", "^$"))
    for path in [env["DEF_FILE"], env["TECH_LYT"], *lef_files, *gds_files]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # Read the DEF with the kit's layer map, leaving every macro as an empty cell for its GDS
    technology = db.Technology()
    technology.load(env["TECH_LYT"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(env["DEF_FILE"], options)
    top = layout.top_cell()
    print(f"gds: read {env['DEF_FILE']}, top cell {top.name}")

    # Fill the macro cells from the GDS files, the first file that draws a cell winning
    # Kit cells appear again inside a block's GDS, so a cell that already holds shapes keeps them.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in gds_files:
        layout.read(path, merge)
        print(f"gds: merged {path}")

    # Stop on a used cell that no GDS drew, unless it may stay an empty abstract
    empty = []
    allowed = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.bbox().empty():
            continue
        if allow_empty.match(cell.name):
            allowed.append(cell.name)
        else:
            empty.append(cell.name)
    for name in sorted(set(allowed)):
        print(f"gds: {name} stays an empty abstract")
    if empty:
        fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

    # Keep only the unit's tree and write it
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.prune_cell(index, -1)
    top.name = env.get("TOP", top.name)
    layout.write(env["OUTPUT"])
    print(f"gds: wrote {env['OUTPUT']} with {layout.cells()} cells")


if __name__ == "__main__":
    main()
