#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

UTILISATION = 62.0          # percent, at the first floorplan
UTILISATION_TOLERANCE = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
HALO_UM = 2.0
KEEPOUT_UM = 5.0            # least depth of the strip kept free in front of a pin edge
CHANNEL_UM = 5.0            # least room in front of a pin edge
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
CHAINS = 16
BANK_STEP_UM = 25.0         # most distance between the centres of neighbouring list banks

# Sides on which the LEF's west pin edge lands for each DEF orientation.
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east",
            "W": "south", "FE": "south", "E": "north", "FW": "north"}


class Misses:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        if not ok:
            self.items.append(text)
        return ok


# LEF
def read_lef(paths):
    """Size and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                masters[name]["block"] = True
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


# DEF
def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [],
              "special_layers": set(), "wire_layers": set()}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x) / units, int(y) / units,
                               (int(x) + int(count_x) * int(step_x)) / units, int(y) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / units, int(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            design["components"][name] = (master, None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][match.group(1)] = (
            layer.group(1) if layer else None,
            (int(place.group(1)) / units, int(place.group(2)) / units) if place else None)

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for match in re.finditer(r"PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             blockages.group(1) if blockages else ""):
        design["blockages"].append(tuple(int(value) / units for value in match.groups()))

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(M\d+)", special.group(1) if special else ""))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+ ROUTED")[0]
        design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
    return design


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height = masters[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


# NORTH PIN ORDER
def north_order(interface):
    """The pin list of the interface's north edge table, west to east."""
    text = Path(interface).read_text()
    section = text.split("North edge pin order", 1)[1]
    rows = re.findall(r"^\s+\* - (\d+)(?: to (\d+))?\n\s+- (.*?)(?=^\s+\* - |\n\n\S|\Z)", section, re.M | re.S)
    order = []
    for first, last, cell in rows:
        cell = " ".join(cell.replace("`", "").split())
        expected = int(last or first) - int(first) + 1
        pins = []
        for part in cell.split(","):
            span = re.fullmatch(r"(\w+)\[(\d+)\] to (\w+)\[(\d+)\]", part.strip())
            if span:
                pins += [f"{span.group(1)}[{bit}]" for bit in range(int(span.group(2)), int(span.group(4)) + 1)]
            else:
                pins.append(part.strip())
        if len(pins) != expected:
            raise SystemExit(f"check_floorplan: interface row {first} lists {len(pins)} pins for {expected} places")
        order += pins
    return order


