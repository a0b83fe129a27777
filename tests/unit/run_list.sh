#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/list/unit
cycles=${1:-20000}
rtl=("$root/rtl/clock_gate.sv" "$root/rtl/candidate_sort.sv" "$root/rtl/survivor_list.sv")
bench=$root/tests/unit/tb_survivor_list.sv

# PACKAGE COPY PER K
package_for() {
  local k=$1
  local dir=$out/k$k
  mkdir -p "$dir"
  sed "s/localparam int K = [0-9]*;/localparam int K = $k;/" "$root/rtl/beam_pkg.sv" > "$dir/beam_pkg.sv"
  grep -q "localparam int K = $k;" "$dir/beam_pkg.sv"
}

# LINT
for k in 128 64; do
  package_for "$k"
  for top in candidate_sort survivor_list; do
    verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$top" \
      "$out/k$k/beam_pkg.sv" "${rtl[@]}" "$bench"
  done
done

# BUILD AND RUN
status=0
for k in 128 64; do
  verilator --binary --timing --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module tb_survivor_list -Mdir "$out/k$k/obj" -o tb \
    "$out/k$k/beam_pkg.sv" "${rtl[@]}" "$bench" > "$out/k$k/build.log"
  for seed in 1 2 3; do
    if ! "$out/k$k/obj/tb" +seed=$seed +cycles=$cycles +verilator+rand+reset+2 +verilator+seed+$seed > "$out/k$k/seed$seed.log" 2>&1; then
      status=1
    fi
    echo "K=$k seed=$seed: $(grep -h -e inserts -e BENCH "$out/k$k/seed$seed.log" | tr "\n" " ")"
  done
done

# The bench must notice a reference that breaks ties the wrong way.
if "$out/k128/obj/tb" +seed=1 +cycles=$cycles +wrong_ref > "$out/k128/wrong_ref.log" 2>&1; then
  echo "wrong reference was not caught"
  status=1
else
  echo "wrong reference caught: $(grep -c '^MISS' "$out/k128/wrong_ref.log") misses"
fi

exit $status
