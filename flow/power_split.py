#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

ROLES = {
    "fakeram7_64x256": "moves",
    "fakeram7_128x64": "stays",
    "fakeram7_256x256": "backpointer",
    "fakeregfile_128x64": "beam",
}
PORT_UNITS = {"u_reg_port", "u_registers", "u_req_sync", "u_ack_sync"}
TOP_UNITS = {"u_rst_core", "u_rst_reg"}
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
HOLD_NAME = re.compile(r"(^|/|\.)hold[0-9]+$")
INSERTED_NAME = re.compile(r"^[A-Za-z_]+[0-9]+$")
TOLERANCE_MW = 0.005
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    sys.exit(f"power_split: {message}")


# LIBERTY OF THE MACROS
def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"head": "", "attributes": [], "groups": []}
    stack = [root]
    for match in re.finditer(r"([^{};]*)([{};])", text):
        statement, mark = match.group(1).strip(), match.group(2)
        if mark == "{":
            group = {"head": statement, "attributes": [], "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            continue
        if statement:
            stack[-1]["attributes"].append(statement)
        if mark == "}":
            stack.pop()
    return root


def head_name(group):
    match = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)", group["head"])
    return (match.group(1), match.group(2)) if match else (group["head"], "")


def attribute(group, name):
    for statement in group["attributes"]:
        match = re.match(rf"{name}\s*:\s*\"?([^\";]*)\"?$", statement)
        if match:
            return match.group(1).strip()
    return None


def table_values(group):
    values = []
    for statement in group["attributes"]:
        if statement.startswith("values"):
            values += [float(value) for value in re.findall(r"[-+0-9.eE]+", statement[6:])]
    return values


def read_macro(path):
    library = liberty_groups(Path(path).read_text())["groups"][0]
    units = {"v": 1.0, "mv": 1e-3}
    voltage = units.get((attribute(library, "voltage_unit") or "").lower().lstrip("1"))
    capacitance = None
    for statement in library["attributes"]:
        match = re.match(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", statement)
        if match:
            capacitance = float(match.group(1)) * {"pf": 1e-12, "ff": 1e-15}.get(match.group(2).lower(), 0)
    if not voltage or not capacitance:
        fail(f"{path}: no voltage or capacitive load unit, so its energies can't be scaled")
    cells = [group for group in library["groups"] if head_name(group)[0] == "cell"]
    if len(cells) != 1:
        fail(f"{path}: expected one cell, found {len(cells)}")
    cell = cells[0]
    clocks = {}
    signals = {}
    outputs = set()
    for group in cell["groups"]:
        kind, name = head_name(group)
        if kind not in ("pin", "bus"):
            continue
        if attribute(group, "direction") == "output":
            outputs.add(name)
        energies = collections.defaultdict(set)
        for block in group["groups"]:
            if head_name(block)[0] != "internal_power":
                continue
            for edge in block["groups"]:
                values = table_values(edge)
                if not values or max(values) != min(values):
                    fail(f"{path}: {name} has a {head_name(edge)[0]} that depends on slew")
                energies[head_name(edge)[0]].add(values[0])
        if not energies:
            continue
        if set(energies) != {"rise_power", "fall_power"} or any(len(values) > 1 for values in energies.values()):
            fail(f"{path}: {name} has no single rise and fall energy, so its power depends on the state")
        energy = (energies["rise_power"].pop() + energies["fall_power"].pop()) / 2 * voltage * capacitance
        if attribute(group, "clock") == "true":
            clocks[name] = energy
        else:
            signals[name] = energy
    if not clocks:
        fail(f"{path}: cell {head_name(cell)[1]} has no clock pin")
    return head_name(cell)[1], clocks, signals, outputs


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    statement_form = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
    pin_form = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)?\s*\)")
    cells = {}
    pins = {}
    for match in re.finditer(r"[^;]*;", text[text.index(");") + 2:]):
        statement = match.group(0)[:-1].strip()
        if not statement or statement.split()[0] in ("wire", "input", "output", "inout", "endmodule"):
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not followed: {statement[:60]}")
        match = statement_form.match(statement)
        if not match:
            fail(f"{path}: can't read the statement {statement[:80]!r}")
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        cells[name] = cell
        for pin, net in pin_form.findall(connections):
            nets = net[1:-1].split(",") if net.startswith("{") else [net]
            nets = [item.strip().lstrip("\\") for item in nets if item.strip()]
            if nets:
                pins.setdefault(name, {})[pin] = nets
    return cells, pins


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("power", help="the sign-off's power folder")
parser.add_argument("--netlist", required=True, help="final netlist of the layout that was signed off")
parser.add_argument("--config", required=True, help="sign-off configuration, for the macro estimates")
arguments = parser.parse_args()
power_folder = Path(arguments.power)

