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
threads=${POWER_THREADS:-4}
rm -rf "$work/activity" "$work/ports"
mkdir -p "$reports" "$work/activity" "$work/ports"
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

# generate the cell models, the slice port recorder, the slice stub and the replay bench
"$project/scripts/power/cell_models.sh" "$work/cell_models.v"
python3 "$project/scripts/power/slice_ports.py" "$top_netlist" "$slice_netlist" \
  "$work/slice_record.sv" "$work/slice_replay.sv" "$work/slice_stub.sv" || fail "the slice ports could not be read"
python3 "$project/scripts/power/cell_units.py" "$top_netlist" pauillac_fre "$work/top_units.txt" ||
  fail "the units of the top's cells could not be read"
python3 "$project/scripts/power/cell_units.py" "$slice_netlist" fre_slice "$work/slice_units.txt" ||
  fail "the units of the slice's cells could not be read"
slices=$(sed -n 's/^  \.slice_\([0-9]*\)_in(.*/\1/p' "$work/slice_record.sv")
slice_names=($(sed -n 's/^ fre_slice \([^ ]*\) (.*/\1/p' "$top_netlist"))
bench="tb/fre_packet.sv tb/fre_ref_model.sv tb/pauillac_fre_tb.sv scripts/power/power_harness.sv"
macros="tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v"
models="$work/cell_models.v $macros"
options="--binary --timing --timescale 1ns/1ps --threads 1 -Wno-fatal -Wno-lint -Wno-style"
fast="-MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0"

# switch tracing off outside the traced netlists
# Tracing is switched off around the full bench's instance of the design,
# since switching off a file also hides every instance that it contains. The
# recorder and the slice stubs are not traced either, so the top's activity
# holds the top's own cells and nets alone.
ram_line=$(grep -n 'reg \[63:0\] mem' tb/models/fakeram_256x64.v | cut -d: -f1)
file_line=$(grep -n 'reg \[63:0\] mem' tb/models/fakeregfile_64x64.v | cut -d: -f1)
read -r dut_first dut_last < <(awk '/^ *pauillac_fre +dut *\(/ { first = NR }
  first && /\);/ { print first, NR; exit }' tb/pauillac_fre_tb.sv)
[ -n "$dut_last" ] || fail "no instance of pauillac_fre in tb/pauillac_fre_tb.sv"
{
  echo '`verilator_config'
  echo "tracing_off -file \"*tb/models/fakeram_256x64.v\" -lines $ram_line"
  echo "tracing_off -file \"*tb/models/fakeregfile_64x64.v\" -lines $file_line"
} > "$work/replay.vlt"
{
  cat "$work/replay.vlt"
  echo 'tracing_off -file "*tb/fre_packet.sv"'
  echo 'tracing_off -file "*tb/fre_ref_model.sv"'
  echo "tracing_off -file \"*tb/pauillac_fre_tb.sv\" -lines 1-$((dut_first - 1))"
  echo "tracing_off -file \"*tb/pauillac_fre_tb.sv\" -lines $((dut_last + 1))-$(wc -l < tb/pauillac_fre_tb.sv)"
  echo "tracing_off -file \"$work/slice_record.sv\""
  echo "tracing_off -file \"$work/slice_stub.sv\""
} > "$work/stubbed.vlt"
{
  echo '`verilator_config'
  echo 'hier_block -module "fre_slice"'
} > "$work/full.vlt"

