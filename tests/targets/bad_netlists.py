#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CHECK = ROOT / "flow" / "check_held_registers.py"
sys.path.insert(0, str(CHECK.parent))
sys.dont_write_bytecode = True
import check_held_registers as held  # noqa: E402


def clock_gate_of(design, pins):
    """Instance name of the clock gate that clocks a flop, through buffers."""
    net = pins.get("CLK", [None])[0]
    while net is not None:
        driver = design.driver[net]
        if driver[0] == "source":
            kind, name = design.sources[driver[1]]
            return name.rsplit("/", 1)[0] if kind == "gate" else None
        if driver[0] != "logic" or len(driver[2]) != 1:
            return None
        net = driver[2][0]
    return None


def reference(netlist, net):
    """A net as the netlist writes it."""
    name = netlist.names[net]
    return name + " " if name.startswith("\\") and " [" not in name else name


# CASES
# A gated flop gets a multiplexer that feeds its own output back under its gate's
# enable, as RTL with an enable inside a gated process would give.
def feedback_case(netlist_path, cells, out):
    netlist = held.Netlist(netlist_path)
    design = held.Design(netlist, cells)
    design.finish()
    support = design.supports()
    instances = {name: (cell, pins) for cell, name, pins, _ in netlist.instances}
    gates = {name: pins for cell, name, pins, _ in netlist.instances if cells.get(cell) and cells[cell].table}
    for name, state, data, data_inverted in sorted(design.flops):
        cell, pins = instances[name]
        gate = clock_gate_of(design, pins)
        if gate is None or support[data] >> state & 1 or data < 2:
            continue
        outputs = [(pin, nets[0]) for pin, nets in pins.items() if nets and pin in held.Model(cells[cell]).outputs]
        enable = gates[gate].get("ENA", [])
        if len(outputs) == 1 and len(enable) == 1 and enable[0] > 1:
            break
    else:
        raise SystemExit("bad netlists: no gated flop without feedback")
    output_pin, output = outputs[0]
    _, output_inverted = held.Model(cells[cell]).outputs[output_pin]
    hold_cell = "INVx1_ASAP7_75t_L" if output_inverted != data_inverted else "BUFx2_ASAP7_75t_L"

    text = Path(netlist_path).read_text()
    escaped = name if held.PLAIN.match(name) else "\\" + name
    match = re.search(rf"^\s*{re.escape(cell)}\s+{re.escape(escaped)}\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"bad netlists: no instance {name}")
    start = match.start()
    end = text.index(";", start)
    statement, count = re.subn(r"\.D\(\s*[^()]*?\s*\)", ".D(held_fault_d)", text[start:end])
    if count != 1:
        raise SystemExit(f"bad netlists: no D pin on {name}")
    added = (f"  wire held_fault_d;\n  wire held_fault_q;\n  wire held_fault_off;\n"
             f"  {hold_cell} held_fault_copy (.A({reference(netlist, output)}), .Y(held_fault_q));\n"
             f"  INVx1_ASAP7_75t_L held_fault_enable (.A({reference(netlist, enable[0])}), .Y(held_fault_off));\n"
             f"  AO22x1_ASAP7_75t_L held_fault_mux (.A1({reference(netlist, enable[0])}), "
             f".A2({reference(netlist, data)}), .B1(held_fault_off), .B2(held_fault_q), .Y(held_fault_d));\n")
    text = text[:start] + statement + text[end:]
    last = text.rindex("endmodule")
    path = out / "feedback.v"
    path.write_text(text[:last] + added + text[last:])
    return name, path


def unreadable_case(netlist_path, out):
    text = Path(netlist_path).read_text()
    last = text.rindex("endmodule")
    path = out / "unreadable.v"
    path.write_text(text[:last] + "  assign {held_fault_a, held_fault_b} = 2'b01;\n" + text[last:])
    return path


def stale_allow(allow, out):
    path = out / "stale.allow"
    path.write_text(Path(allow).read_text() + "u_retired.count* kept for a register that no longer exists\n")
    return path


def run(case, liberty):
    command = ["python3", str(CHECK), "--netlist", str(case["netlist"]), "--allow", str(case["allow"]),
               "--liberty"] + liberty
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = result.stdout.splitlines()
    caught, line = case["judge"](result.returncode, lines)
    return case["name"], caught, result.returncode, line


def expect(pattern):
    """Judges a faulty case: exit 1 and a line that matches."""
    def judge(code, lines):
        found = [line for line in lines if re.search(pattern, line)]
        shown = found or [line for line in lines if line.startswith("ERROR")] or lines[-1:] or ["no output"]
        return code == 1 and bool(found), shown[0]
    return judge


def main():
    parser = argparse.ArgumentParser(description="Makes faulty copies of a netlist and of the allow list, and "
                                                 "expects the held-register check to fail on each.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--allow", default=str(held.ALLOW))
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = held.read_liberty(args.liberty)
    victim, feedback = feedback_case(args.netlist, cells, out)
    print(f"feedback: {victim} holds through held_fault_mux under its clock gate's enable")

    # The good netlist must not report the victim, or the feedback case proves
    # nothing. It may fail for other flops.
    def clean(code, lines):
        named = [line for line in lines if line in (f"HELD {victim}", f"listed {victim}")]
        summary = [line for line in lines if line.startswith("held registers:")]
        return code in (0, 1) and bool(summary) and not named, (named or summary or lines[-1:] or ["no output"])[0]

    cases = [
        {"name": "good", "netlist": args.netlist, "allow": args.allow, "judge": clean},
        {"name": "feedback", "netlist": feedback, "allow": args.allow, "judge": expect(rf"^HELD {re.escape(victim)}$")},
        {"name": "unreadable", "netlist": unreadable_case(args.netlist, out), "allow": args.allow,
         "judge": expect(r"^ERROR netlist: line \d+")},
        {"name": "stale_allow", "netlist": args.netlist, "allow": stale_allow(args.allow, out),
         "judge": expect(r"u_retired\.count\* matches no held flip-flop")},
    ]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda case: run(case, args.liberty), cases))

    missed = 0
    for name, caught, code, line in results:
        word = ("clean " if caught else "REPORTS") if name == "good" else ("caught" if caught else "MISSED")
        print(f"{word}  {name}: exit {code}, {line}")
        missed += not caught
    print(f"{len(results) - missed} of {len(results)} cases as expected")
    print("BAD NETLISTS PASS" if missed == 0 else "BAD NETLISTS FAIL")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
