#!/usr/bin/env bash
# Four-state check on damaged modules
#
# Each case compiles a damaged copy of one RTL module in place of the real
# one, and the four-state simulation must fail on it.
set -uo pipefail
project_dir="$(cd "$(dirname "$0")/../.." && pwd)"
work_dir="$project_dir/build/four_state_cases"
rm -rf "$work_dir"
mkdir -p "$work_dir"
passed=0
failed=0

# Copy FILE with a sed edit, and run the check on it, which must fail.
run_case() {
  local name="$1"
  local file="$2"
  local edit="$3"
  local copy="$work_dir/$name/$(basename "$file")"
  mkdir -p "$work_dir/$name"
  sed "$edit" "$project_dir/$file" >"$copy"
  echo "case $name: $file with '$edit'"
  if cmp -s "$project_dir/$file" "$copy"; then
    echo "case $name: failed, the edit changed nothing"
    failed=$((failed + 1))
    return
  fi
  "$project_dir/scripts/four_state.sh" --out "$work_dir/$name" --replace "$file=$copy" >"$work_dir/$name/check.log" 2>&1
  local status=$?
  grep -m 3 "FAIL at" "$work_dir/$name/check.log"
  if [ $status -ne 0 ] && tail -n 1 "$work_dir/$name/check.log" | grep -q "^four-state: FAIL" &&
     grep -q "^FOUR STATE FAIL" "$work_dir/$name/check.log"; then
    echo "case $name: passed (failed as expected)"
    passed=$((passed + 1))
  else
    echo "case $name: failed, the check did not catch it (see $work_dir/$name/check.log)"
    failed=$((failed + 1))
  fi
}

# leave apb_pslverr undriven
run_case pslverr_undriven rtl/fre_apb.sv '/assign apb_pslverr/d'

# drop the reset of the skid buffer's ready flop, so desc_ready is unknown in reset
run_case ready_without_reset rtl/fre_skid.sv '/in_ready_q *<= 1.b0;/d'

echo "four-state cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
