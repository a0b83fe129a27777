#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/control/unit
mkdir -p "$out"
cells=tests/unit/backend_cells.sv
common=("$cells" rtl/clock_gate.sv)
loader=(tb/macros/fakeram7_64x256.sv tb/macros/fakeram7_128x64.sv rtl/sram_64x256.sv rtl/sram_128x64.sv rtl/score_loader.sv)
sequencer=(rtl/step_sequencer.sv)

# LINT
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module score_loader \
  rtl/beam_pkg.sv rtl/clock_gate.sv rtl/sram_64x256.sv rtl/sram_128x64.sv rtl/score_loader.sv \
  --bbox-unsup -Wno-DECLFILENAME tb/macros/fakeram7_64x256.sv tb/macros/fakeram7_128x64.sv "$cells"
verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module step_sequencer \
  rtl/beam_pkg.sv rtl/clock_gate.sv rtl/step_sequencer.sv "$cells"
echo "PASS lint"

# PACKAGE COPY FOR K = 64
mkdir -p "$out/k64"
sed "s/localparam int K = [0-9]*;/localparam int K = 64;/" rtl/beam_pkg.sv >"$out/k64/beam_pkg.sv"
grep -q "localparam int K = 64;" "$out/k64/beam_pkg.sv"

# BUILD AND RUN
# Each bench must also fail once against a deliberately wrong expectation.
run_bench() {
  local name=$1
  local k=$2
  shift 2
  local package=rtl/beam_pkg.sv
  local dir=$out/$name
  if [ "$k" != 128 ]; then
    package=$out/k$k/beam_pkg.sv
    dir=$out/k$k/$name
  fi
  verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$name" --Mdir "$dir" -o "$name" \
    "$package" "${common[@]}" "$@" "tests/unit/$name.sv" >"$dir.build.log" 2>&1 \
    || { echo "FAIL $name at K = $k: build, see $dir.build.log"; return 1; }

  if ! "$dir/$name" +verilator+seed+1 >"$dir.log" 2>&1 || ! grep -q "^BENCH PASS" "$dir.log"; then
    echo "FAIL $name at K = $k, see $dir.log"
    return 1
  fi
  grep -v "^- " "$dir.log" | sed "s/^/  /"

  if [ "$k" = 128 ]; then
    if "$dir/$name" +verilator+seed+1 +wrong_expectation >"$dir.wrong.log" 2>&1; then
      echo "FAIL $name: a wrong expectation passed"
      return 1
    fi
    echo "PASS $name at K = $k (and it fails on a wrong expectation)"
  else
    echo "PASS $name at K = $k"
  fi
}

status=0
for k in 128 64; do
  run_bench tb_score_loader "$k" "${loader[@]}" || status=1
  if [ -f tests/unit/tb_step_sequencer.sv ]; then
    run_bench tb_step_sequencer "$k" "${sequencer[@]}" || status=1
  else
    echo "FAIL tb_step_sequencer: missing"
    status=1
  fi
done
exit $status