# MACROS
macros = {}
for path in sorted(power_folder.glob("macro*.lib")):
    name, clocks, signals, outputs = read_macro(path)
    macros[name] = {"clocks": clocks, "signals": signals, "outputs": outputs}
if not macros:
    fail(f"{power_folder}: no macro Liberty files")

# ESTIMATES
estimates = {}
configs = [Path(arguments.config)]
while configs:
    config = tomllib.loads(configs.pop().read_text())
    included = config.get("include", [])
    configs += [Path(item) for item in ([included] if isinstance(included, str) else included)]
    estimates.update(config.get("power", {}).get("macro_mw", {}))

# INSTANCE POWER
table = power_folder / "instances.tsv"
power = {}
listed = set()
with open(table) as lines:
    if next(lines, "").rstrip("\n").split("\t") != TABLE_HEADER:
        fail(f"{table}: unexpected header")
    for number, line in enumerate(lines, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(value) * 1e3 for value in fields[2:]]
            listed.add(fields[0])
            if any(values):
                power[fields[0]] = (fields[1], *values)
        except ValueError:
            fail(f"{table}:{number}: can't read {line.strip()!r}")
if not listed:
    fail(f"{table}: no instances")

# CONNECTIVITY
cells, pins = read_netlist(arguments.netlist)
if set(cells) != listed or any(cells[name] != entry[0] for name, entry in power.items()):
    fail(f"{arguments.netlist} and {table} differ in their instances")
del listed
driver = {}
loads = collections.defaultdict(list)
for name, connections in pins.items():
    outputs = macros[cells[name]]["outputs"] if cells[name] in macros else CELL_OUTPUTS
    for pin, nets in connections.items():
        for net in nets:
            if pin in outputs:
                driver[net] = name
            else:
                loads[net].append((name, pin))


def is_buffer(name):
    return set(pins.get(name, {})) == {"A", "Y"}


def is_gate(name):
    return "GCLK" in pins.get(name, {}) and "CLK" in pins.get(name, {})


# CLOCK TREE
# Walk back from every clock pin through buffers, inverters and clock gates.
macro_clock_pins = [(name, pin) for name in cells if cells[name] in macros for pin in macros[cells[name]]["clocks"]]
sinks = macro_clock_pins + [(name, "CLK") for name in pins if "CLK" in pins[name] and cells[name] not in macros]
clock_tree = set()
macro_gates = set()
for sink, pin in sinks:
    net = pins.get(sink, {}).get(pin, [None])[0]
    gated = False
    while net in driver:
        source = driver[net]
        if is_buffer(source):
            net = pins[source]["A"][0]
        elif is_gate(source) and pins[source]["GCLK"][0] == net:
            net = pins[source]["CLK"][0]
            if cells[sink] in macros and not gated:
                macro_gates.add(source)
            gated = True
        else:
            break
        if source in clock_tree and cells[sink] not in macros:
            break
        clock_tree.add(source)

