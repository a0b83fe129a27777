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
SLVT_SHARE = 35.0           # percent of the logic cells, at most
CHAINS = 16
BANK_STEP_UM = 25.0         # most distance between the centres of neighbouring list banks

# Synchronisers by instance, first stage then second
SYNCHRONISERS = [("u_rst_core", "rst_n_meta", "rst_n_sync"), ("u_rst_reg", "rst_n_meta", "rst_n_sync"),
                 ("u_req_sync", "meta", "q"), ("u_ack_sync", "meta", "q")]

# Stages of the flow in order. Chains are stitched from "chains" on, and wires
# exist from "route" on.
STAGES = ["place", "chains", "cts", "route", "final"]
STITCHED_FROM = "chains"
ROUTED_FROM = "route"

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"spare_(\d+)_")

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
    """Size and pin directions of every macro, and the layers of every fixed via."""
    masters = {}
    vias = {}
    for path in paths:
        name = pin = via = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
            elif words[0] == "VIA" and len(words) > 1:
                via = words[1]
                vias[via] = set()
            elif via and words[0] == "LAYER":
                vias[via].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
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
    return masters, vias


# DEF
def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [],
              "special_layers": set(), "wires": {}, "vias": {}}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x) / units, int(y) / units,
                               (int(x) + int(count_x) * int(step_x)) / units, int(y) / units))

    for entry in section(text, "VIAS").split(";"):
        match = re.search(r"-\s+(\S+).*?LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry, re.S)
        if match:
            design["vias"][match.group(1)] = {match.group(2), match.group(4)}

    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / units, int(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            design["components"][name] = (master, None, None, None)

    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][match.group(1)] = (
            layer.group(1) if layer else None,
            (int(place.group(1)) / units, int(place.group(2)) / units) if place else None)

    for match in re.finditer(r"PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section(text, "BLOCKAGES")):
        design["blockages"].append(tuple(int(value) / units for value in match.groups()))

    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(M\d+)", section(text, "SPECIALNETS")))

    # A net's wiring names its layers and, after a point, its vias.
    for entry in section(text, "NETS").split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        parts = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s", entry, maxsplit=1)
        design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0])
        if len(parts) > 1:
            wiring = parts[1].split("+ USE")[0].split("+ PROPERTY")[0]
            layers = set(re.findall(r"(?:^|NEW)\s*(M\d+)", wiring))
            vias = set(re.findall(r"\)\s+(\w+)", wiring))
            design["wires"][match.group(1)] = (layers, vias)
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


def area_of(masters, master):
    return masters[master]["size"][0] * masters[master]["size"][1]


# NORTH PIN ORDER
def north_order(interface):
    """The pin list of the interface's north edge table, west to east."""
    text = Path(interface).read_text()
    part = text.split("North edge pin order", 1)[1]
    rows = re.findall(r"^\s+\* - (\d+)(?: to (\d+))?\n\s+- (.*?)(?=^\s+\* - |\n\n\S|\Z)", part, re.M | re.S)
    order = []
    for first, last, cell in rows:
        cell = " ".join(cell.replace("`", "").split())
        expected = int(last or first) - int(first) + 1
        pins = []
        for piece in cell.split(","):
            span = re.fullmatch(r"(\w+)\[(\d+)\] to (\w+)\[(\d+)\]", piece.strip())
            if span:
                pins += [f"{span.group(1)}[{bit}]" for bit in range(int(span.group(2)), int(span.group(4)) + 1)]
            else:
                pins.append(piece.strip())
        if len(pins) != expected:
            raise SystemExit(f"check_floorplan: interface row {first} lists {len(pins)} pins for {expected} places")
        order += pins
    return order


# OUTLINE
def check_outline(design, misses):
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
    return core


# UTILISATION
# The starting figure counts the synthesised cells and the macros, so it holds at
# every later stage too.
def check_utilisation(design, masters, netlist, core, macros, misses):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(area_of(masters, entry[0]) for entry in macros.values())
    netlist_area = 0.0
    for master in re.findall(r"^\s+(\w+_ASAP7_75t_\w+)\s", Path(netlist).read_text(), re.M):
        netlist_area += area_of(masters, master)
    start = 100 * (netlist_area + macro_area) / core_area
    placed_area = sum(area_of(masters, entry[0]) for entry in design["components"].values()
                      if not PHYSICAL.match(entry[0]) or entry[0].startswith("TAPCELL"))
    placed = 100 * placed_area / core_area
    print(f"utilisation: {start:.1f}% from the netlist, {placed:.1f}% placed (cells, taps and macros)")
    misses.check(abs(start - UTILISATION) <= UTILISATION_TOLERANCE,
                 f"utilisation: {start:.1f}% at the floorplan, not {UTILISATION}%")


