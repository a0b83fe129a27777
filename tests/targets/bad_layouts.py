#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CHECK = ROOT / "flow" / "check_floorplan.py"
sys.path.insert(0, str(CHECK.parent))
sys.dont_write_bytecode = True
import check_floorplan  # noqa: E402


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Layout:
    """The text of a good DEF and what the checker reads from it."""

    def __init__(self, path):
        self.text = Path(path).read_text()
        self.design = check_floorplan.read_def(path)
        self.units = self.design["units"]

    def dbu(self, um):
        return int(round(um * self.units))


# TEXT EDITS
def sub_once(pattern, replace, text, flags=re.M):
    new, count = re.subn(pattern, replace, text, count=1, flags=flags)
    if count != 1:
        raise SystemExit(f"bad layouts: no match for {pattern!r}")
    return new


def component_line(name):
    return rf"^(\s+- {re.escape(name)} )(\S+)( .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;)"


def set_component(text, name, master=None, x=None, y=None, orient=None):
    def edit(match):
        head, old_master, middle, old_x, old_y, close, old_orient, tail = match.groups()
        return (f"{head}{master or old_master}{middle}{old_x if x is None else x} {old_y if y is None else y}"
                f"{close}{orient or old_orient}{tail}")
    return sub_once(component_line(name), edit, text)


def remove_component(text, name):
    """Takes a cell out of the components and off every net."""
    text = sub_once(rf"^\s+- {re.escape(name)} [^\n]*\n", "", text)
    return re.sub(rf" \( {re.escape(name)} \S+ \)", "", text)


def pin_block(text, pin):
    match = re.search(rf"^\s+- {re.escape(pin)} \+ NET .*?;\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"bad layouts: no pin {pin}")
    return match


def edit_pin(text, pin, edit):
    match = pin_block(text, pin)
    return text[:match.start()] + edit(match.group(0)) + text[match.end():]


def net_entry(text, token=None, name=None):
    """Start and end of the NETS entry that holds a pin or has a name. Entries can
    run over several lines."""
    first = text.index("\nNETS ")
    last = text.index("\nEND NETS", first)
    if name is not None:
        match = re.compile(rf"^\s+- {re.escape(name)} ", re.M).search(text, first, last)
        position = match.start() if match else -1
    else:
        position = text.find(token, first, last)
    if position < 0:
        raise SystemExit(f"bad layouts: no net with {name or token}")
    start = text.rindex("\n    - ", first, position + 7) + 1
    return start, text.index(";\n", position) + 2


def insert_in_net(text, name, words):
    start, end = net_entry(text, name=name)
    entry = text[start:end]
    cut = entry.index(" +") if " +" in entry else entry.rindex(" ;")
    return text[:start] + entry[:cut] + words + entry[cut:] + text[end:]


def move_pin(text, component, pin, to_net):
    """Takes a cell pin off its net and puts it on another net."""
    token = f" ( {component} {pin} )"
    start, end = net_entry(text, token=token)
    text = text[:start] + text[start:end].replace(token, "", 1) + text[end:]
    return insert_in_net(text, to_net, token)


def net_of(layout, component, pin):
    for net, pins in layout.design["nets"].items():
        if (component, pin) in pins:
            return net
    raise SystemExit(f"bad layouts: {component} {pin} is on no net")


# CHAINS
def chain_stages(stage_dir):
    """Flop and latch names of each chain in shift order, from the flow's chain list."""
    chains = {}
    latches = {}
    for line in (Path(stage_dir) / "chains.txt").read_text().splitlines():
        words = line.split()
        if len(words) == 5 and words[0].isdigit() and words[2] == "flop":
            chains.setdefault(int(words[0]), []).append(escaped(words[3]))
        elif len(words) == 5 and words[0].isdigit() and words[2] == "latch":
            latches[int(words[0])] = (escaped(words[3]), len(chains.get(int(words[0]), [])))
    return chains, latches


# SYNCHRONISER STAGES
def synchroniser_stage(layout, unit, stage):
    pattern = re.compile(rf"{re.escape(unit)}\.{stage}(\$\w+)?")
    found = [name for name in layout.design["components"] if pattern.fullmatch(name.replace("\\", ""))]
    if len(found) != 1:
        raise SystemExit(f"bad layouts: {len(found)} cells for {unit}.{stage}")
    return found[0]


def far_place(layout, masters, macros, name, anchor, distance=50.0):
    """A place in the core about 50 um from the anchor cell, clear of every macro halo,
    in a row of the anchor's orientation."""
    design = layout.design
    box = check_floorplan.box_of(design, masters, name)
    _, x, y, orient = design["components"][anchor]
    sites = round(distance / 0.054)
    rows = 2 * round(distance / 0.54)
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]) + 0.27)
    halos = [tuple(edge + sign * check_floorplan.HALO_UM for edge, sign in
                   zip(check_floorplan.box_of(design, masters, macro), (-1, -1, 1, 1))) for macro in macros]
    for step_x, step_y in ((sites, 0), (-sites, 0), (0, rows), (0, -rows)):
        new_x, new_y = x + step_x * 0.054, y + step_y * 0.27
        moved = (new_x, new_y, new_x + box[2] - box[0], new_y + box[3] - box[1])
        inside = core[0] <= moved[0] and moved[2] <= core[2] and core[1] <= moved[1] and moved[3] <= core[3]
        if inside and not any(check_floorplan.overlaps(moved, halo) for halo in halos):
            return {"x": layout.dbu(new_x), "y": layout.dbu(new_y), "orient": orient}
    raise SystemExit(f"bad layouts: no free place {distance:g} um from {anchor}")


