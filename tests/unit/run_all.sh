#!/bin/bash
# Runs every unit testbench; exits non-zero if any of them misses.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
status=0
for unit in list datapath control backend registers; do
  if bash "$here/run_$unit.sh" > /dev/null 2>&1; then
    echo "unit $unit: pass"
  else
    echo "unit $unit: FAIL (rerun tests/unit/run_$unit.sh)"
    status=1
  fi
done
exit $status
