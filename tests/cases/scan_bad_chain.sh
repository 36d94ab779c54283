#!/usr/bin/env bash
# Scan shift check on damaged netlists
#
# Usage: tests/cases/scan_bad_chain.sh SLICE.odb
# Each case damages a copy of the slice database, and the scan shift
# simulation must fail on it.
set -uo pipefail
project_dir="$(cd "$(dirname "$0")/../.." && pwd)"
work_dir="$project_dir/build/scan_cases"
if [ $# -ne 1 ] || [ ! -f "$1" ]; then
  echo "usage: $0 SLICE.odb"
  echo "scan cases: 0 passed, 1 failed"
  exit 1
fi
database="$1"
rm -rf "$work_dir"
mkdir -p "$work_dir"
passed=0
failed=0

# Judge one run of the scan shift script, which must fail.
expect_failure() {
  local name="$1"
  local log="$2"
  local status="$3"
  grep -E "FAIL|failed" "$log" | grep -v "^scan shift: FAIL$" | head -n 4
  if [ "$status" -ne 0 ] && tail -n 1 "$log" | grep -q "^scan shift: FAIL$"; then
    echo "case $name: passed (failed as expected)"
    passed=$((passed + 1))
  else
    echo "case $name: failed, the damage was not caught (see $log)"
    failed=$((failed + 1))
  fi
}

# damage a copy of the database, then shift through it
for name in swap_scan_inputs flop_enable_low gate_test_enable_low gate_closed scan_out_gate_low scan_out_ungated scan_in_functional_load; do
  echo "case $name: damaging a copy of $database"
  mkdir -p "$work_dir/$name"
  SCAN_DB="$database" SCAN_CASE="$name" SCAN_COPY="$work_dir/$name/damaged.odb" \
    openroad -no_init -no_splash -exit "$project_dir/tests/cases/scan_bad_chain.tcl" >"$work_dir/$name/damage.log" 2>&1
  if [ $? -ne 0 ] || [ ! -f "$work_dir/$name/damaged.odb" ]; then
    echo "case $name: failed, the damage could not be applied (see $work_dir/$name/damage.log)"
    failed=$((failed + 1))
    continue
  fi
  grep "^case:" "$work_dir/$name/damage.log"
  "$project_dir/scripts/scan_shift.sh" --out "$work_dir/$name/run" "$work_dir/$name/damaged.odb" >"$work_dir/$name/shift.log" 2>&1
  expect_failure "$name" "$work_dir/$name/shift.log" $?
done

# a database that is not there
echo "case missing_database: no such file"
"$project_dir/scripts/scan_shift.sh" --out "$work_dir/missing/run" "$work_dir/missing/none.odb" >"$work_dir/missing.log" 2>&1
expect_failure missing_database "$work_dir/missing.log" $?

echo "scan cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
