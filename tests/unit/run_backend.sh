#!/usr/bin/env bash
# Builds and runs the traceback and base packer unit testbenches.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/backend/unit
mkdir -p "$out"

run_bench() {
  local name=$1
  shift
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$name" --Mdir "$out/$name" -o "$name" \
    rtl/beam_pkg.sv tests/unit/backend_cells.sv "$@" "tests/unit/$name.sv" >"$out/$name.build.log" 2>&1 \
    || { echo "FAIL $name: build, see $out/$name.build.log"; return 1; }

  if ! "$out/$name/$name" +verilator+seed+1 >"$out/$name.log" 2>&1 || ! grep -q "^BENCH PASS" "$out/$name.log"; then
    echo "FAIL $name, see $out/$name.log"
    return 1
  fi
  grep -v "^- " "$out/$name.log" | sed "s/^/  /"

  # The checker must catch a deliberately wrong expectation.
  if "$out/$name/$name" +wrong_expectation >"$out/$name.wrong.log" 2>&1; then
    echo "FAIL $name: a wrong expectation passed"
    return 1
  fi
  echo "PASS $name (and it fails on a wrong expectation)"
}

status=0
run_bench tb_traceback tb/macros/fakeram7_256x256.sv rtl/clock_gate.sv rtl/sram_256x256.sv rtl/traceback.sv || status=1
if [ -f tests/unit/tb_base_packer.sv ]; then
  run_bench tb_base_packer rtl/clock_gate.sv rtl/base_packer.sv || status=1
else
  echo "FAIL tb_base_packer: missing"
  status=1
fi
exit $status