# build the four benches side by side
# The RTL bench gives each run's window. The full netlist keeps the slice as
# a hierarchical block and records the slices' ports, untraced. The stubbed
# top is flat, with a stub for each slice, and is traced as SAIF, which this
# Verilator cannot write for a design with a hierarchical block. The full
# netlist uses two build jobs, the stubbed top one, and the RTL bench and the
# slice replay share the last.
echo "power: building the RTL bench, the full netlist, the stubbed top and the slice replay"
build_start=$SECONDS
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
{
  verilator $options -j 1 $fast --top-module power_harness --Mdir "$work/rtl" \
    "$work/cell_models.v" $macros $rtl $bench > "$work/rtl_build.log" 2>&1 || exit 1
  echo "power: RTL bench built in $((SECONDS - build_start)) s"
  verilator $options --trace-saif --trace-underscore -j 1 $fast --top-module power_slice_replay \
    --Mdir "$work/replay" "$work/replay.vlt" $models "$slice_netlist" "$work/slice_replay.sv" \
    > "$work/replay_build.log" 2>&1 || exit 2
  echo "power: slice replay built in $((SECONDS - build_start)) s"
} &
small_builds=$!
verilator $options --hierarchical -j 2 $fast --top-module power_harness --Mdir "$work/full" "$work/full.vlt" \
  $models "$slice_netlist" "$top_netlist" "$work/slice_record.sv" $bench > "$work/full_build.log" 2>&1 &
full_build=$!
verilator $options --trace-saif --trace-underscore -j 1 $fast --top-module power_harness --Mdir "$work/stubbed" \
  "$work/stubbed.vlt" $models "$work/slice_stub.sv" "$top_netlist" "$work/slice_record.sv" $bench \
  > "$work/stubbed_build.log" 2>&1 &
stubbed_build=$!
wait $small_builds || fail "the RTL or slice replay build failed, see $work/rtl_build.log and $work/replay_build.log"
wait $full_build || fail "the full netlist build failed, see $work/full_build.log"
echo "power: full netlist built in $((SECONDS - build_start)) s"

# find each run's window and record the slices' ports on the full netlist
record_run() {
  local run=$1
  local log=$work/full_$run.log
  local from_ns to_ns
  "$work/rtl/Vpower_harness" +test=$run +period_ns=1.0 > "$work/rtl_$run.log" 2>&1 || true
  grep -q '^BENCH PASS' "$work/rtl_$run.log" || { echo "the RTL $run run did not pass, see $work/rtl_$run.log"; return 1; }
  from_ns=$(sed -n 's/^FIGURE window_start_ns //p' "$work/rtl_$run.log")
  to_ns=$(sed -n 's/^FIGURE window_end_ns //p' "$work/rtl_$run.log")
  [ -n "$from_ns" ] && [ -n "$to_ns" ] || { echo "the RTL $run run printed no window"; return 1; }
  echo "$from_ns $to_ns" > "$work/window_$run.txt"

  timeout 1800 "$work/full/Vpower_harness" +test=$run +period_ns=1.0 +slice_ports="$work/ports/$run" \
    +from_ns="$from_ns" +to_ns="$to_ns" > "$log" 2>&1 || true
  if grep -q 'BENCH FAIL\|PORTS FAIL\|%Error' "$log" || ! grep -q '^BENCH PASS' "$log"; then
    echo "the $run run failed on the full netlist, see $log"
    return 1
  fi
  [ "$(sed -n 's/^FIGURE window_start_ns //p' "$log")" = "$from_ns" ] &&
    [ "$(sed -n 's/^FIGURE window_end_ns //p' "$log")" = "$to_ns" ] ||
    { echo "the $run window on the full netlist differs from the RTL's, see $log"; return 1; }
}

# trace one run on the stubbed top, checked against the recording
trace_top() {
  local run=$1
  local log=$work/stubbed_$run.log
  local window
  window=($(cat "$work/window_$run.txt"))
  timeout 1800 "$work/stubbed/Vpower_harness" +test=$run +period_ns=1.0 +check_ports="$work/ports/$run" \
    +activity="$work/$run.top.raw.saif" +from_ns="${window[0]}" +to_ns="${window[1]}" > "$log" 2>&1 || true
  grep -q '^PORTS PASS' "$log" && ! grep -q 'PORTS FAIL\|BENCH FAIL\|%Error' "$log" ||
    { grep -m3 'PORTS\|BENCH FAIL\|%Error' "$log"; echo "the stubbed $run run failed, see $log"; return 1; }
  grep -q '^HARNESS activity to' "$log" || { echo "the stubbed $run run traced no window, see $log"; return 1; }
  echo "the stubbed $run run: $(grep '^PORTS [0-9]' "$log")"
}

