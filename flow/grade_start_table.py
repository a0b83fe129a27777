#!/usr/bin/env python3
"""Failing setup endpoints by path class, from flow/grade_start_table.tcl's list."""
import argparse
import re
import sys
from collections import OrderedDict

CLASSES = OrderedDict([
    ("list insert", lambda start, end: end.startswith("u_list.")),
    ("candidate sort", lambda start, end: end.startswith("u_sort.")),
    ("expansion", lambda start, end: end.startswith("u_expansion.")),
    ("loader", lambda start, end: end.startswith("u_loader.")),
    ("traceback", lambda start, end: end.startswith("u_traceback.")),
    ("register block", lambda start, end: end.startswith(("u_registers.", "u_reg_port."))),
    ("sequencer", lambda start, end: end.startswith("u_sequencer.")),
    ("shadow bank", lambda start, end: end.startswith("u_shadow.")),
    ("ports", lambda start, end: "/" not in end or "/" not in start),
    ("macro pins", lambda start, end: end.startswith("u_mem") or "/" in end and "sram" in end),
])


def vt_of(master):
    if master.endswith("_SL"):
        return "SLVT"
    if master.endswith("_L"):
        return "LVT"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths")
    parser.add_argument("--worst", type=int, default=3, help="paths of each class shown with their cells")
    args = parser.parse_args()

    rows = OrderedDict((name, []) for name in CLASSES)
    rows["other"] = []
    with open(args.paths) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) < 3:
                sys.exit(f"{args.paths}:{number}: unparsed line")
            slack, start, end = float(fields[0]), fields[1], fields[2]
            cells = [field.rsplit(":", 1) for field in fields[3:] if ":" in field]
            name = next((name for name, test in CLASSES.items() if test(start, end)), "other")
            rows[name].append((slack, start, end, cells))

    print(f"{'class':16} {'endpoints':>9} {'worst_ps':>9} {'tns_ps':>10}")
    for name, paths in rows.items():
        if paths:
            print(f"{name:16} {len(paths):9d} {min(p[0] for p in paths):9.1f} {sum(p[0] for p in paths):10.1f}")
        else:
            print(f"{name:16} {0:9d} {'-':>9} {'-':>10}")
    print()
    for name, paths in rows.items():
        for slack, start, end, cells in sorted(paths)[:args.worst]:
            logic = [(inst, master) for inst, master in cells if inst != "beam_decoder" and master != "beam_decoder"]
            count = {vt: sum(vt_of(master) == vt for _, master in logic) for vt in ("LVT", "SLVT", "other")}
            print(f"{name}: {slack:.1f} ps {start} -> {end}")
            print(f"  {len(logic)} cells, {count['LVT']} LVT, {count['SLVT']} SLVT: "
                  + " ".join(f"{master.split('_ASAP7')[0]}/{vt_of(master)[0] if vt_of(master) != 'other' else '?'}"
                             for _, master in logic))


if __name__ == "__main__":
    main()