# CASES
# Each case makes one fault and names the line that the check must print for it.
def cases(layout, place, masters, stage_dir, out, synchronisers=False):
    design = layout.design
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", layout.text)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    text = layout.text
    macros = {name: entry for name, entry in design["components"].items() if masters[entry[0]]["block"]}
    found = []

    def case(name, expect, new_text, stage=None, netlist_path=None, settings_path=None):
        path = out / f"{name}.def"
        path.write_text(new_text)
        found.append({"name": name, "expect": expect, "def": path, "stage": stage,
                      "netlist": netlist_path, "settings": settings_path})

    # OUTLINE
    case("outline_turned", "outline: the long edge is not north",
         sub_once(r"DIEAREA .*? ;", f"DIEAREA ( {x0} {y0} ) ( {y1} {x1} ) ;", text))
    case("die_aspect", "outline: die aspect",
         sub_once(r"DIEAREA .*? ;", f"DIEAREA ( {x0} {y0} ) ( {int(x1 * 1.1)} {y1} ) ;", text))
    rows = sorted({row[1] for row in design["rows"]})
    cut = rows[int(len(rows) * 0.8)]
    case("core_aspect", "outline: core aspect",
         "".join(line for line in text.splitlines(keepends=True)
                 if not (line.startswith("ROW ") and int(line.split()[4]) / layout.units >= cut)))

    # UTILISATION
    case("utilisation", "utilisation:", text, netlist_path="utilisation.v")

    # MACROS
    first_macro = sorted(macros)[0]
    case("macro_missing", "macros: 18 placed", remove_component(text, first_macro))
    flips = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
    toward_edge = against = None
    for name, (master, x, y, orient) in sorted(macros.items()):
        if orient not in flips:
            continue
        box = check_floorplan.box_of(design, masters, name)
        side = check_floorplan.PIN_SIDE[flips[orient]]
        front = (box[2], box[1], box[2] + 5, box[3]) if side == "east" else (box[0] - 5, box[1], box[0], box[3])
        others = [other for other in macros if other != name
                  and check_floorplan.overlaps(front, check_floorplan.box_of(design, masters, other))]
        core_x0 = min(row[0] for row in design["rows"])
        core_x1 = max(row[2] for row in design["rows"])
        if (front[0] < core_x0 or front[2] > core_x1) and not toward_edge:
            toward_edge = (name, flips[orient])
        elif others and not against:
            against = (name, flips[orient])
    if not toward_edge or not against:
        raise SystemExit("bad layouts: no macro that a flip turns toward the die edge or against another macro")
    case("macro_toward_edge", "has its pins toward the die edge",
         set_component(text, toward_edge[0], orient=toward_edge[1]))
    case("macro_against", "has its pins against",
         set_component(text, against[0], orient=against[1]))
    case("keepout_missing", "keep-outs: no placement blockage",
         re.sub(r"^\s+- PLACEMENT \+ SOFT RECT [^\n]*\n", "", text, flags=re.M))
    cell = next(name for name, entry in sorted(design["components"].items())
                if entry[0] == "INVx2_ASAP7_75t_L" and entry[1] is not None)
    macro_box = check_floorplan.box_of(design, masters, first_macro)
    case("halo", "cells inside a macro halo",
         set_component(text, cell, x=layout.dbu(macro_box[2] + 0.5), y=layout.dbu(macro_box[1] + 10.0)))

    # LIST ORDER
    bank = [name for name in design["components"] if name.startswith("u_list.g_bank\\[10\\].")]
    moved = text
    for name in bank:
        moved = set_component(moved, name, x=layout.dbu(2.0), y=layout.dbu(2.0))
    case("list_order", "list: banks", moved)

    # PINS
    case("pin_unplaced", "pins: reg_req is not placed",
         edit_pin(text, "reg_req", lambda block: re.sub(r"\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) \S+", "", block)))
    case("pin_layer", "pins: sc_valid on M8",
         edit_pin(text, "sc_valid", lambda block: re.sub(r"LAYER M\d+", "LAYER M8", block)))
    case("pin_side", "pins: reg_addr[0] on the south edge, not west",
         edit_pin(text, "reg_addr[0]", lambda block: re.sub(r"\( (-?\d+) (-?\d+) \) (\S+) ;",
                                                          lambda m: f"( {m.group(1)} {y0 + 42} ) {m.group(3)} ;", block)))
    case("pin_foreign", "pins: debug_write belongs to no interface",
         edit_pin(text, "reg_write", lambda block: block.replace("- reg_write + NET", "- debug_write + NET", 1)))
    place_of = {}
    for pin in ("sc_tag[3]", "sc_tag[4]"):
        place_of[pin] = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", pin_block(text, pin).group(0)).groups()
    swapped = text
    for pin, other in (("sc_tag[3]", "sc_tag[4]"), ("sc_tag[4]", "sc_tag[3]")):
        swapped = edit_pin(swapped, pin, lambda block, other=other: re.sub(
            r"\+ (FIXED|PLACED) \( -?\d+ -?\d+ \)", lambda m: f"+ {m.group(1)} ( {place_of[other][0]} {place_of[other][1]} )", block))
    case("north_order", "pins: north order differs from the interface at position 11", swapped)

    # ROUTING LAYERS
    case("settings_high", "layers: setup.tcl routes up to M8", text, settings_path="settings_high")
    case("settings_missing", "layers: no routing layer setting", text, settings_path="settings_none")
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    case("supply_layers", "layers: supply straps on",
         text[:special.start()] + special.group(0).replace(" M9 ", " M7 ") + text[special.end():])

    # VT MIX
    swapped = text
    logic = [(name, entry[0]) for name, entry in sorted(design["components"].items())
             if entry[0].endswith("_ASAP7_75t_L") and not check_floorplan.PHYSICAL.match(entry[0])
             and entry[0][:-1] + "SL" in masters]
    changes = {name: master[:-1] + "SL" for name, master in logic[:int(len(design["components"]) * 0.4)]}
    swapped = re.sub(r"^(\s+- )(\S+) (\S+)( )",
                     lambda m: f"{m.group(1)}{m.group(2)} {changes.get(m.group(2), m.group(3))}{m.group(4)}",
                     swapped, flags=re.M)
    case("slvt_share", "vt: SLVT on", swapped)

    # SYNCHRONISERS
    if synchronisers:
        unit, first, second = check_floorplan.SYNCHRONISERS[0]
        meta, sync = (synchroniser_stage(layout, unit, stage) for stage in (first, second))
        case("synchroniser_apart", f"synchronisers: {unit} stages",
             set_component(text, meta, **far_place(layout, masters, macros, meta, sync)))
        unit, _, second = check_floorplan.SYNCHRONISERS[3]
        stage = synchroniser_stage(layout, unit, second)
        case("synchroniser_missing", f"synchronisers: {unit}.{second} not found",
             text.replace(f" {stage} ", f" {unit}.renamed_{second} "))

    # SCAN FLOPS
    chains, latches = chain_stages(stage_dir)
    flop = chains[2][5]
    case("flop_plain", "scan: 1 flops without scan",
         set_component(text, flop, master="DFFHQNx1_ASAP7_75t_L"))
    case("flop_missing", "flops in the layout", remove_component(text, flop))
    case("scan_enable", "scan enable nets not driven from scan_en",
         move_pin(text, flop, "SE", net_of(layout, chains[2][6], "QN")))
    loose = next(name for name, entry in sorted(place.design["components"].items()) if entry[0].startswith("SDF"))
    other = next(name for name, entry in sorted(place.design["components"].items())
                 if entry[0].startswith("SDF") and name != loose)
    case("unstitched_loose", "scan inputs not on their own flop",
         move_pin(place.text, loose, "SI", net_of(place, other, "QN")), stage="place")

    # CHAINS
    case("chain_branch", "scan: chain 3 branches",
         move_pin(text, chains[3][10], "SI", net_of(layout, chains[3][3], "QN")))
    out_3, out_4 = net_of(layout, "PIN", "scan_out[3]"), net_of(layout, "PIN", "scan_out[4]")
    crossed = move_pin(text, "PIN", "scan_out[3]", out_4)
    crossed = move_pin(crossed, "PIN", "scan_out[4]", out_3)
    case("chain_end", "scan: chain 3 ends at scan_out[4]", crossed)
    case("chain_count", "scan: 15 chains from scan_in to scan_out, not 16",
         move_pin(text, "PIN", "scan_in[15]", net_of(layout, "PIN", "scan_in[14]")))
    # The head of the shorter of chains 1 and 2 moves to the other, so the lengths
    # differ by at least 2 also where the flop count leaves some chains one longer.
    donor, taker = (1, 2) if len(chains[1]) <= len(chains[2]) else (2, 1)
    lengths = {chain: len(flops) for chain, flops in chains.items()}
    lengths[donor] -= 1
    lengths[taker] += 1
    head, second, other_head = chains[donor][0], chains[donor][1], chains[taker][0]
    rebalanced = move_pin(text, second, "SI", net_of(layout, head, "SI"))
    rebalanced = move_pin(rebalanced, head, "SI", net_of(layout, other_head, "SI"))
    rebalanced = move_pin(rebalanced, other_head, "SI", net_of(layout, head, "QN"))
    case("chain_balance", f"scan: chain lengths differ by {max(lengths.values()) - min(lengths.values())}", rebalanced)
    chain, (latch, after) = next(iter(latches.items()))
    case("lockup_missing", f"scan: chain {chain} passes to clk_reg",
         remove_component(move_pin(text, chains[chain][after], "SI", net_of(layout, latch, "D")), latch))

    # SPARE CELLS
    spare_gate = next(name for name, entry in sorted(design["components"].items())
                      if name.startswith("spare_") and entry[0].startswith("NAND2"))
    case("spare_input", "spares: 1 spare inputs not on a spare tie cell",
         move_pin(text, spare_gate, "A", net_of(layout, chains[2][6], "QN")))
    tie = next(name for name, entry in sorted(design["components"].items())
               if name.startswith("spare_") and entry[0].startswith("TIELO"))
    case("spare_output", "spares: 1 spare outputs drive other cells",
         move_pin(text, cell, "A", net_of(layout, tie, "L")))
    spare_flop = next(name for name, entry in sorted(design["components"].items())
                      if name.startswith("spare_") and entry[0].startswith("SDF"))
    spliced = move_pin(text, spare_flop, "SI", net_of(layout, chains[5][3], "QN"))
    start, end = net_entry(spliced, token=f" ( {chains[5][4]} SI )")
    spliced = spliced[:start] + spliced[start:end].replace(f" ( {chains[5][4]} SI )", "", 1) + spliced[end:]
    last = spliced.index("\nEND NETS")
    spliced = (spliced[:last] + f"\n    - spare_chain_net ( {spare_flop} QN ) ( {chains[5][4]} SI ) + USE SIGNAL ;"
               + spliced[last:])
    case("spare_chained", "spares: 1 on a chain", spliced)
    return found


