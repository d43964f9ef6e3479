#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the layouts of its cells and hardened blocks as instances."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def read_def(def_file, tech_file, lef_files):
    technology = db.Technology()
    technology.load(str(tech_file))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The technology file names its LEF relative to the DEF, which would drop the vias of a DEF
    # from elsewhere, so the LEF files are given here by their full paths.
    lefdef.lef_files = [str(Path(name).resolve()) for name in lef_files]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(str(def_file), options)
    return layout


def fill_cells(layout, gds_files, top):
    """Fill the cells that the DEF only names from the layout files, and drop what they bring besides."""
    options = db.LoadLayoutOptions()
    # A ghost cell is filled whatever the mode, while a cell that holds layout already keeps it,
    # so that a standard cell met again inside a block's GDS is not drawn twice.
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for gds in gds_files:
        layout.read(str(gds), options)
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    return sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--tech", type=Path, required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--gds", type=Path, nargs="+", required=True, help="layouts of cells and blocks")
    parser.add_argument("--allow-empty", default="", help="pattern of the cells that may stay empty")
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file, arguments.tech, arguments.lef)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: {arguments.def_file} gives {len(tops)} top cells")
    top = tops[0]

    missing = fill_cells(layout, arguments.gds, top)
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    refused = sorted(name for name in missing if not (allowed and allowed.fullmatch(name)))
    if refused:
        sys.exit(f"merge_gds: no layout for {len(refused)} cells, such as {', '.join(refused[:5])}")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(str(arguments.out), options)
    cells = sum(1 for _ in layout.each_cell()) - 1
    print(f"merge_gds: {arguments.out}, top {top.name}, {cells} kinds of cells, "
          f"{len(missing)} left empty ({', '.join(missing) or 'none'})")


if __name__ == "__main__":
    main()