# MACRO PIN ACTIVITY
# Toggles a second of every macro pin, summed over the bits of a bus.
activity_file = power_folder.parent / "activity" / "activity.tcl"
macro_instances = {name for name in cells if cells[name] in macros}
toggles = collections.defaultdict(float)
with open(activity_file) as lines:
    for line in lines:
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
        if line.startswith('set "::so::activity(') and not match:
            fail(f"{activity_file}: can't read {line.strip()!r}")
        if match:
            instance, _, pin = re.sub(r"\\(.)", r"\1", match.group(1)).rpartition(".")
            if instance in macro_instances:
                toggles[(instance, re.sub(r"\[[0-9]+\]$", "", pin))] += float(match.group(2))
missing = [f"{name}.{pin}" for name, pin in macro_clock_pins if (name, pin) not in toggles]
if missing:
    fail(f"{activity_file}: no activity for the macro clock pins {' '.join(missing)}")


# INSERTED CELLS
def inserted(name):
    return "." not in name and INSERTED_NAME.match(name) and not HOLD_NAME.search(name)


def macro_input(name):
    todo = [name]
    seen = set()
    while todo:
        current = todo.pop()
        seen.add(current)
        for net in pins.get(current, {}).get("Y", []):
            for load, pin in loads[net]:
                if cells[load] in macros:
                    return pin
                if load not in seen and (inserted(load) or HOLD_NAME.search(load)):
                    todo.append(load)
    return None


def driving_unit(name):
    seen = set()
    while inserted(name) and name not in seen:
        seen.add(name)
        inputs = [net for pin, nets in pins.get(name, {}).items() if pin not in CELL_OUTPUTS for net in nets]
        if not inputs or inputs[0] not in driver:
            return "ports"
        name = driver[inputs[0]]
    return unit(name)


def unit(name):
    top = re.sub(r"\[[0-9]+\]$", "", name.split(".")[0]) if "." in name else ""
    if top in PORT_UNITS:
        return "register port"
    if not top or top in TOP_UNITS:
        return "top level"
    return top


# SPLIT
# Signal pin energy that the macro Liberty states but the power check did not
# charge (seen on bus pins) is kept aside and left out of every sum.
rows = collections.defaultdict(lambda: [0, 0.0])
macro_rows = collections.defaultdict(lambda: [0, 0.0])
leakage = 0.0
for name, cell in cells.items():
    internal, switching, cell_leakage, total = power.get(name, (cell, 0.0, 0.0, 0.0, 0.0))[1:]
    leakage += cell_leakage
    if cell in macros:
        clock = 0.0
        for pin, energy in macros[cell]["clocks"].items():
            pin_power = energy * toggles[(name, pin)] * 1e3
            clock += pin_power
            macro_rows[(cell, pin)][0] += 1
            macro_rows[(cell, pin)][1] += pin_power
        signal = internal + switching - clock
        if signal < -1e-6:
            fail(f"{name}: its clock pins come to {clock:.4f} mW, above its internal and switching power")
        stated = sum(energy * toggles[(name, pin)] * 1e3 for pin, energy in macros[cell]["signals"].items())
        uncharged = stated - (internal - clock)
        if uncharged < -1e-6:
            fail(f"{name}: its signal pins were charged {internal - clock:.4f} mW, above Liberty's {stated:.4f} mW")
        estimate = estimates.get(cell, 0.0)
        shares = {"signal pins": signal, "leakage": cell_leakage, "estimate": estimate, "uncharged": uncharged}
        for part, value in shares.items():
            macro_rows[(cell, part)][0] += 1
            macro_rows[(cell, part)][1] += value
        continue
    if name in clock_tree:
        if name in macro_gates:
            key = ("clock tree", "clock gates on macro clock pins")
        elif is_gate(name):
            key = ("clock tree", "clock gates of register groups")
        elif name.startswith("sram_clock_"):
            key = ("clock tree", "sram_clock_* buffers")
        elif name.startswith("shift_balance_"):
            key = ("clock tree", "shift_balance_* buffers")
        else:
            key = ("clock tree", "buffers and inverters")
    elif "CLK" in pins.get(name, {}):
        key = ("registers", unit(name))
    elif HOLD_NAME.search(name):
        key = ("hold buffers", "to macro inputs" if macro_input(name) else "other")
    elif inserted(name):
        pin = macro_input(name)
        key = ("inserted by repair", f"from {driving_unit(name)}" + (f", to macro {pin}" if pin else ""))
    elif name not in pins:
        key = ("block", "fill and taps")
    else:
        key = ("logic", unit(name))
    rows[key][0] += 1
    rows[key][1] += total