def write_settings(settings, out):
    high = out / "settings_high"
    shutil.rmtree(high, ignore_errors=True)
    high.mkdir(parents=True)
    for script in Path(settings).glob("*.tcl"):
        text = script.read_text()
        if script.name == "setup.tcl":
            text = sub_once(r"(set_routing_layers\s+-signal\s+M\d+)-M7", r"\1-M8", text)
        (high / script.name).write_text(text)
    none = out / "settings_none"
    none.mkdir(exist_ok=True)


def write_netlist(netlist, out):
    """The netlist with a fifth of its cells written twice, under new names."""
    lines = Path(netlist).read_text().splitlines(keepends=True)
    extra = []
    cells = [index for index, line in enumerate(lines) if re.match(r"^\s+\w+_ASAP7_75t_\w+\s", line)]
    for count, index in enumerate(cells[:len(cells) // 5]):
        extra.append(re.sub(r"^(\s+\w+\s+)(\S+)", rf"\1extra_{count}", lines[index], count=1).split("(")[0] + "();\n")
    end = max(index for index, line in enumerate(lines) if line.startswith("endmodule"))
    (out / "utilisation.v").write_text("".join(lines[:end] + extra + lines[end:]))


def synchroniser_option(args):
    if args.synchroniser_distance is None:
        return []
    return ["--synchroniser-distance", str(args.synchroniser_distance)]


def run(case, args, out):
    path = case["def"]
    command = ["python3", str(CHECK), "--def", str(path),
               "--netlist", str(out / case["netlist"]) if case["netlist"] else args.netlist,
               "--stage", case["stage"] or args.stage]
    command += synchroniser_option(args)
    if case["settings"]:
        command += ["--settings", str(out / case["settings"])]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    path.unlink()
    misses = [line for line in result.stdout.splitlines() if line.startswith("MISS ")]
    matching = [line for line in misses if case["expect"] in line]
    caught = result.returncode == 1 and bool(matching)
    return case["name"], caught, result.returncode, (matching or misses or [result.stdout.strip()[-300:]])[0]


def main():
    parser = argparse.ArgumentParser(description="Makes one faulty copy of a layout for each target and expects the check to fail on it.")
    parser.add_argument("--def", dest="def_file", required=True, help="layout with stitched chains, chains.txt beside it")
    parser.add_argument("--place-def", required=True, help="layout before stitching")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stage", default="chains")
    parser.add_argument("--settings", default=str(ROOT / "flow"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--synchroniser-distance", type=float, metavar="UM",
                        help="passed to the check, and adds the synchroniser cases")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # The good layouts must pass, or a failure below proves nothing.
    for path, stage in ((args.def_file, args.stage), (args.place_def, "place")):
        result = subprocess.run(["python3", str(CHECK), "--def", path, "--netlist", args.netlist, "--stage", stage]
                                + synchroniser_option(args), stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            print(result.stdout)
            sys.exit(f"bad layouts: the good layout {path} fails already")

    write_settings(args.settings, out)
    write_netlist(args.netlist, out)
    layout = Layout(args.def_file)
    place = Layout(args.place_def)
    lef = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    masters, _ = check_floorplan.read_lef(
        [lef / "asap7_tech_1x_201209.lef", lef / "asap7sc7p5t_28_L_1x_220121a.lef",
         lef / "asap7sc7p5t_28_SL_1x_220121a.lef"] + sorted(lef.glob("fake*.lef")))
    found = cases(layout, place, masters, Path(args.def_file).parent, out,
                  synchronisers=args.synchroniser_distance is not None)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda case: run(case, args, out), found))

    missed = 0
    for name, caught, code, line in results:
        print(f"{'caught' if caught else 'MISSED'}  {name}: exit {code}, {line}")
        missed += not caught
    print(f"{len(results) - missed} of {len(results)} faulty layouts caught")
    print("BAD LAYOUTS PASS" if missed == 0 else "BAD LAYOUTS FAIL")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
