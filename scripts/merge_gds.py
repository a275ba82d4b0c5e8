#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells merged in."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEFs and layer map")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that may have no layout")
    parser.add_argument("cells", nargs="+", help="GDS files of the cells and macros")
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    layout = db.Layout()
    layout.read(args.def_file, tech.load_layout_options)

    # The DEF reader leaves the LEF masters as abstracts; we clear them and
    # read their layouts from the GDS files. Via cells stay.
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.cells:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # Every cell under the top needs a layout, and nothing may hang loose
    errors = 0
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty() and not (args.allow_empty and re.fullmatch(args.allow_empty, cell.name)):
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
        if cell.parent_cells() == 0:
            print(f"ERROR: cell {cell.name} is not placed under {args.top}")
            errors += 1
    if errors:
        sys.exit(f"{errors} faults in the merged layout")

    merged.write(args.out)
    print(f"wrote {args.out}: {sum(1 for _ in merged.each_cell())} cells")


if __name__ == "__main__":
    main()
