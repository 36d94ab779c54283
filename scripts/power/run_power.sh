#!/usr/bin/env bash
# Power of the idle, 25% load and full-load runs on the final netlists
set -euo pipefail

if [ $# -ne 2 ] && [ $# -ne 4 ]; then
  echo "usage: $0 TOP_NETLIST.v SLICE_NETLIST.v [TOP.spef SLICE.spef]" >&2
  exit 2
fi
top_netlist=$(realpath "$1")
slice_netlist=$(realpath "$2")
top_spef=""
slice_spef=""
if [ $# -eq 4 ]; then
  top_spef=$(realpath "$3")
  slice_spef=$(realpath "$4")
fi

project=$(cd "$(dirname "$0")/../.." && pwd)
reports=${POWER_REPORTS:-$project/build/reports/power}
work=${POWER_BUILD:-$project/build/power}/gate
runs="workload idle load25"
mkdir -p "$reports" "$work/activity"
cd "$project"
start=$SECONDS

fail() {
  echo "power: FAIL $*"
  exit 1
}

# check the inputs
for file in "$top_netlist" "$slice_netlist" $top_spef $slice_spef; do
  [ -f "$file" ] || fail "missing input $file"
done
if [ -z "$top_spef" ]; then
  echo "power: no parasitics given, so the figures leave out wire capacitance"
fi

# generate the cell models
"$project/scripts/power/cell_models.sh" "$work/cell_models.v"
bench="tb/fre_packet.sv tb/fre_ref_model.sv tb/pauillac_fre_tb.sv scripts/power/power_harness.sv"
macros="tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v"

# build the RTL bench, which gives each run's window
echo "power: building the RTL bench for the windows"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module power_harness -j 3 --Mdir "$work/rtl" \
  "$work/cell_models.v" $macros $rtl $bench > "$work/rtl_build.log" 2>&1 ||
  fail "the RTL build failed, see $work/rtl_build.log"

# trace the netlists alone
# The bench's own variables and the SRAM arrays stay out of the trace.
ram_line=$(grep -n 'reg \[63:0\] mem' tb/models/fakeram_256x64.v | cut -d: -f1)
file_line=$(grep -n 'reg \[63:0\] mem' tb/models/fakeregfile_64x64.v | cut -d: -f1)
{
  echo '`verilator_config'
  for file in $bench; do
    echo "tracing_off -file \"$project/$file\""
  done
  echo "tracing_off -file \"$project/tb/models/fakeram_256x64.v\" -lines $ram_line"
  echo "tracing_off -file \"$project/tb/models/fakeregfile_64x64.v\" -lines $file_line"
} > "$work/trace.vlt"

# build the gate-level bench
echo "power: building the gate-level bench (several minutes)"
build_start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps --trace-saif -Wno-fatal -Wno-lint -Wno-style \
  --top-module power_harness -j 3 --Mdir "$work/obj" "$work/trace.vlt" \
  "$work/cell_models.v" $macros "$slice_netlist" "$top_netlist" $bench > "$work/build.log" 2>&1 ||
  fail "the gate-level build failed, see $work/build.log"
echo "power: built in $((SECONDS - build_start)) s"

# simulate each run over its window
for run in $runs; do
  "$work/rtl/Vpower_harness" +test=$run +period_ns=1.0 > "$work/rtl_$run.log" 2>&1 || true
  grep -q '^BENCH PASS' "$work/rtl_$run.log" || fail "the RTL $run run did not pass, see $work/rtl_$run.log"
  from_ns=$(sed -n 's/^FIGURE window_start_ns //p' "$work/rtl_$run.log")
  to_ns=$(sed -n 's/^FIGURE window_end_ns //p' "$work/rtl_$run.log")
  [ -n "$from_ns" ] && [ -n "$to_ns" ] || fail "the RTL $run run printed no window"

  echo "power: $run on the netlists, activity from $from_ns to $to_ns ns"
  run_start=$SECONDS
  log=$work/gate_$run.log
  timeout 3600 "$work/obj/Vpower_harness" +test=$run +period_ns=1.0 \
    +activity="$work/$run.raw.saif" +from_ns="$from_ns" +to_ns="$to_ns" > "$log" 2>&1 || true
  if grep -q 'BENCH FAIL\|%Error' "$log"; then
    fail "the $run run failed on the netlists, see $log"
  fi
  [ "$(sed -n 's/^FIGURE window_start_ns //p' "$log")" = "$from_ns" ] &&
    [ "$(sed -n 's/^FIGURE window_end_ns //p' "$log")" = "$to_ns" ] &&
    grep -q '^HARNESS activity to' "$log" ||
    fail "the $run window on the netlists differs from the RTL's, see $log"
  echo "power: $run simulated in $((SECONDS - run_start)) s"

  # count the file's times over the window alone
  # The simulator counts each net's time at 0 from time 0, so the duration
  # becomes the window and the time at 0 the rest of it.
  awk -v window="$(awk -v from="$from_ns" -v to="$to_ns" 'BEGIN { printf "%d", (to - from) * 1000 + 0.5 }')" '
    /^\(DURATION / { print "(DURATION " window ")"; next }
    /\(T0 [0-9]+\) \(T1 [0-9]+\)/ {
      match($0, /\(T1 [0-9]+\)/)
      high = substr($0, RSTART + 4, RLENGTH - 5)
      sub(/\(T0 [0-9]+\)/, "(T0 " (window - high) ")")
    }
    { print }' "$work/$run.raw.saif" > "$work/activity/$run.saif"
  rm -f "$work/$run.raw.saif"
done

# report the power of the three runs in one session
echo "power: reporting with sta (several minutes)"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export POWER_PROJECT=$project
export POWER_TOP_NETLIST=$top_netlist
export POWER_SLICE_NETLIST=$slice_netlist
export POWER_TOP_SPEF=$top_spef
export POWER_SLICE_SPEF=$slice_spef
export POWER_RUNS=$runs
export POWER_ACTIVITY_DIR=$work/activity
export POWER_REPORTS=$reports
export POWER_SUMMARY=$reports/power_summary.txt
sta -no_splash -threads 3 -exit "$project/scripts/power/report_power.tcl" > "$reports/sta.log" 2>&1 ||
  { grep '^power:' "$reports/sta.log"; fail "sta stopped, see $reports/sta.log"; }
grep '^power:' "$reports/sta.log"

# judge the ratios
echo "power: finished in $((SECONDS - start)) s"
tclsh "$project/scripts/power/power_ratios.tcl" "$POWER_SUMMARY" | tee "$reports/power.log"