# replay one slice of one run
replay_slice() {
  local run=$1
  local slice=$2
  local log=$work/replay_$run.$slice.log
  local window
  window=($(cat "$work/window_$run.txt"))
  timeout 1800 "$work/replay/Vpower_slice_replay" +period_ns=1.0 +ports="$work/ports/$run.$slice.txt" \
    +activity="$work/$run.slice$slice.raw.saif" +from_ns="${window[0]}" +to_ns="${window[1]}" > "$log" 2>&1 || true
  grep -q '^REPLAY PASS' "$log" || { grep -m1 'REPLAY FAIL\|%Error' "$log"; echo "the $run replay of slice $slice failed, see $log"; return 1; }
}

# run one job of the queue
simulate() {
  if [ "$2" = top ]; then
    trace_top "$1"
  else
    replay_slice "$1" "$2"
  fi
}
export -f record_run trace_top replay_slice simulate
export work

# record the three runs on the full netlist
# The stubbed top may still be building, so two runs go side by side.
echo "power: recording $runs on the full netlist"
run_start=$SECONDS
status=0
printf '%s\n' $runs | xargs -P "$((threads > 3 ? threads - 2 : 1))" -I {} \
  bash -c 'record_run {} > "$work/record_{}.log" 2>&1' || status=1
for run in $runs; do
  cat "$work/record_$run.log"
done
[ $status -eq 0 ] || fail "a run on the full netlist failed"
for run in $runs; do
  echo "power: $run window $(sed 's/ / to /' "$work/window_$run.txt") ns"
done
echo "power: full netlist runs recorded in $((SECONDS - run_start)) s"
wait $stubbed_build || fail "the stubbed top build failed, see $work/stubbed_build.log"
echo "power: stubbed top built in $((SECONDS - build_start)) s"

# trace the stubbed top and replay every slice of every run
echo "power: tracing the stubbed top and replaying $(echo $slices | wc -w) slices of each run"
run_start=$SECONDS
for run in $runs; do
  echo "$run top"
done > "$work/queue.txt"
for run in $runs; do
  for slice in $slices; do
    echo "$run $slice"
  done
done >> "$work/queue.txt"
xargs -P "$threads" -L 1 bash -c 'simulate "$0" "$1"' < "$work/queue.txt" > "$work/simulations.log" 2>&1 ||
  { cat "$work/simulations.log"; fail "a stubbed top run or a slice replay failed"; }
