#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/registers/unit
mkdir -p "$out"
cd "$root"

rtl=(rtl/beam_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv
     rtl/register_port.sv rtl/register_block.sv)
bench=tests/unit/tb_registers.sv

# LINT
# The bench file is read for its clock gate model only.
lint=(--lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --timescale 1ns/1ps)
verilator "${lint[@]}" --top-module register_port "${rtl[@]}" "$bench"
verilator "${lint[@]}" --top-module register_block "${rtl[@]}" "$bench"

# BUILD AND RUN
verilator --binary --timing -j 4 --assert -Wno-ZERODLY --timescale 1ns/1ps --top-module tb_registers \
  -Mdir "$out/obj" -o tb_registers "${rtl[@]}" "$bench" > "$out/build.log"
"$out/obj/tb_registers" | tee "$out/run.log"

grep -v "^- " "$out/run.log" | tail -n 1 | grep -qx "BENCH PASS"
