#!/usr/bin/env python3
"""GDS of a routed level: its DEF, with each cell's own layout merged in."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file, for the LEF/DEF layer map")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Every path is made absolute, because the reader takes a relative one
    # from the DEF's folder, and a via or cell missing then is only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lefs]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(os.path.abspath(args.def_file), options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: {len(tops)} top cells in {args.def_file}")

    # Every cell in use needs a layout, but for the named exceptions.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in tops[0].called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() and not (allowed and allowed.fullmatch(cell.name)):
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {' '.join(sorted(missing)[:5])}")

    layout.write(args.out)
    print(f"gds: {tops[0].name} written to {args.out}")


if __name__ == "__main__":
    main()
