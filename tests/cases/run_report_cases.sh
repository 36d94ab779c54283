#!/usr/bin/env bash
# Report scripts on bad inputs

# Each script must fail on its damaged input, for the reason that its case
# names. The arguments select cases, and all run by default.
set -uo pipefail
cases_dir="$(cd "$(dirname "$0")" && pwd)"
project_dir="$(cd "$cases_dir/../.." && pwd)"

# SLICE_DB and TOP_DB override the placed databases
results="$project_dir/build/flow/results/asap7"
slice_db="${SLICE_DB:-$results/fre_slice/base/3_place.odb}"
top_db="${TOP_DB:-$results/pauillac_fre/base/3_place.odb}"
scratch="$(mktemp -d)"
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# Run one case: name, expected text, command...
run_case() {
  local name="$1" expected="$2"
  shift 2
  echo "$name: running"
  "$@" >"$scratch/$name.log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL)" "$scratch/$name.log" | sed "s/^/$name:   /"
  if [ "$status" -ne 0 ] && grep -q "^FAIL: .*$expected" "$scratch/$name.log"; then
    echo "$name: failed as expected"
    passed=$((passed + 1))
  else
    echo "$name: FAIL: exit status $status, and '$expected' expected"
    tail -5 "$scratch/$name.log"
    failed=$((failed + 1))
  fi
}

selected="${*:-vt_share utilization bump_sources flat_timing flat_timing_slew}"
for case_name in $selected; do
  case "$case_name" in
    vt_share)
      run_case vt_share "SLVT share over 28%" \
        tclsh "$project_dir/scripts/vt_share.tcl" --slice "$slice_db" --top "$top_db" \
        --edit "$cases_dir/vt_share_bad.tcl" --out "$scratch" ;;
    utilization)
      run_case utilization "utilization over 70%" \
        tclsh "$project_dir/scripts/utilization.tcl" --slice "$slice_db" --top "$top_db" \
        --edit "$cases_dir/utilization_bad.tcl" --out "$scratch" ;;
    bump_sources)
      run_case bump_sources "VSS has no M9 strap" \
        tclsh "$project_dir/scripts/bump_sources.tcl" --top "$top_db" \
        --edit "$cases_dir/bump_sources_bad.tcl" --output "$scratch/bumps.toml" ;;
    flat_timing)
      run_case flat_timing "negative setup slack in func slow, negative hold slack in func slow" \
        tclsh "$project_dir/scripts/flat_timing.tcl" --slice "$slice_db" --top "$top_db" \
        --modes func --corners slow --clocks ideal --mismatch warn \
        --sdc "func=$cases_dir/flat_timing_tight.sdc" \
        --out "$scratch/flat_timing" ;;
    flat_timing_slew)
      run_case flat_timing_slew "slice inputs over their slew limit in func slow, [0-9]* slice outputs over their slew limit in func slow, [0-9]* slice outputs over their capacitance limit in func slow" \
        tclsh "$project_dir/scripts/flat_timing.tcl" --slice "$slice_db" --top "$top_db" \
        --modes func --corners slow --clocks ideal --mismatch warn \
        --sdc "func=$cases_dir/flat_timing_slew.sdc" \
        --out "$scratch/flat_timing_slew" ;;
    *)
      echo "unknown case $case_name"
      failed=$((failed + 1)) ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