# MACROS
def check_macros(design, masters, core, macros, misses):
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
    print(f"macros: {len(macros)} placed")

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
# Entries shift into their neighbours, so neighbouring banks of the survivor list
# must lie side by side.
def check_list_order(design, misses):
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
def check_pins(design, interface, misses):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    order = north_order(interface)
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
    print(f"pins: {len(design['pins'])} placed, {len(north)} on the north edge"
          + (" in the interface's order" if north == order else ""))


# ROUTING LAYERS
# The flow's layer settings hold at every stage.
def check_layers(design, vias, settings, routed, misses):
    limits = []
    for path in sorted(Path(settings).glob("*.tcl")):
        text = path.read_text().replace("\\\n", " ")
        for line in re.findall(r"set_routing_layers\s.*", text):
            for high in re.findall(r"-(?:signal|clock)\s+M\d+-M(\d+)", line):
                limits.append((path.name, int(high)))
        for high in re.findall(r"-(?:top|max)_routing_layer\s+M(\d+)", text):
            limits.append((path.name, int(high)))
    misses.check(bool(limits), f"layers: no routing layer setting in {settings}")
    for name, high in limits:
        misses.check(high <= TOP_SIGNAL_LAYER, f"layers: {name} routes up to M{high}")

    # Routed wires are judged by the sign-off's routing check, so only the
    # settings and the supply straps are held here.
    print(f"layers: settings up to M{max((high for _, high in limits), default=0)}")
    misses.check(SUPPLY_LAYERS <= design["special_layers"],
                 f"layers: supply straps on {sorted(design['special_layers'])}, not on M8 and M9")


# VT MIX
def check_vt(design, masters, misses):
    logic = [entry[0] for entry in design["components"].values()
             if not masters[entry[0]]["block"] and not PHYSICAL.match(entry[0])]
    slvt = sum(master.endswith("_SL") for master in logic)
    share = 100.0 * slvt / max(len(logic), 1)
    print(f"vt: {slvt} of {len(logic)} logic cells SLVT ({share:.1f}%)")
    misses.check(bool(logic), "vt: no logic cells")
    misses.check(share <= SLVT_SHARE, f"vt: SLVT on {share:.1f}% of the logic cells, more than {SLVT_SHARE:.0f}%")

    # Share by unit
    # Cells without a hierarchical name (repair, hold and clock buffers, spares
    # and the top module's own gates) count as the top level.
    units = {}
    for name, entry in design["components"].items():
        if masters[entry[0]]["block"] or PHYSICAL.match(entry[0]):
            continue
        unit = name.replace("\\", "").split(".", 1)[0] if "." in name else "top level"
        counts = units.setdefault(unit, [0, 0])
        counts[0] += 1
        counts[1] += entry[0].endswith("_SL")
    print(f"vt: {'unit':<16} {'cells':>7} {'SLVT':>6} {'of unit':>8} {'of all':>7}")
    for unit, (cells, slvt_cells) in sorted(units.items(), key=lambda item: (-item[1][0], item[0])):
        print(f"vt: {unit:<16} {cells:>7} {slvt_cells:>6} {100.0 * slvt_cells / cells:>7.1f}% "
              f"{100.0 * slvt_cells / max(len(logic), 1):>6.1f}%")


