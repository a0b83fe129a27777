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

# FUNCTION
check signoff-function signoff run signoff/beam_decoder.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci-function -j 8
check model-self-test python3 model/beam_model.py --self-test
check cases-current cases_current
check unit-benches bash tests/unit/run_all.sh
check four-state-reset make bench-xstate

# LAYOUT THROUGH ROUTING
check flow-place make place
check signoff-early make early
check flow-route make finish
check route-results make check-route
check layout-targets make targets
check layout-targets-fail make targets-bad
check scan-shift make scan-shift
check equivalence make equiv

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
