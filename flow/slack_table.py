#!/usr/bin/env python3
# Worst setup and hold slack of each mode and corner before and after a change,
# from two reports of metal_eco_timing.tcl. Capture counts where both reports
# time it.
import re
import sys

SCENES = ["func ss", "func ff", "shift ss", "shift ff"]
CAPTURE = ["capture ss", "capture ff"]


def slacks(path):
    found = {}
    for line in open(path):
        match = re.match(r"^(func|shift|capture) (ss|ff)\s+(\S+)\s+(\S+)", line)
        if match:
            scene = f"{match.group(1)} {match.group(2)}"
            try:
                found[scene] = (float(match.group(3)), float(match.group(4)))
            except ValueError:
                sys.exit(f"slack_table: {path}: {scene} has no figures ({match.group(3)} {match.group(4)})")
    missing = [scene for scene in SCENES if scene not in found]
    if missing:
        sys.exit(f"slack_table: {path}: no line for {', '.join(missing)}")
    return found


before = slacks(sys.argv[1])
after = slacks(sys.argv[2])
timed = [scene for scene in CAPTURE if scene in before or scene in after]
if timed and not all(scene in before and scene in after for scene in CAPTURE):
    sys.exit("slack_table: capture is timed in only one of the two reports")
print(f"{'slack_ps':<20} {'before':>8} {'after':>8}")
for scene in SCENES + timed:
    mode, corner = scene.split()
    for index, check in enumerate(["setup", "hold"]):
        print(f"{check + ' ' + mode + ' ' + corner:<20} {before[scene][index]:8.1f} {after[scene][index]:8.1f}")