# SYNCHRONISERS
# The two stages of a synchroniser must stand side by side, so that wire does not
# eat the settling time between them. Their distance is the gap between the two
# cells' boxes, x and y added, and is 0 when they abut in a row or across rows.
# A bound of 2 um passes stages that abut or stand a few rows apart (a row is
# 0.27 um, a scan flop 1.35 um wide) with the inverter between them, and still
# fails a pair that the placer has pulled toward different loads.
def check_synchronisers(design, masters, limit, misses):
    plain = {name.replace("\\", ""): name for name in design["components"]
             if name.startswith(tuple(unit + "." for unit, _, _ in SYNCHRONISERS))}
    for unit, first, second in SYNCHRONISERS:
        boxes = []
        for stage in (first, second):
            pattern = re.compile(rf"{re.escape(unit)}\.{stage}(\$\w+)?")
            found = [name for plain_name, name in plain.items() if pattern.fullmatch(plain_name)]
            if not found:
                misses.check(False, f"synchronisers: {unit}.{stage} not found")
            elif len(found) > 1:
                misses.check(False, f"synchronisers: {unit}.{stage} matches {len(found)} cells")
            elif design["components"][found[0]][1] is None:
                misses.check(False, f"synchronisers: {unit}.{stage} is not placed")
            else:
                boxes.append(box_of(design, masters, found[0]))
        if len(boxes) < 2:
            continue
        a, b = boxes
        distance = round(max(0.0, b[0] - a[2], a[0] - b[2]) + max(0.0, b[1] - a[3], a[1] - b[3]), 3)
        print(f"synchronisers: {unit} {first} to {second}, {distance:.2f} um between the cells")
        misses.check(distance <= limit, f"synchronisers: {unit} stages {distance:.2f} um apart, more than {limit:g} um")


# SCAN
def check_scan(design, masters, netlist, stitched, misses):
    connections = {}
    sinks = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            connections[(component, pin)] = net
            if component == "PIN":
                drivers.setdefault(net, ("PIN", pin))
                sinks.setdefault(net, []).append(("PIN", pin))
                continue
            direction = masters[design["components"][component][0]]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = (component, pin)
            elif direction == "INPUT":
                sinks.setdefault(net, []).append((component, pin))

    flops = {name: entry[0] for name, entry in design["components"].items()
             if re.match(r"(DFF|SDF)", entry[0]) and not is_spare(name)}
    plain = [name for name, master in flops.items() if master.startswith("DFF")]
    misses.check(not plain, f"scan: {len(plain)} flops without scan, such as {plain[:1]}")
    netlist_flops = len(re.findall(r"^\s+DFF\w+_ASAP7_75t_\w+\s", Path(netlist).read_text(), re.M))
    misses.check(len(flops) == netlist_flops, f"scan: {len(flops)} flops in the layout, {netlist_flops} in the netlist")

    def source_of(net, inverted_too=False):
        """The port or cell that drives a net through buffers and pairs of inverters."""
        inverted = False
        for _ in range(64):
            if net not in drivers:
                return None
            component, pin = drivers[net]
            if component == "PIN":
                break
            master = design["components"][component][0]
            if master.startswith(("INV", "CKINV")):
                inverted = not inverted
            elif not re.match(r"(BUF|HB)", master):
                break
            net = connections.get((component, "A"))
        if inverted and not inverted_too:
            return None
        return pin if component == "PIN" else component

    enables = {}
    for name in flops:
        net = connections.get((name, "SE"))
        if net not in enables:
            enables[net] = source_of(net)
    stray = [net for net, source in enables.items() if source != "scan_en"]
    misses.check(not stray, f"scan: {len(stray)} scan enable nets not driven from scan_en, such as {stray[:1]}")

    if not stitched:
        # Repair may have put an inverter into the tie, which does no harm.
        loose = [name for name in flops if source_of(connections.get((name, "SI")), inverted_too=True) != name]
        misses.check(not loose, f"scan: {len(loose)} scan inputs not on their own flop before stitching")
        print(f"scan: {len(flops)} scan flops, enables from scan_en, chains not yet stitched")
        return

    # CHAINS
    # Each chain is followed from its scan input through buffers, inverters and
    # lockup latches to the next scan input, until a scan output.
    def next_stages(net, depth=0):
        found = []
        for component, pin in sinks.get(net, []):
            if component == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            master = design["components"][component][0]
            if master.startswith("SDF") and pin == "SI":
                found.append((component, "QN"))
            elif master.startswith("DLL") and pin == "D":
                found.append((component, "Q"))
            elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A" and depth < 64:
                found += next_stages(connections.get((component, "Y")), depth + 1)
        return found

    clocks = {}

    def clock_of(net):
        """The clock port behind a clock pin, through the tree and its gates."""
        start = net
        for _ in range(64):
            if net in clocks or net not in drivers:
                break
            component, pin = drivers[net]
            if component == "PIN":
                clocks[start] = pin
                return pin
            master = design["components"][component][0]
            if master.startswith("ICG"):
                net = connections.get((component, "CLK"))
            elif re.match(r"(BUF|HB|INV|CKINV)", master):
                net = connections.get((component, "A"))
            else:
                break
        clocks[start] = clocks.get(net)
        return clocks[start]

    # Where a chain passes from clk_core to clk_reg flops, a lockup latch must
    # stand between them, and the clk_reg flops close one chain.
    lengths = {}
    chained = set()
    register_chains = set()
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        step = next_stages(connections.get(("PIN", port)))
        flops_on_chain = 0
        domain = "clk_core"
        latched = False
        while len(step) == 1 and step[0][0] != "PIN" and step[0][0] not in chained:
            component, output = step[0]
            chained.add(component)
            if component in flops:
                flops_on_chain += 1
                clock = clock_of(connections.get((component, "CLK")))
                if clock != domain:
                    misses.check(domain == "clk_core" and clock == "clk_reg",
                                 f"scan: chain {chain} passes from {domain} to {clock} at {component}")
                    misses.check(latched, f"scan: chain {chain} passes to {clock} at {component} without a lockup latch")
                    domain = clock
                latched = False
                if clock == "clk_reg":
                    register_chains.add(chain)
            else:
                latched = True
            step = next_stages(connections.get((component, output)))
        if not misses.check(len(step) == 1, f"scan: chain {chain} branches or stops after {flops_on_chain} flops"):
            continue
        end = step[0][1] if step[0][0] == "PIN" else step[0][0]
        if misses.check(end == f"scan_out[{chain}]", f"scan: chain {chain} ends at {end}, not scan_out[{chain}]"):
            lengths[chain] = flops_on_chain
    missing = [name for name in flops if name not in chained]
    spares_chained = sorted(name for name in chained if is_spare(name))
    misses.check(not spares_chained, f"spares: {len(spares_chained)} on a chain, such as {spares_chained[:1]}")
    misses.check(not missing, f"scan: {len(missing)} flops on no chain, such as {missing[:1]}")
    misses.check(len(lengths) == CHAINS, f"scan: {len(lengths)} chains from scan_in to scan_out, not {CHAINS}")
    misses.check(len(register_chains) <= 1, f"scan: clk_reg flops on chains {sorted(register_chains)}")
    if lengths:
        spread = max(lengths.values()) - min(lengths.values())
        misses.check(spread <= 1, f"scan: chain lengths differ by {spread} ({min(lengths.values())} to {max(lengths.values())})")
        print(f"scan: {len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
              f"{len(flops) - len(missing)} of {len(flops)} flops chained, clk_reg flops at the tail of chain "
              f"{', '.join(str(chain) for chain in sorted(register_chains)) or 'none'}")