# SETTINGS
def routing_settings(setup):
    text = Path(setup).read_text()
    return re.findall(r"set_routing_layers\s+(.*)", text)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilisation")
    parser.add_argument("--chains", choices=["unstitched", "stitched"], default="unstitched",
                        help="scan chains expected in the layout")
    args = parser.parse_args()

    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    masters = read_lef([platform / "asap7sc7p5t_28_L_1x_220121a.lef",
                        platform / "asap7sc7p5t_28_SL_1x_220121a.lef"]
                       + sorted(platform.glob("fake*.lef")))
    design = read_def(args.def_file)
    misses = Misses()

    # OUTLINE
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width, height = die_x1 - die_x0, die_y1 - die_y0
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]) + 0.27)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    print(f"outline: die {width:.2f} x {height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
    misses.check(width > height, "outline: the long edge is not north")
    misses.check(abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                 f"outline: die aspect {width / height:.3f}, not {ASPECT}")
    misses.check(abs(core_width / core_height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                 f"outline: core aspect {core_width / core_height:.3f}, not {ASPECT}")

    # UTILISATION
    macros = {name: entry for name, entry in design["components"].items() if masters[entry[0]]["block"]}
    macro_area = sum(masters[entry[0]]["size"][0] * masters[entry[0]]["size"][1] for entry in macros.values())
    netlist_area = 0.0
    netlist_flops = 0
    for master in re.findall(r"^\s+(\w+_ASAP7_75t_\w+)\s", Path(args.netlist).read_text(), re.M):
        netlist_area += masters[master]["size"][0] * masters[master]["size"][1]
        netlist_flops += master.startswith("DFF")
    core_area = core_width * core_height
    start = 100 * (netlist_area + macro_area) / core_area
    placed_area = sum(masters[entry[0]]["size"][0] * masters[entry[0]]["size"][1]
                      for entry in design["components"].values())
    placed = 100 * placed_area / core_area
    print(f"utilisation: {start:.1f}% from the netlist, {placed:.1f}% placed (cells, taps and macros)")
    misses.check(abs(start - UTILISATION) <= UTILISATION_TOLERANCE,
                 f"utilisation: {start:.1f}% at the floorplan, not {UTILISATION}%")

    # MACROS
    misses.check(len(macros) == 19, f"macros: {len(macros)} placed, not 19")
    for name, (master, x, y, orient) in sorted(macros.items()):
        box = box_of(design, masters, name)
        side = PIN_SIDE.get(orient)
        if not misses.check(side is not None, f"macros: {name} has no orientation"):
            continue
        # Room in front of the pin edge, up to the die edge or the next macro.
        if side == "east":
            front = (box[2], box[1], box[2] + CHANNEL_UM, box[3])
        elif side == "west":
            front = (box[0] - CHANNEL_UM, box[1], box[0], box[3])
        elif side == "north":
            front = (box[0], box[3], box[2], box[3] + CHANNEL_UM)
        else:
            front = (box[0], box[1] - CHANNEL_UM, box[2], box[1])
        inside = core[0] - 0.01 <= front[0] and front[2] <= core[2] + 0.01 \
            and core[1] - 0.01 <= front[1] and front[3] <= core[3] + 0.01
        misses.check(inside, f"macros: {name} has its pins toward the die edge ({side})")
        others = [other for other in macros if other != name and overlaps(front, box_of(design, masters, other))]
        misses.check(not others, f"macros: {name} has its pins against {others[:1]}")
        kept = [blockage for blockage in design["blockages"] if overlaps(blockage, front)
                and (blockage[2] - blockage[0] >= KEEPOUT_UM - 0.01 if side in ("east", "west")
                     else blockage[3] - blockage[1] >= KEEPOUT_UM - 0.01)]
        misses.check(bool(kept), f"keep-outs: no placement blockage in front of the pins of {name}")

    # HALOS
    halos = {name: (box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM)
             for name, box in ((name, box_of(design, masters, name)) for name in macros)}
    crowded = []
    for name, (master, x, y, orient) in design["components"].items():
        if name in macros or x is None:
            continue
        box = box_of(design, masters, name)
        for macro, halo in halos.items():
            if overlaps(box, halo):
                crowded.append((name, macro))
                break
    misses.check(not crowded, f"keep-outs: {len(crowded)} cells inside a macro halo, such as {crowded[:1]}")

    # LIST ORDER
    # Entries shift into their neighbours, so neighbouring banks of the survivor
    # list must lie side by side.
    banks = {}
    for name, (master, x, y, orient) in design["components"].items():
        match = re.match(r"u_list\.g_bank\\?\[(\d+)\\?\]\.", name)
        if match and x is not None:
            banks.setdefault(int(match.group(1)), []).append((x, y))
    centres = [tuple(sum(axis) / len(places) for axis in zip(*places)) for _, places in sorted(banks.items())]
    steps = [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(centres, centres[1:])]
    misses.check(len(banks) > 1, "list: no banks of the survivor list found")
    if steps:
        worst = max(range(len(steps)), key=steps.__getitem__)
        print(f"list: {len(banks)} banks, {sum(steps):.0f} um through their centres, longest step {steps[worst]:.1f} um")
        misses.check(steps[worst] <= BANK_STEP_UM,
                     f"list: banks {worst} and {worst + 1} lie {steps[worst]:.1f} um apart")

    # PINS
    order = north_order(ROOT / "doc" / "interface.rst")
    sides = {}
    for name, (layer, place) in design["pins"].items():
        if not misses.check(place is not None, f"pins: {name} is not placed"):
            continue
        number = layer_number(layer)
        misses.check(number is not None and number <= TOP_SIGNAL_LAYER, f"pins: {name} on {layer}")
        x, y = place
        if y >= die_y1 - 1:
            sides[name] = "north"
        elif y <= die_y0 + 1:
            sides[name] = "south"
        elif x <= die_x0 + 1:
            sides[name] = "west"
        else:
            sides[name] = "east"
    for name in design["pins"]:
        if name.startswith(("sc_", "bs_")):
            want = "north"
        elif name.startswith(("reg_", "clk_", "rst_")):
            want = "west"
        elif name.startswith("scan_"):
            want = "south"
        else:
            misses.check(False, f"pins: {name} belongs to no interface")
            continue
        misses.check(sides.get(name) == want, f"pins: {name} on the {sides.get(name)} edge, not {want}")
    north = sorted((pin for pin, side in sides.items() if side == "north"), key=lambda pin: design["pins"][pin][1][0])
    if north != order:
        first = next((index for index, (have, want) in enumerate(zip(north, order)) if have != want), min(len(north), len(order)))
        misses.check(False, f"pins: north order differs from the interface at position {first}")
    print(f"pins: {len(north)} on the north edge in the interface's order" if north == order else "pins: north order differs")

    # ROUTING LAYERS
    for setting in routing_settings(ROOT / "flow" / "setup.tcl"):
        for low, high in re.findall(r"-(?:signal|clock)\s+M(\d+)-M(\d+)", setting):
            misses.check(int(high) <= TOP_SIGNAL_LAYER, f"layers: the flow routes up to M{high}")
    high = [layer for layer in design["wire_layers"] if (layer_number(layer) or 0) > TOP_SIGNAL_LAYER]
    misses.check(not high, f"layers: signal wires on {sorted(high)}")
    misses.check(SUPPLY_LAYERS <= design["special_layers"],
                 f"layers: supply straps on {sorted(design['special_layers'])}, not on M8 and M9")

    # SCAN FLOPS
    connections = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            connections[(component, pin)] = net
    drivers = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            if component == "PIN":
                drivers.setdefault(net, ("PIN", pin))
            elif masters[design["components"][component][0]]["pins"].get(pin) == "OUTPUT":
                drivers[net] = (component, pin)
    flops = {name: entry for name, entry in design["components"].items() if re.match(r"(DFF|SDF)", entry[0])}
    plain = [name for name, entry in flops.items() if entry[0].startswith("DFF")]
    misses.check(not plain, f"scan: {len(plain)} flops without scan, such as {plain[:1]}")
    misses.check(len(flops) == netlist_flops, f"scan: {len(flops)} flops in the layout, {netlist_flops} in the netlist")

    def source_of(net):
        """The port or cell that drives a net through buffers and pairs of inverters."""
        inverted = False
        for _ in range(64):
            if net not in drivers:
                return None
            component, pin = drivers[net]
            if component == "PIN":
                break
            master = design["components"][component][0]
            if master.startswith("INV"):
                inverted = not inverted
            elif not re.match(r"(BUF|HB)", master):
                break
            net = connections.get((component, "A"))
        return None if inverted else (pin if component == "PIN" else component)

    enables = {}
    for name in flops:
        net = connections.get((name, "SE"))
        if net not in enables:
            enables[net] = source_of(net)
    stray = [net for net, source in enables.items() if source != "scan_en"]
    misses.check(not stray, f"scan: {len(stray)} scan enable nets not driven from scan_en, such as {stray[:1]}")

    # CHAINS
    heads = {}
    follows = {}
    for name in flops:
        source = source_of(connections.get((name, "SI")))
        follows[name] = source
    if args.chains == "unstitched":
        loose = [name for name, source in follows.items() if source != name]
        misses.check(not loose, f"scan: {len(loose)} scan inputs not on their own flop before stitching")
        print(f"scan: {len(flops)} scan flops, enables from scan_en, chains not yet stitched")
    else:
        for chain in range(CHAINS):
            heads[f"scan_in[{chain}]"] = chain
        lengths = {}
        for name, source in follows.items():
            length = 1
            while source in flops and length <= len(flops):
                source = follows[source]
                length += 1
            misses.check(source in heads, f"scan: the chain through {name} starts at {source}")
            if source in heads:
                lengths[source] = max(lengths.get(source, 0), length)
        misses.check(len(lengths) == CHAINS, f"scan: {len(lengths)} chains, not {CHAINS}")
        if lengths:
            spread = max(lengths.values()) - min(lengths.values())
            misses.check(spread <= 1, f"scan: chain lengths differ by {spread}")
            print(f"scan: {len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops")

    for item in misses.items:
        print(f"MISS {item}")
    print("CHECK FAIL" if misses.items else "CHECK PASS")
    return 1 if misses.items else 0


if __name__ == "__main__":
    sys.exit(main())
