#!/usr/bin/env python3
# Maps the windows that a DRC run of the sign-off judged, from the clipped
# window layouts it leaves in its drc folder. Run with the Python that has
# the klayout module: drc_windows.py NAME=FOLDER ...
import glob
import sys

import klayout.db as db

DIE = (307.098, 205.47)
GRID = (31, 21)


def windows(folder):
    found = set()
    for path in glob.glob(f"{folder}/window*.gds"):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        xs = []
        ys = []
        for layer in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(layer))
            if region.is_empty():
                continue
            box = region.bbox() * layout.dbu
            if box.width() < 20 and box.height() < 20:
                xs.append((box.left + box.right) / 2)
                ys.append((box.bottom + box.top) / 2)
        if not xs:
            raise SystemExit(f"drc windows: no clipped shapes in {path}")
        xs.sort()
        ys.sort()
        found.add((int(xs[len(xs) // 2] // (DIE[0] / GRID[0])), int(ys[len(ys) // 2] // (DIE[1] / GRID[1]))))
    if not found:
        raise SystemExit(f"drc windows: no window layouts in {folder}")
    return found


runs = {}
for argument in sys.argv[1:]:
    name, folder = argument.split("=", 1)
    runs[name] = windows(folder)
    print(f"{name}: {len(runs[name])} windows")
print(f"together: {len(set().union(*runs.values()))} of {GRID[0] * GRID[1]} windows")

for name, found in runs.items():
    print(f"\n{name} (north up, # judged)")
    for row in range(GRID[1] - 1, -1, -1):
        print("".join("#" if (column, row) in found else "." for column in range(GRID[0])))
