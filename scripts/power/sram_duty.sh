#!/usr/bin/env bash
# SRAM enable duty against access duty
set -euo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
reports=${POWER_REPORTS:-$project/build/reports/power}
work=${POWER_BUILD:-$project/build/power}/duty
mkdir -p "$reports" "$work"
cd "$project"

# extra sources go into the bench, for the failure case
extra=("$@")

# generate the cell models for the clock gates of the RTL
"$project/scripts/power/cell_models.sh" "$work/cell_models.v"

# build the RTL bench with the counters bound in
echo "duty: building the RTL bench with the SRAM counters"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module sram_duty_harness -j 3 --Mdir "$work/obj" \
      "$work/cell_models.v" tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v $rtl \
      tb/fre_packet.sv tb/fre_ref_model.sv tb/pauillac_fre_tb.sv \
      scripts/power/sram_duty_slice.sv scripts/power/sram_duty_hold.sv scripts/power/sram_duty_harness.sv \
      "${extra[@]}" > "$work/build.log" 2>&1; then
  echo "duty: FAIL the build failed, see $work/build.log"
  exit 1
fi

# run the workload once for its window, then count inside it
run() {
  local log=$1
  shift
  "$work/obj/Vsram_duty_harness" +test=workload +period_ns=1.0 "$@" > "$log" 2>&1 || true
  if ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    echo "duty: FAIL the workload run did not pass, see $log"
    exit 1
  fi
}
echo "duty: workload run to find the window"
run "$work/window.log"
from_ns=$(sed -n 's/^FIGURE window_start_ns //p' "$work/window.log")
to_ns=$(sed -n 's/^FIGURE window_end_ns //p' "$work/window.log")
if [ -z "$from_ns" ] || [ -z "$to_ns" ]; then
  echo "duty: FAIL the workload run printed no window"
  exit 1
fi
echo "duty: workload run counting from $from_ns to $to_ns ns"
run "$work/workload.log" +from_ns="$from_ns" +to_ns="$to_ns"

# compare the duties and derive the power for static IR
# Each macro draws 0.1 mW disabled and 3 mW at full access rate, linear in
# between, so P = 0.1 + 2.9 x enable duty (mW).
grep '^SRAM ' "$work/workload.log" | awk -v expected=65 -v report="$reports/sram_duty.txt" '
  {
    name = $2
    sub(/^.*\.dut\./, "", name)
    sub(/\.u_duty(\.unnamedblk[0-9]+)?/, "", name)
    if (name == "u_seq")
      name = "u_seq.hold"
    for (field = 3; field < NF; field += 2)
      value[$field] = $(field + 1)
    enable = value["enabled"] / value["cycles"]
    access = value["needed"] / value["cycles"]
    power = 0.1 + 2.9 * enable
    total += power
    count++
    verdict = (value["enabled"] == value["needed"]) ? "equal" : "DIFFERENT"
    if (verdict != "equal")
      misses++
    line = sprintf("%-18s %6d cycles  enable %7.3f%%  access %7.3f%%  (%d enabled, %d needed)  %6.3f mW  %s",
                   name, value["cycles"], 100 * enable, 100 * access, value["enabled"], value["needed"], power, verdict)
    print "duty: " line
    print line > report
  }
  END {
    printf "duty: %d SRAMs draw %.2f mW for static IR\n", count, total
    printf "FIGURE sram_power_mw %.3f\n", total
    if (count != expected) {
      printf "duty: FAIL %d SRAMs counted, %d expected\n", count, expected
      exit 1
    }
    if (misses > 0) {
      printf "duty: FAIL %d SRAMs have an enable duty other than their access duty\n", misses
      exit 1
    }
    printf "duty: PASS every SRAM has its enable duty equal to its access duty\n"
  }' | tee "$reports/sram_duty.log"
