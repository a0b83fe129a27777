#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/datapath/unit
seeds=${SEEDS:-"1 2 3"}
models=$root/tests/unit/backend_cells.sv

# PACKAGE COPY PER K
package_for() {
  local k=$1
  local dir=$out/k$k
  mkdir -p "$dir"
  sed "s/localparam int K = [0-9]*;/localparam int K = $k;/" "$root/rtl/beam_pkg.sv" > "$dir/beam_pkg.sv"
  grep -q "localparam int K = $k;" "$dir/beam_pkg.sv"
}

status=0
for k in 128 64 100; do
  package_for "$k"
  for unit in expansion shadow_bank; do
    sources=("$out/k$k/beam_pkg.sv" "$root/rtl/clock_gate.sv" "$models" "$root/rtl/$unit.sv")
    bench=$root/tests/unit/tb_$unit.sv

    # LINT
    verilator --lint-only --quiet -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module "$unit" "${sources[@]}"

    # BUILD
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module "tb_$unit" -Mdir "$out/k$k/$unit" -o tb \
      "${sources[@]}" "$bench" > "$out/k$k/$unit.build.log" 2>&1

    # RUN
    for seed in $seeds; do
      log=$out/k$k/$unit.seed$seed.log
      if ! "$out/k$k/$unit/tb" +seed="$seed" > "$log" 2>&1; then
        status=1
      fi
      echo "K=$k $unit seed=$seed: $(grep -E "^(K=|PASS|FAIL|MISS|%)" "$log" | head -n 4 | tr "\n" " ")"
    done
  done
done

exit $status
