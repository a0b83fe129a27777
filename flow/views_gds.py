#!/usr/bin/env python3
import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copies the merged GDS for hand-off and lists its black boxes.")
    parser.add_argument("--gds", required=True, help="GDS written by the merge")
    parser.add_argument("--out", required=True)
    parser.add_argument("--black-boxes", required=True, help="list of the empty cells, written")
    parser.add_argument("--allow", nargs="+", required=True, help="patterns of the cells that may stay empty")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"views_gds: {len(tops)} top cells in {args.gds}")
    top = tops[0]

    # BLACK BOXES
    # A cell that is placed but has no shapes and no children is a black box. Only
    # the macros without a layout in the kit may be one.
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    unexpected = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow)]
    if unexpected:
        sys.exit(f"views_gds: {len(unexpected)} placed cells have no layout, such as {unexpected[0]}")
    if not empty:
        sys.exit("views_gds: no black boxes, so the macro list is stale")
    with open(args.black_boxes, "w") as listing:
        listing.write("cell,instances\n")
        for name in empty:
            listing.write(f"{name},{placed[name]}\n")
            print(f"views_gds: black box {name}, {placed[name]} instances")

    # COPY
    # Written again without the library's time stamps, so that two builds of one
    # layout give the same file.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"views_gds: {args.out} under {top.name}, {len(placed)} cells placed, {len(empty)} empty")


if __name__ == "__main__":
    main()
