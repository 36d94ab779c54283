#!/usr/bin/env bash
# Floorplan check on a damaged slice
#
# Usage: run_floorplan_cases.sh MAKE-COMMAND...
# The arguments are the flow's make command for the slice, as flow/Makefile
# passes it. The check must fail, and name each damage.
set -uo pipefail
cases_dir="$(cd "$(dirname "$0")" && pwd)"
project_dir="$(cd "$cases_dir/../.." && pwd)"
log="$(mktemp)"

echo "floorplan check: damaged slice (tests/cases/floorplan_bad_slice.tcl)"
"$@" run RUN_SCRIPT="$project_dir/scripts/check_floorplan.tcl" RUN_LOG_NAME_STEM=check_floorplan_bad \
  CHECK_EDIT="$cases_dir/floorplan_bad_slice.tcl" >"$log" 2>&1
status=$?
grep -E "^(pass|FAIL):" "$log"

failed=0
if [ "$status" -eq 0 ]; then
  echo "FAIL: the check passed a damaged slice"
  failed=1
fi
for expected in "row pin edges" "signal pins on M4" "chains intact"; do
  if grep -q "^FAIL: .*$expected" "$log"; then
    echo "caught: $expected"
  else
    echo "FAIL: the check missed '$expected'"
    failed=1
  fi
done
rm -f "$log"

if [ "$failed" -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
