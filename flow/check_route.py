#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Keys of signoff/pending under which a miss of this check may stand.
PENDING_KEYS = {
    "drc": "route_drc",
    "antenna": "route_antenna",
    "setup": "route_setup",
    "hold": "route_hold",
}


def read_pending(path):
    """Keys of the pending list, one row a line: KEY, then the reason."""
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    return figures


def count_router_violations(path):
    """Markers of the router's last check: each begins with its violation type."""
    return len(re.findall(r"^\s*violation type:", path.read_text(), re.M))


def count_antenna_violations(path):
    """Net violations of the last antenna check in a stage's log, or None if it has none."""
    counts = re.findall(r"Found (\d+) net violations", path.read_text())
    return int(counts[-1]) if counts else None


def failing_endpoints(path):
    """Endpoints of the paths with negative slack in a timing report."""
    failing = []
    endpoint = None
    for line in path.read_text().splitlines():
        match = re.match(r"Endpoint: (\S+)", line)
        if match:
            endpoint = match.group(1)
        match = re.search(r"(-?\d+\.?\d*)\s+slack \(VIOLATED\)", line)
        if match and endpoint:
            failing.append((endpoint, float(match.group(1))))
    return failing


def main():
    parser = argparse.ArgumentParser(description="Fails on what routing and timing left in the routed design.")
    parser.add_argument("--report", required=True, help="report folder of the final stage")
    parser.add_argument("--route", required=True, help="folder of the routing stage")
    parser.add_argument("--eco", required=True, help="folder of the ECO stage")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--key-prefix", default="",
                        help="a grade's own keys: this prefix ahead of each key, so that its rows waive no other layout")
    args = parser.parse_args()

    report = Path(args.report)
    route = Path(args.route)
    eco = Path(args.eco)
    pending = read_pending(Path(args.pending))

    # The ECO's router and antenna reports are the last word where it routed
    # again, and the routing stage's where it left the wires alone.
    eco_report = eco / "eco.rpt"
    if not eco_report.exists():
        print(f"check_route: missing {eco_report}")
        print("CHECK FAIL")
        return 1
    rerouted = read_summary(eco_report).get("rerouted")
    if rerouted not in ("0", "1"):
        print(f"check_route: {eco_report} does not say whether the ECO routed again")
        print("CHECK FAIL")
        return 1
    if rerouted == "1":
        wiring = {"stage": eco, "drc": eco / "eco_drc.rpt", "antenna": eco / "eco_antenna.rpt", "log": eco / "log"}
    else:
        wiring = {"stage": route, "drc": route / "route_drc.rpt", "antenna": route / "antenna.rpt", "log": route / "log"}
    print(f"check_route: router and antenna reports of {wiring['stage']}")

    needed = [report / "final.summary", report / "final.setup.rpt",
              report / "final.hold.rpt", report / "final.setup_shift.rpt", report / "final.hold_shift.rpt",
              report / "log", wiring["drc"], wiring["antenna"], wiring["log"]]
    absent = [str(path) for path in needed if not path.exists()]
    if absent:
        print(f"check_route: missing {', '.join(absent)}")
        print("CHECK FAIL")
        return 1

    summary = read_summary(report / "final.summary")
    misses = []
    waived = []

    def judge(ok, text, kind=None):
        if ok:
            return
        key = args.key_prefix + PENDING_KEYS[kind] if kind else None
        if key and key in pending:
            waived.append(f"{text} (pending: {key})")
        else:
            misses.append(text)

    # CONSTRAINTS
    unmatched = [line for line in (report / "log").read_text().splitlines()
                 if re.search(r"\[WARNING STA-\d+\].*(not found|does nothing)", line)]
    judge(not unmatched, f"constraints: {len(unmatched)} names match nothing, such as {unmatched[:1]}")

    # LAYOUT
    for key, text in (("unconstrained_endpoints", "constraints: {} unconstrained endpoints"),
                      ("illegal_macros", "macros: {} illegal"),
                      ("unconnected_supply_pins", "supplies: {} supply pins on no net"),
                      ("unrouted_nets", "routing: {} nets without wires")):
        value = summary.get(key)
        if value is None:
            misses.append(f"summary: no figure {key}")
        else:
            judge(int(value) == 0, text.format(value))

    # ROUTER AND ANTENNAS
    violations = count_router_violations(wiring["drc"])
    judge(violations == 0, f"routing: {violations} router violations", "drc")
    antennas = count_antenna_violations(wiring["log"])
    if antennas is None:
        misses.append(f"antennas: no antenna check in {wiring['log']}")
    else:
        judge(antennas == 0, f"antennas: {antennas} net violations", "antenna")

    # SLACK
    for key, corner, rpt, kind in (("setup_wns_ps", "SS", "final.setup.rpt", "setup"),
                                   ("hold_wns_ps", "FF", "final.hold.rpt", "hold"),
                                   ("setup_wns_shift_ps", "SS in shift", "final.setup_shift.rpt", "setup"),
                                   ("hold_wns_shift_ps", "FF in shift", "final.hold_shift.rpt", "hold")):
        value = summary.get(key)
        if value is None:
            misses.append(f"summary: no figure {key}")
            continue
        failing = failing_endpoints(report / rpt)
        worst = f", such as {failing[0][0]} ({failing[0][1]} ps)" if failing else ""
        judge(float(value) >= 0, f"timing: {kind} slack {value} ps at {corner}{worst}", kind)

    for text in waived:
        print(f"PENDING {text}")
    for text in misses:
        print(f"MISS {text}")
    print("CHECK FAIL" if misses else "CHECK PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