# SPARE CELLS
# Spares that a metal-only change has taken are logic like any other cell.
USED = set()


def is_spare(name):
    return bool(SPARE.match(name)) and name not in USED


# Spare clusters are added once the chains are stitched. Every input of a spare
# gate hangs on a spare tie cell, and nothing reads a spare output.
def check_spares(design, masters, stitched, misses):
    spares = {name: entry[0] for name, entry in design["components"].items() if is_spare(name)}
    if not stitched:
        misses.check(not spares, f"spares: {len(spares)} spare cells before the chains are stitched")
        return
    if not misses.check(bool(spares), "spares: no spare cells"):
        return

    drivers = {}
    loads = {}
    pins_on_net = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            pins_on_net[(component, pin)] = net
            if component == "PIN":
                drivers[net] = component
                loads.setdefault(net, []).append(component)
                continue
            direction = masters[design["components"][component][0]]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = component
            elif direction == "INPUT":
                loads.setdefault(net, []).append(component)

    ties = {name for name, master in spares.items() if master.startswith("TIE")}
    floating = []
    loaded = []
    for name, master in sorted(spares.items()):
        for pin, direction in masters[master]["pins"].items():
            net = pins_on_net.get((name, pin))
            if direction == "INPUT" and drivers.get(net) not in ties:
                floating.append(f"{name}/{pin}")
            elif direction == "OUTPUT" and name in ties:
                strangers = [load for load in loads.get(net, []) if load not in spares]
                if strangers:
                    loaded.append(f"{name}/{pin}")
            elif direction == "OUTPUT" and loads.get(net):
                loaded.append(f"{name}/{pin}")
    misses.check(not floating, f"spares: {len(floating)} spare inputs not on a spare tie cell, such as {floating[:1]}")

    # A spare that a metal-only change took has every input on a real net.
    tied = []
    for name in sorted(USED):
        master = design["components"].get(name, [None])[0]
        if not misses.check(master is not None, f"spares: {name}, listed as used, is not in the layout"):
            continue
        for pin, direction in masters[master]["pins"].items():
            if direction == "INPUT" and drivers.get(pins_on_net.get((name, pin))) in ties:
                tied.append(f"{name}/{pin}")
    misses.check(not tied, f"spares: {len(tied)} inputs of used spares still on a tie cell, such as {tied[:1]}")
    if USED:
        print(f"spares: {len(USED)} used by a metal-only change, every input on a real net")
    misses.check(not loaded, f"spares: {len(loaded)} spare outputs drive other cells, such as {loaded[:1]}")

    clusters = {SPARE.match(name).group(1) for name in spares}
    kinds = {}
    for name, master in spares.items():
        if name not in ties:
            kinds[master.split("_")[0]] = kinds.get(master.split("_")[0], 0) + 1
    print(f"spares: {len(spares) - len(ties)} cells and {len(ties)} tie cells in {len(clusters)} clusters ("
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + ")")


