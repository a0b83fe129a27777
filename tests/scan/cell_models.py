#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
FLAVOURS = ["LVT", "SLVT"]


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def yosys(commands, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", "; ".join(commands)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        sys.exit(f"cell models: synthesis tool failed, see {log}\n{result.stdout[-2000:]}")


# CLOCK GATES
# Yosys reads no clock gate from Liberty, so each gate gets a model here: a latch
# that is open while the clock is low, then an AND with the clock.
def clock_gate_model(name, text):
    pins = {}
    for pin, body in re.findall(r"pin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n\s*\}", text, re.S):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[pin] = direction.group(1) if direction else None
    wanted = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
    if any(pins.get(pin) != direction for pin, direction in wanted.items()):
        sys.exit(f"cell models: clock gate {name} has pins {pins}, not CLK, ENA, SE and GCLK")
    return "\n".join([
        f"module {name} (CLK, ENA, SE, GCLK);",
        "  input CLK;",
        "  input ENA;",
        "  input SE;",
        "  output GCLK;",
        "  reg enable_latched;",
        "  always @*",
        "    if (!CLK) enable_latched = ENA | SE;",
        "  assign GCLK = CLK & enable_latched;",
        "endmodule",
        ""])


def clock_gates(path):
    text = read_text(path)
    models = []
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
        if not kind:
            continue
        if kind.group(1) != "latch_posedge_precontrol":
            sys.exit(f"cell models: clock gate {match.group(1)} is {kind.group(1)}, which has no model here")
        models.append(clock_gate_model(match.group(1), body))
    return models


def main():
    parser = argparse.ArgumentParser(description="Writes simulation models of the kit's cells and macros from Liberty.")
    parser.add_argument("out", help="folder for cells.v, clock_gates.v and macros.v")
    args = parser.parse_args()

    library = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Logic functions are the same at every corner, so the typical files serve.
    cells = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            found = sorted(library.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if len(found) != 1:
                sys.exit(f"cell models: {len(found)} Liberty files for {group} {flavour} in {library}")
            cells += found

    # STANDARD CELLS
    reads = [f"read_liberty -ignore_miss_func {path}" for path in cells]
    yosys(reads + [f"write_verilog -noattr {out / 'cells.v'}"], out / "cells.log")

    gates = []
    for path in cells:
        gates += clock_gates(path)
    (out / "clock_gates.v").write_text("\n".join(gates))

    # MACROS
    # Ports only: scan shift never reads a macro.
    macros = json.loads((ROOT / "design.json").read_text())["macros"]
    reads = [f"read_liberty -lib {library / (name + '.lib')}" for name in macros]
    yosys(reads + [f"write_verilog -noattr -blackboxes {out / 'macros.v'}"], out / "macros.log")

    print(f"cell models: {len(cells)} Liberty files, {len(gates)} clock gates, {len(macros)} macros in {out}")


if __name__ == "__main__":
    main()
