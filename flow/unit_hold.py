#!/usr/bin/env python3
"""Hold buffers of two layouts side by side, from flow/unit_hold.tcl's tables.

For each unit and each layout, the flops' data pins are grouped by where the
worst hold path starts (a port, or the unit that holds the launching flop) and
by the cells on the path other than hold buffers. Each group with a hold
buffer in either layout gets its count of
data pins, of pins with a hold buffer and of hold buffers, and the means of the
clock skew, the hold requirement and the data delay without the hold buffers
(all in ps, at FF). Groups whose hold buffer counts differ most come first.

    unit_hold.py --before DIR --after DIR --units u_shadow u_loader ... [--rows N]

DIR holds one UNIT.csv for each unit. Writes an RST table to standard output.
"""
import argparse
import csv
import os
import re
import statistics
import sys

FIELDS = ["endpoint", "startpoint", "slack", "launch", "skew", "requirement", "data", "hold_delay",
          "hold_buffers", "other_cells", "stages"]


def fail(message):
    sys.exit(f"unit_hold.py: {message}")


def load(path):
    if not os.path.isfile(path):
        fail(f"no table {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            fail(f"{path}: unexpected columns {reader.fieldnames}")
        rows = list(reader)
    if not rows:
        fail(f"{path}: no data pins")
    groups = {}
    for row in rows:
        try:
            values = {key: float(row[key]) for key in ("skew", "requirement", "data", "hold_delay")}
            buffers = int(row["hold_buffers"])
        except ValueError:
            fail(f"{path}: unreadable line for {row['endpoint']}")
        start = row["startpoint"].split("/")[0]
        source = start.split(".")[0] if start.startswith("u_") else "port"
        cells = []
        for stage in row["stages"].split(";"):
            parts = stage.rsplit(":", 2)
            if len(parts) != 3:
                fail(f"{path}: unreadable stage {stage!r}")
            pin, master, _ = parts
            instance = pin.rsplit("/", 1)[0]
            if master and not re.fullmatch(r"hold\d+", instance):
                cells.append(master.replace("_ASAP7_75t", ""))
        key = (source, " > ".join(cells) if cells else "(wire)")
        group = groups.setdefault(key, {"pins": 0, "buffered": 0, "buffers": 0, "skew": [], "requirement": [],
                                        "native": []})
        group["pins"] += 1
        group["buffered"] += buffers > 0
        group["buffers"] += buffers
        group["skew"].append(values["skew"])
        group["requirement"].append(values["requirement"])
        group["native"].append(values["data"] - values["hold_delay"])
    return groups


def cell(group, key):
    if group is None:
        return ""
    if key in ("pins", "buffered", "buffers"):
        return f"{group[key]:,}"
    return f"{statistics.mean(group[key]):+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--units", nargs="+", required=True)
    parser.add_argument("--rows", type=int, default=4)
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    args = parser.parse_args()
    header = ["Unit", "From", "Cells", "Layout", "Pins", "Buffered", "Buffers", "Skew", "Required", "Data"]
    lines = []
    totals = {name: 0 for name in args.names}
    for unit in args.units:
        before = load(os.path.join(args.before, unit + ".csv"))
        after = load(os.path.join(args.after, unit + ".csv"))
        for name, groups in zip(args.names, (before, after)):
            totals[name] += sum(group["buffers"] for group in groups.values())
        keys = [key for key in set(before) | set(after)
                if (before.get(key) or {"buffers": 0})["buffers"] or (after.get(key) or {"buffers": 0})["buffers"]]
        keys = sorted(keys,
                      key=lambda key: -abs((after.get(key) or {"buffers": 0})["buffers"]
                                           - (before.get(key) or {"buffers": 0})["buffers"]))
        for key in keys[:args.rows]:
            for name, groups in zip(args.names, (before, after)):
                group = groups.get(key)
                lines.append([unit, key[0], key[1], name] +
                             [cell(group, field) for field in ("pins", "buffered", "buffers", "skew", "requirement",
                                                               "native")])
    widths = [max(len(str(row[i])) for row in [header] + lines) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in lines:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    print("Hold buffers at these units' data pins: " +
          ", ".join(f"{name} {total:,}" for name, total in totals.items()) + ".")


if __name__ == "__main__":
    main()