def main():
    parser = argparse.ArgumentParser(description="Holds a layout and the flow's settings to the floorplan, Vt and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilisation")
    parser.add_argument("--stage", choices=STAGES, help="flow stage of the layout, which says what must exist")
    parser.add_argument("--chains", choices=["unstitched", "stitched"],
                        help="without --stage: place for unstitched chains, chains for stitched ones")
    parser.add_argument("--settings", default=str(ROOT / "flow"), help="folder of the flow's scripts")
    parser.add_argument("--interface", default=str(ROOT / "doc" / "interface.rst"))
    parser.add_argument("--used-spares", nargs="+", help="reports of metal-only changes, whose 'spare NAME MASTER' "
                                                         "lines name the spares they took")
    parser.add_argument("--synchroniser-distance", type=float, metavar="UM",
                        help="most gap between the two stages of each synchroniser")
    args = parser.parse_args()
    for report in args.used_spares or []:
        taken = {line.split()[1] for line in Path(report).read_text().splitlines() if line.startswith("spare ")}
        if not taken:
            parser.error(f"{report} names no used spare")
        USED.update(taken)

    stage = args.stage or ("chains" if args.chains == "stitched" else "place")
    if args.stage and args.chains and (args.chains == "stitched") != (STAGES.index(stage) >= STAGES.index(STITCHED_FROM)):
        parser.error(f"--chains {args.chains} does not fit stage {stage}")
    stitched = STAGES.index(stage) >= STAGES.index(STITCHED_FROM)
    routed = STAGES.index(stage) >= STAGES.index(ROUTED_FROM)
    print(f"stage: {stage}, chains {'stitched' if stitched else 'not stitched'}, {'routed' if routed else 'not routed'}")

    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    masters, vias = read_lef([platform / "asap7_tech_1x_201209.lef",
                              platform / "asap7sc7p5t_28_L_1x_220121a.lef",
                              platform / "asap7sc7p5t_28_SL_1x_220121a.lef"]
                             + sorted(platform.glob("fake*.lef")))
    design = read_def(args.def_file)
    misses = Misses()

    macros = {name: entry for name, entry in design["components"].items() if masters[entry[0]]["block"]}
    core = check_outline(design, misses)
    check_utilisation(design, masters, args.netlist, core, macros, misses)
    check_macros(design, masters, core, macros, misses)
    check_list_order(design, misses)
    check_pins(design, args.interface, misses)
    check_layers(design, vias, args.settings, routed, misses)
    check_vt(design, masters, misses)
    if args.synchroniser_distance is not None:
        check_synchronisers(design, masters, args.synchroniser_distance, misses)
    check_scan(design, masters, args.netlist, stitched, misses)
    check_spares(design, masters, stitched, misses)

    for item in misses.items:
        print(f"MISS {item}")
    print("CHECK FAIL" if misses.items else "CHECK PASS")
    return 1 if misses.items else 0


if __name__ == "__main__":
    sys.exit(main())
