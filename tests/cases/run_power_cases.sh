#!/usr/bin/env bash
# Power, gating and SRAM duty checks on bad inputs
#
# Usage: run_power_cases.sh TOP_NETLIST.v SLICE_NETLIST.v
# Each check must fail on its bad input.
set -uo pipefail
cases_dir="$(cd "$(dirname "$0")" && pwd)"
project_dir="$(cd "$cases_dir/../.." && pwd)"
work="$project_dir/build/power/cases"
mkdir -p "$work"
if [ $# -ne 2 ]; then
  echo "usage: $0 TOP_NETLIST.v SLICE_NETLIST.v" >&2
  exit 2
fi

passed=0
failed=0
expect_failure() {
  local name=$1
  local log=$2
  local expected=$3
  shift 3
  echo "case $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "case $name: FAIL the check passed a bad input, see $log"
    failed=$((failed + 1))
  elif ! grep -q "$expected" "$log"; then
    echo "case $name: FAIL the check failed without '$expected', see $log"
    failed=$((failed + 1))
  else
    grep -m1 "$expected" "$log"
    echo "case $name: failed as expected"
    passed=$((passed + 1))
  fi
}

# bypass every clock gate of the slice
# Each gate becomes a buffer from its clock to its output, so the slice's
# flops see the free-running clock.
awk '/^ ICG[A-Za-z0-9_]* / { gate = 1; text = "" }
     gate { text = text $0
            if ($0 ~ /\);$/) {
              split(text, word, " ")
              match(text, /\.CLK\([^)]*\)/); clock = substr(text, RSTART + 5, RLENGTH - 6)
              match(text, /\.GCLK\([^)]*\)/); gated = substr(text, RSTART + 6, RLENGTH - 7)
              printf " BUFx2_ASAP7_75t_R %s (.A(%s), .Y(%s));\n", word[2], clock, gated
              gate = 0
            }
            next }
     { print }' "$2" > "$work/slice_bypassed.v"
echo "case gating: $(grep -c '^ ICG' "$2") clock gates of the slice replaced by buffers"
expect_failure gating "$work/gating.log" "gating: FAIL" \
  env POWER_REPORTS="$work/reports" "$project_dir/scripts/power/gating_share.sh" "$1" "$work/slice_bypassed.v"

# forge idle power at 30% of full load
expect_failure ratios "$work/ratios.log" "power: FAIL idle" \
  tclsh "$project_dir/scripts/power/power_ratios.tcl" "$cases_dir/power_forged_summary.txt"

# hold one bank enabled in every cycle
expect_failure duty "$work/duty.log" "u_slice_0.bank0 .*DIFFERENT" \
  env POWER_REPORTS="$work/reports" POWER_BUILD="$work" \
  "$project_dir/scripts/power/sram_duty.sh" "$cases_dir/sram_always_enabled.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
