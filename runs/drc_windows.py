#!/usr/bin/env python3
# Maps the windows that a DRC run of the sign-off judged, from the clipped
# window layouts it leaves in its drc folder. Run with the Python that has
# the klayout module: drc_windows.py [--def LAYOUT --report ECO_REPORT] NAME=FOLDER ...
# With a layout and a metal-only stage's report, it also lists the windows that
# hold wires of the nets the stage routed again, and which runs judged them.
import glob
import re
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


def net_windows(layout, report):
    nets = set()
    for line in open(report):
        words = line.split()
        if len(words) == 2 and words[0] in ("net", "rerouted"):
            nets.add(words[1])
    if not nets:
        raise SystemExit(f"drc windows: {report} names no net")
    found = {}
    scale = 1000.0
    inside = False
    net = None
    with open(layout) as text:
        for line in text:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1).replace("\\", "")
                net = net if net in nets else None
                continue
            if net is None or not re.search(r"\b(ROUTED|NEW)\b", line):
                continue
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line):
                last = points[-1] if points else (0, 0)
                points.append((float(last[0]) if x == "*" else float(x) / scale,
                               float(last[1]) if y == "*" else float(y) / scale))
            for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
                for step in range(11):
                    x = x0 + (x1 - x0) * step / 10
                    y = y0 + (y1 - y0) * step / 10
                    cell = (int(x // (DIE[0] / GRID[0])), int(y // (DIE[1] / GRID[1])))
                    found.setdefault(cell, set()).add(net)
    missing = nets - set().union(*found.values()) if found else nets
    return found, missing


layout = report = None
arguments = sys.argv[1:]
if arguments[:1] == ["--def"]:
    layout, report = arguments[1], arguments[3]
    if arguments[2] != "--report":
        raise SystemExit("usage: drc_windows.py [--def LAYOUT --report ECO_REPORT] NAME=FOLDER ...")
    arguments = arguments[4:]

runs = {}
for argument in arguments:
    name, folder = argument.split("=", 1)
    runs[name] = windows(folder)
    print(f"{name}: {len(runs[name])} windows")
print(f"together: {len(set().union(*runs.values()))} of {GRID[0] * GRID[1]} windows")

for name, found in runs.items():
    print(f"\n{name} (north up, # judged)")
    for row in range(GRID[1] - 1, -1, -1):
        print("".join("#" if (column, row) in found else "." for column in range(GRID[0])))

if layout:
    held, missing = net_windows(layout, report)
    judged = set().union(*runs.values())
    print(f"\nrerouted nets: wires in {len(held)} windows, {len(held.keys() & judged)} of them judged")
    if missing:
        print(f"rerouted nets without wires in the layout: {', '.join(sorted(missing))}")
    for name, found in runs.items():
        print(f"{name}: {len(held.keys() & found)} of the {len(held)} windows")
    for cell in sorted(held, key=lambda cell: (-cell[1], cell[0])):
        by = [name for name, found in runs.items() if cell in found]
        print(f"window column {cell[0]} row {cell[1]}: {len(held[cell])} nets, judged by {', '.join(by) or 'none'}")
