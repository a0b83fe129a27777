#!/usr/bin/env python3
"""Hold buffers of a layout stage by stage, with those on SRAM inputs apart.

A hold buffer is a cell that the flow's hold repair named hold<N>. One is on
an SRAM input when the chain of hold buffers that it starts or belongs to
ends on a macro pin.
"""
import argparse
import re
import sys

HOLD = re.compile(r"(^|/|\.)hold[0-9]+$")
MACROS = ("fakeram7_", "fakeregfile_")


def read_def(path):
    masters = {}
    nets = []
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            if parts[0] != "-":
                raise SystemExit(f"{path}: unread statement in {section}: {' '.join(parts[:4])}")
            if section == "COMPONENTS":
                masters[parts[1].replace("\\", "")] = parts[2]
            else:
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(parts[2:]).split("+")[0])
                nets.append([(component.replace("\\", ""), pin) for component, pin in pins])
    if not masters or not nets:
        raise SystemExit(f"{path}: no components or no nets")
    return masters, nets


def count(path):
    masters, nets = read_def(path)
    holds = {name for name in masters if HOLD.search(name)}
    loads = {}
    for pins in nets:
        driver = [component for component, pin in pins if component in holds and pin == "Y"]
        if driver:
            loads[driver[0]] = [component for component, pin in pins if component != driver[0]]

    ends = {}

    def reaches_macro(name, depth=0):
        if name in ends:
            return ends[name]
        if depth > 200:
            raise SystemExit(f"{path}: hold chain through {name} does not end")
        found = False
        for load in loads.get(name, []):
            if load == "PIN":
                continue
            if load in holds:
                found |= reaches_macro(load, depth + 1)
            elif masters.get(load, "").startswith(MACROS):
                found = True
        ends[name] = found
        return found

    units = {}

    def unit_of(name, depth=0):
        if name in units:
            return units[name]
        if depth > 200:
            raise SystemExit(f"{path}: hold chain through {name} does not end")
        unit = "port"
        for load in loads.get(name, []):
            if load == "PIN":
                continue
            unit = unit_of(load, depth + 1) if load in holds else load.split(".")[0]
            break
        units[name] = unit
        return unit

    on_sram = sum(reaches_macro(name) for name in holds)
    by_unit = {}
    for name in holds:
        unit = "SRAM inputs" if reaches_macro(name) else unit_of(name)
        by_unit[unit] = by_unit.get(unit, 0) + 1
    return len(holds), on_sram, by_unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", nargs="+", action="append", required=True,
                        metavar=("NAME", "STAGE=DEF"), help="a layout's name and its stages' DEF files")
    parser.add_argument("--units", action="store_true", help="count by the unit at the end of each chain instead")
    args = parser.parse_args()

    stages = []
    table = {}
    for layout in args.layout:
        name = layout[0]
        for item in layout[1:]:
            stage, _, path = item.partition("=")
            if not path:
                raise SystemExit(f"expected STAGE=DEF, not {item}")
            if stage not in stages:
                stages.append(stage)
            table[name, stage] = count(path)

    names = [layout[0] for layout in args.layout]
    if args.units:
        for stage in stages:
            units = sorted({unit for name in names if (name, stage) in table for unit in table[name, stage][2]})
            print(f"{stage}: hold buffers by the unit of their end")
            for unit in units:
                print(f"  {unit:24}" + "".join(f"{table[name, stage][2].get(unit, 0) if (name, stage) in table else '-':>10}"
                                              for name in names))
        return 0

    header = ["stage"] + [f"{name} {part}" for name in names for part in ("all", "SRAM inputs")]
    print("  ".join(f"{word:>18}" for word in header))
    for stage in stages:
        row = [stage]
        for name in names:
            figures = table.get((name, stage))
            row += [str(figures[0]), str(figures[1])] if figures else ["-", "-"]
        print("  ".join(f"{word:>18}" for word in row))


if __name__ == "__main__":
    sys.exit(main())
