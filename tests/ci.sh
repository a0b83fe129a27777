#!/bin/bash
# Runs every check of continuous integration in turn and counts the outcomes.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 20 "$log" | sed 's/^/      /'
  fi
}

cases_current() {
  local fresh=$PWD/build/ci/cases
  rm -rf "$fresh"
  python3 model/gen_cases.py --out "$fresh" && diff -r tests/cases "$fresh"
}

# FUNCTION OF RELEASE 1.0
# The released RTL and bench no longer change, so their mutants and coverage
# are left to make signoff.
check signoff-function signoff run signoff/beam_decoder.toml --only lock,design,bench \
  --out build/signoff/ci-function -j 8
check model-self-test python3 model/beam_model.py --self-test
check cases-current cases_current
check unit-benches bash tests/unit/run_all.sh
check four-state-reset make bench-xstate

# FUNCTION OF RELEASE 1.1
# The patched copy of the sources, its bench with mutants and coverage, model,
# cases and unit benches.
check r11-sources make r11-src
check signoff-function-1.1 signoff run signoff/beam_decoder_1_1.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci-function-1.1 -j 8
check model-self-test-1.1 python3 build/r11/src/model/beam_model.py --self-test
check cases-current-1.1 make r11-cases-current
check unit-benches-1.1 make r11-unit
check four-state-reset-1.1 make r11-bench-xstate

# LAYOUT THROUGH ROUTING
check flow-place make place
check signoff-early make early
check flow-route make finish
check route-results make check-route
check layout-targets make targets
check layout-targets-fail make targets-bad
check scan-shift make scan-shift
check equivalence make equiv

# METAL-ONLY CHANGE OF RELEASE 1.1
# On the final database built above: the stage stops unless that base equals
# the released one, and the sign-off's frozen check compares the base layers.
check r11-synthesis make r11-synth
check r11-layout make r11-layout
check r11-base-layers signoff run signoff/beam_decoder_1_1.toml --only frozen --out build/signoff/ci-frozen-1.1 -j 4
check r11-base-digest-fail make r11-base-bad
check r11-layout-targets make r11-targets
check r11-scan-shift make r11-scan-shift
check r11-equivalence make r11-equiv
check r11-drop-flags-netlist make r11-bench-netlist NETLIST=build/r11/flow/final/beam_decoder.v

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