grep '^the stubbed' "$work/simulations.log" | sed 's/^/power: /'
echo "power: $(grep -h '^REPLAY [0-9]' "$work"/replay_*.log | awk '{ edges += $2; wrong += $4 } END { print edges " edges replayed, " wrong " output mismatches" }')"
echo "power: simulated in $((SECONDS - run_start)) s"
rm -f "$work"/ports/*.txt

# count each file's times over the window alone
# The simulator counts each net's time at 0 from time 0, so the duration
# becomes the window and the time at 0 the rest of it. The dump runs 1 ps
# past the window's end, which the duration includes. A replayed slice takes
# the name of its instance in the top.
window_saif() {
  awk -v window="$1" -v instance="$2" '
    /^\(DURATION / { print "(DURATION " window ")"; next }
    instance != "" && /^ *\(INSTANCE u_slice$/ { sub(/u_slice$/, instance) }
    /\(T0 [0-9]+\) \(T1 [0-9]+\)/ {
      match($0, /\(T1 [0-9]+\)/)
      high = substr($0, RSTART + 4, RLENGTH - 5)
      sub(/\(T0 [0-9]+\)/, "(T0 " (window - high) ")")
    }
    { print }' "$3" > "$4"
  rm -f "$3"
}
for run in $runs; do
  window=($(cat "$work/window_$run.txt"))
  length=$(awk -v from="${window[0]}" -v to="${window[1]}" 'BEGIN { printf "%d", (to - from) * 1000 + 1.5 }')
  window_saif "$length" "" "$work/$run.top.raw.saif" "$work/activity/$run.top.saif"
  for slice in $slices; do
    window_saif "$length" "${slice_names[$slice]}" "$work/$run.slice$slice.raw.saif" "$work/activity/$run.slice$slice.saif"
  done
done

# check the clock's toggle count against the window
# The clock starts low and toggles every half period, and the window holds
# the edges on both of its ends, so its count is exact.
for run in $runs; do
  window=($(cat "$work/window_$run.txt"))
  expected=$(awk -v from="${window[0]}" -v to="${window[1]}" -v half=0.5 'BEGIN {
    first = int(from / half + 0.999999); last = int(to / half + 0.000001); print last - first + 1 }')
  toggles=$(awk '/^ *\(INSTANCE dut$/ { inside = 1 }
    inside && /^ *\(core_clk \(/ { match($0, /\(TC [0-9]+\)/); print substr($0, RSTART + 4, RLENGTH - 5); exit }' \
    "$work/activity/$run.top.saif")
  [ -n "$toggles" ] || fail "no core_clk in $work/activity/$run.top.saif"
  echo "power: $run core_clk toggles $toggles times in the top's activity, $expected edges in the window"
  [ "$toggles" -eq "$expected" ] ||
    fail "the $run clock toggle count differs from the window's edges"
done

# report each run's power in its own session
# The three sessions run side by side with one thread each, because the
# report itself uses one thread and each run reads its own activity.
echo "power: reporting with sta, one session for each run"
sta_start=$SECONDS
rm -f "$reports"/units_*.txt
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export POWER_PROJECT=$project
export POWER_TOP_NETLIST=$top_netlist
export POWER_SLICE_NETLIST=$slice_netlist
export POWER_TOP_SPEF=$top_spef
export POWER_SLICE_SPEF=$slice_spef
export POWER_ACTIVITY_DIR=$work/activity
export POWER_REPORTS=$reports
export POWER_TOP_UNITS=$work/top_units.txt
export POWER_SLICE_UNITS=$work/slice_units.txt
pids=""
for run in $runs; do
  POWER_RUNS=$run POWER_SUMMARY=$work/summary_$run.txt \
    sta -no_splash -threads 1 -exit "$project/scripts/power/report_power.tcl" > "$reports/sta_$run.log" 2>&1 &
  pids="$pids $!"
done
status=0
for pid in $pids; do
  wait $pid || status=1
done
for run in $runs; do
  grep '^power:' "$reports/sta_$run.log"
done
echo "power: reported in $((SECONDS - sta_start)) s"
for run in $runs; do
  cat "$work/summary_$run.txt" 2>/dev/null
done > "$reports/power_summary.txt"
[ $status -eq 0 ] || echo "power: FAIL in a sta session, see $reports/sta_*.log"

# print the standard-cell power of each unit
{
  printf 'power: %-11s %-14s' scope "unit (cells)"
  printf ' %10s' $runs
  echo " mW"
  cat "$reports"/units_*.txt 2>/dev/null | awk -v runs="$runs" '
    { power[$2 " " $3, $1] = $4; if (!(($2 " " $3) in seen)) { seen[$2 " " $3] = 1; order[++count] = $2 " " $3 } }
    END {
      total = split(runs, run, " ")
      for (k = 1; k <= count; k++) {
        split(order[k], name, " ")
        line = sprintf("power: %-11s %-14s", name[1], name[2])
        for (i = 1; i <= total; i++) line = line sprintf(" %10.3f", power[order[k], run[i]])
        print line
      }
    }' | sort -k2,2 -k4,4gr
} | tee "$reports/power_units.txt"

# judge the ratios
echo "power: finished in $((SECONDS - start)) s"
tclsh "$project/scripts/power/power_ratios.tcl" "$reports/power_summary.txt" | tee "$reports/power.log" || status=1
exit $status
