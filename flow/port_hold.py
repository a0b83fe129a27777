#!/usr/bin/env python3
"""Summarises the score ports' hold into the loader on both layouts' clock tree
stages: flow/port_hold_stage.tcl's hold slack at FF with the port budgets'
reference register chosen as the route stage and as sign-off choose it, and
flow/route_repair_trial.tcl's count of hold buffers behind the ports after the
route stage's repair with each choice.

    port_hold.py FOLDER LAYOUT ...

FOLDER holds LAYOUT_probe_{flow,signoff}.csv and LAYOUT_trial_{flow,estimate}.txt.
"""
import csv
import statistics
import sys


def probe(path):
    rows = list(csv.reader(open(path)))
    if not rows or rows[0][0] != "reference" or len(rows) < 2:
        raise SystemExit(f"port_hold: {path} has no reference line or no path")
    slacks = [float(row[2]) for row in rows[1:]]
    return rows[0][1], float(rows[0][2]), slacks


def trial(path):
    values = {}
    for line in open(path):
        words = line.split()
        if words:
            values[words[0]] = words[1:]
    for key in ("budgets", "reference", "hold_buffers_behind_score_ports", "hold_buffers_all"):
        if key not in values:
            raise SystemExit(f"port_hold: {path} has no {key} line")
    return values["reference"][0], int(values["hold_buffers_behind_score_ports"][0]), int(values["hold_buffers_all"][0])


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    folder = sys.argv[1]
    print("Hold at FF, score ports into the loader, after the clock tree stage and global routing (ps)")
    print(f"{'layout':8} {'chosen as':9} {'reference register clock pin':48} {'early':>7} {'pins':>5} {'min':>6} {'mean':>6} {'<10':>5}")
    for layout in sys.argv[2:]:
        for order in ("flow", "signoff"):
            name, early, slacks = probe(f"{folder}/{layout}_probe_{order}.csv")
            print(f"{layout:8} {order:9} {name:48} {early:7.1f} {len(slacks):5} {min(slacks):6.1f} "
                  f"{statistics.mean(slacks):6.1f} {sum(s < 10 for s in slacks):5}")
    print()
    print("Route stage's repair on global routes, hold buffers")
    print(f"{'layout':8} {'chosen':9} {'reference register clock pin':48} {'ports':>6} {'all':>6}")
    for layout in sys.argv[2:]:
        for budgets in ("flow", "estimate"):
            name, ports, total = trial(f"{folder}/{layout}_trial_{budgets}.txt")
            print(f"{layout:8} {budgets:9} {name:48} {ports:6} {total:6}")


main()
