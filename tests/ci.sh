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

# A job started in the background counts as a check once it has ended.
finished() {
  local pid=$1 log=$2
  wait "$pid"
  local status=$?
  cat "$log"
  return $status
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
# Frozen too: its bench, model, cases and unit benches, with its mutants and
# coverage left to make signoff.
check r11-sources make r11-src
check signoff-function-1.1 signoff run signoff/beam_decoder_1_1.toml --only lock,design,bench \
  --out build/signoff/ci-function-1.1 -j 8
check model-self-test-1.1 python3 build/r11/src/model/beam_model.py --self-test
check cases-current-1.1 make r11-cases-current
check unit-benches-1.1 make r11-unit
check four-state-reset-1.1 make r11-bench-xstate

# Release 1.0's layout is routed again beside release 1.2's checks below.
make finish > build/ci/flow-route-job.log 2>&1 &
flow_job=$!

# FUNCTION OF THE 1.333 GHZ GRADE
# Release 1.1's bench on the grade's sources at 750 ps. The grade is released,
# so its mutants, coverage and layout are left to make signoff.
check g1333-sources make g1333-src
check signoff-function-1333 signoff run signoff/beam_decoder_1333.toml --only lock,design,bench \
  --out build/signoff/ci-function-1333 -j 8
check four-state-reset-1333 make g1333-bench-xstate

# FUNCTION OF RELEASE 1.2
# Release 1.1's bench on release 1.2's sources, with mutants and coverage.
check r12-sources make r12-src
check signoff-function-1_2 signoff run signoff/beam_decoder_1_2.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci-function-1_2 -j 8
check unit-benches-1_2 make r12-unit
check four-state-reset-1_2 make r12-bench-xstate

# LAYOUT OF RELEASE 1.2 THROUGH ROUTING
check r12-flow-place make r12-place
check r12-signoff-early make r12-early
check r12-flow-route make r12-finish
check r12-route-results make r12-check-route
check r12-layout-targets make r12-targets
check r12-layout-targets-fail make r12-targets-bad
check r12-scan-shift make r12-scan-shift
check r12-equivalence make r12-equiv

# RELEASE 1.0'S LAYOUT
# Release 1.2 shares the flow's scripts, so release 1.0 is routed again and its
# components must equal the released ones. Its own layout checks are left to
# make signoff, since an equal digest leaves them nothing new to find.
check flow-route finished "$flow_job" build/ci/flow-route-job.log
check route-results make check-route
check base-digest make r11-base-check

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