# CHECKS
report_file = power_folder.parent / "report.json"
figures = json.loads(report_file.read_text())["figures"]
liberty = sum(entry[4] for entry in power.values())
macro_liberty = sum(entry[4] for entry in power.values() if entry[0] in macros)
estimate = sum(value for (cell, part), (count, value) in macro_rows.items() if part == "estimate")
uncharged = sum(value for (cell, part), (count, value) in macro_rows.items() if part == "uncharged")
parts = sum(value for count, value in rows.values())
parts += sum(value for (cell, part), (count, value) in macro_rows.items() if part != "uncharged")
checks = [
    ("block total", liberty + estimate, figures["power_mw"]),
    ("macro power", macro_liberty + estimate, figures["macro_power_mw"]),
    ("leakage", leakage, figures["leakage_power_mw"]),
    ("sum of the rows", parts, figures["power_mw"]),
]
for label, mine, signed in checks:
    if abs(mine - signed) > TOLERANCE_MW:
        fail(f"{label} {mine:.3f} mW differs from the sign-off's {signed:.3f} mW in {report_file}")

# TABLE
lines = []
for cell in [cell for cell in ROLES if cell in macros] + sorted(set(macros) - set(ROLES)):
    label = f"{cell} ({ROLES[cell]})" if cell in ROLES else cell
    for part in [*macros[cell]["clocks"], "signal pins", "leakage", "estimate", "uncharged"]:
        count, value = macro_rows[(cell, part)]
        text = "signal pins not charged" if part == "uncharged" else part
        lines.append(("macros", f"{label}, {text}", count, value, value / count, part == "uncharged"))
macro_count = sum(1 for cell in cells.values() if cell in macros)
lines.append(("macros", "all, Liberty", macro_count, macro_liberty, None, False))
lines.append(("macros", "all, with estimate", macro_count, macro_liberty + estimate, None, False))

for group in ("clock tree", "registers", "logic", "inserted by repair", "hold buffers"):
    members = [(part, *rows[(key, part)]) for key, part in rows if key == group]
    members.sort(key=lambda row: (-row[2], row[0]))
    if group == "inserted by repair":
        small = [row for row in members if row[2] < 0.005]
        members = [row for row in members if row[2] >= 0.005]
        if small:
            members.append(("others", sum(row[1] for row in small), sum(row[2] for row in small)))
    for part, count, value in members:
        lines.append((group, part, count, value, None, False))
    lines.append((group, "all", sum(row[1] for row in members), sum(row[2] for row in members), None, False))

count, value = rows[("block", "fill and taps")]
lines.append(("block", "fill and taps", count, value, None, False))
lines.append(("block", "leakage, cells and macros", len(cells), leakage, None, False))
lines.append(("block", "Liberty, cells and macros", len(cells), liberty, None, False))
lines.append(("block", "macro estimate", macro_count, estimate, None, False))
lines.append(("block", "macro signal pins not charged", macro_count, uncharged, None, True))
lines.append(("block", "total", len(cells), liberty + estimate, None, False))

widths = (18, max(len(line[1]) for line in lines), 7, 8, 8)
rule = "  ".join("=" * width for width in widths)
print(rule)
print(f"{'Group':<{widths[0]}}  {'Part':<{widths[1]}}  {'Count':>7}  {'mW':>8}  {'Each mW':>8}")
print(rule)
for group, part, count, value, each, aside in lines:
    value_text = f"({value:.2f})" if aside else f"{value:.2f}"
    each_text = "" if each is None else f"({each:.3f})" if aside else f"{each:.3f}"
    print(f"{group:<{widths[0]}}  {part:<{widths[1]}}  {count:>7}  {value_text:>8}  {each_text:>8}".rstrip())
print(rule)
