#!/usr/bin/env python3
# Partition layout with cell names of its own

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the partition's layout")
    parser.add_argument("--top", required=True, help="the partition's cell")
    parser.add_argument("--library", action="append", default=[], help="a cell library's layout, whose names stay")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Collect the library's cell names
    kept = {args.top}
    for path in args.library:
        library = kdb.Layout()
        library.read(path)
        kept.update(cell.name for cell in library.each_cell())

    # Rename the partition's own cells
    # The router writes a generated via under a name made from its cuts and enclosures, and the top's layout
    # writer merges cells of equal names, so a partition via whose enclosure differs from the top's would
    # reshape every copy of the top's via.
    layout = kdb.Layout()
    layout.read(args.gds)
    if layout.cell(args.top) is None:
        sys.exit(f"partition-cells: no cell {args.top} in {args.gds}")
    renamed = 0
    for cell in list(layout.each_cell()):
        if cell.name in kept or cell.name.startswith("fakeram"):
            continue
        layout.rename_cell(cell.cell_index(), args.prefix + cell.name)
        renamed += 1
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.out, options)
    print(f"partition-cells: renamed {renamed} cells of {args.gds} with the prefix {args.prefix}, wrote {args.out}")


if __name__ == "__main__":
    main()
