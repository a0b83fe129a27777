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

# FUNCTION OF RELEASE 1.0.1
# Release 1.0's bench with the run base_reset, on the mended sources. The
# released RTL and bench no longer change, so their mutants and coverage are
# left to make signoff-1.0.1.
check r101-sources make r101-src
check signoff-function-1.0.1 signoff run signoff/beam_decoder_1_0_1.toml --only lock,design,bench \
  --out build/signoff/ci-function-1.0.1 -j 8
check model-self-test python3 model/beam_model.py --self-test
check cases-current cases_current
check unit-benches-1.0.1 make r101-unit
check four-state-reset-1.0.1 make r101-bench-xstate

# FUNCTION OF RELEASE 1.1.1
# Release 1.1's bench with the run base_reset, its model, cases and unit
# benches, on the mended sources, with mutants and coverage left to make
# signoff-1.1.1.
check r111-sources make r111-src
check signoff-function-1.1.1 signoff run signoff/beam_decoder_1_1_1.toml --only lock,design,bench \
  --out build/signoff/ci-function-1.1.1 -j 8
check model-self-test-1.1.1 python3 build/r111/src/model/beam_model.py --self-test
check cases-current-1.1.1 make r111-cases-current
check unit-benches-1.1.1 make r111-unit
check four-state-reset-1.1.1 make r111-bench-xstate

# Release 1.0's layout is routed again beside release 1.2's checks below.
make finish > build/ci/flow-route-job.log 2>&1 &
flow_job=$!

# FUNCTION OF THE GRADE'S RELEASE 1.1.1
# Release 1.1.1's bench on the grade's mended sources at 750 ps. Its mutants,
# coverage and layout are left to make signoff-1333-1.1.1.
check g111-sources make g111-src
check signoff-function-1333-1.1.1 signoff run signoff/beam_decoder_1333_1_1_1.toml --only lock,design,bench \
  --out build/signoff/ci-function-1333-1.1.1 -j 8
check four-state-reset-1333-1.1.1 make g111-bench-xstate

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

# RELEASES 1.0.1 AND 1.1.1
# Release 1.2 shares the flow's scripts, so release 1.0 is routed again and its
# components must equal the released ones. Releases 1.0.1 and 1.1.1 are then
# made from it by their metal-only changes, and their final layouts and
# netlists must equal the released ones. Their own layout checks are left to
# make signoff, since equal layouts leave them nothing new to find.
check flow-route finished "$flow_job" build/ci/flow-route-job.log
check route-results make check-route
check base-digest make r11-base-check
check r101-layout make r101-layout-check
check r111-layout make r111-layout-check

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
