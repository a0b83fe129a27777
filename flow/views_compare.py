#!/usr/bin/env python3
import argparse
import csv
import sys
import textwrap
from pathlib import Path

CORNERS = ("ss", "ff")
CHECKS = {
    "setup": "latest input arrival that meets setup",
    "hold": "earliest input arrival that meets hold",
    "late": "latest output arrival (clock to output)",
    "early": "earliest output arrival (clock to output)",
}


def read_table(path):
    if not path.exists():
        sys.exit(f"views_compare: {path} is missing")
    rows = {}
    with open(path) as table:
        for row in csv.DictReader(table):
            rows[(row["port"], row["check"])] = row
    if not rows:
        sys.exit(f"views_compare: {path} has no ports")
    return rows


def number(text):
    return None if text == "none" else float(text)


def main():
    parser = argparse.ArgumentParser(description="Compares the ports' timing through the views with the block's own.")
    parser.add_argument("--check", required=True, help="folder of the block_CORNER.csv and model_CORNER.csv tables")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    args = parser.parse_args()
    folder = Path(args.check)

    # PAIRS
    # Slack is compared twice: as it stands, and less the change in clock
    # reconvergence credit, which the block earns on the clock path that its
    # port registers share with the reference register of the port budgets.
    rows = []
    faults = []
    untimed = {}
    for corner in CORNERS:
        block = read_table(folder / f"block_{corner}.csv")
        model = read_table(folder / f"model_{corner}.csv")
        if block.keys() != model.keys():
            only = sorted(set(block) ^ set(model))
            faults.append(f"{corner}: {len(only)} port checks in one table only, such as {only[0]}")
            continue
        for key in sorted(block):
            port, check = key
            times = [number(block[key]["time_ps"]), number(model[key]["time_ps"])]
            slacks = [number(block[key]["slack_ps"]), number(model[key]["slack_ps"])]
            if (times[0] is None) != (times[1] is None) or (slacks[0] is None) != (slacks[1] is None):
                faults.append(f"{corner}: {port} {check} is timed in one view only")
                continue
            if times[0] is None:
                untimed.setdefault(corner, []).append(f"{port} {check}")
                continue
            credits = [number(block[key]["crpr_ps"]) or 0.0, number(model[key]["crpr_ps"]) or 0.0]
            slack_difference = None if slacks[0] is None else slacks[1] - slacks[0]
            rest = None if slack_difference is None else slack_difference - (credits[1] - credits[0])
            rows.append({"port": port, "check": check, "corner": corner, "times": times,
                         "time_difference": times[1] - times[0], "slacks": slacks,
                         "slack_difference": slack_difference, "credits": credits, "rest": rest})

    # SUMMARY
    def worst(group, field):
        values = [row for row in group if row[field] is not None]
        if not values:
            return "none"
        row = max(values, key=lambda row: abs(row[field]))
        return f"{row[field]:+8.2f} {row['port']:<16}"

    lines = [
        "Port timing through the abstract and one timing model at a time, against the block's own",
        "timing of the routed layout (committed functional SDC, views' SPEF), in ps. Times count from",
        "the clock edge at the clock port. A difference is the model's figure less the block's. The",
        "rest is the slack difference less the change in clock reconvergence credit (crpr).",
        "",
        f"{'check':6} {'corner':6} {'ports':>5}  {'worst time diff':25}  {'worst slack diff':25}  "
        f"{'worst rest':25}  over {args.tolerance:g} ps",
    ]
    for check in CHECKS:
        for corner in CORNERS:
            group = [row for row in rows if row["check"] == check and row["corner"] == corner]
            if not group:
                continue
            over = sum(1 for row in group if abs(row["time_difference"]) > args.tolerance
                       or (row["rest"] is not None and abs(row["rest"]) > args.tolerance))
            lines.append(f"{check:6} {corner:6} {len(group):5}  {worst(group, 'time_difference'):25}  "
                         f"{worst(group, 'slack_difference'):25}  {worst(group, 'rest'):25}  {over:4}")
    lines.append("")
    for check, meaning in CHECKS.items():
        lines.append(f"{check}: {meaning}")
    lines.append("")
    for corner, names in untimed.items():
        lines += textwrap.wrap(f"Untimed in both at {corner} ({len(names)}): " + ", ".join(names), 100,
                               subsequent_indent="  ")
    lines.append("")
    if faults:
        lines.append("Faults:")
        lines += [f"  {fault}" for fault in faults]
        lines.append("")

    # TABLE
    lines.append(f"{'port':16} {'check':6} {'corner':6} {'time':>8} {'model':>8} {'diff':>7}  "
                 f"{'slack':>8} {'model':>8} {'diff':>7}  {'crpr':>6} {'model':>6} {'rest':>7}")
    for row in rows:
        times, slacks, credits = row["times"], row["slacks"], row["credits"]
        if row["slack_difference"] is None:
            slack_text = f"{'none':>8} {'none':>8} {'':>7}  {'':>6} {'':>6} {'':>7}"
        else:
            slack_text = (f"{slacks[0]:8.2f} {slacks[1]:8.2f} {row['slack_difference']:+7.2f}  "
                          f"{credits[0]:6.2f} {credits[1]:6.2f} {row['rest']:+7.2f}")
        lines.append(f"{row['port']:16} {row['check']:6} {row['corner']:6} {times[0]:8.2f} {times[1]:8.2f} "
                     f"{row['time_difference']:+7.2f}  {slack_text}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    if faults:
        sys.exit(f"views_compare: {len(faults)} faults, see {args.out}")


if __name__ == "__main__":
    main()
