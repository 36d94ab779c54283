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

# generate the cell models, the slice port recorder and the replay bench
"$project/scripts/power/cell_models.sh" "$work/cell_models.v"
python3 "$project/scripts/power/slice_ports.py" "$top_netlist" "$slice_netlist" \
  "$work/slice_record.sv" "$work/slice_replay.sv" || fail "the slice ports could not be read"
slices=$(sed -n 's/^  \.slice_\([0-9]*\)_in(.*/\1/p' "$work/slice_record.sv")
slice_names=($(sed -n 's/^ fre_slice \([^ ]*\) (.*/\1/p' "$top_netlist"))
bench="tb/fre_packet.sv tb/fre_ref_model.sv tb/pauillac_fre_tb.sv scripts/power/power_harness.sv"
macros="tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v"
models="$work/cell_models.v $macros"
options="--binary --timing --timescale 1ns/1ps --threads 1 -Wno-fatal -Wno-lint -Wno-style"
fast="-MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0"

# trace the netlists alone
# Tracing is switched off around the full bench's instance of the design,
# since switching off a file also hides every instance that it contains.
# The top is dumped as VCD, because the SAIF writer of this Verilator stops
# on an undeclared signal when the design holds a hierarchical block. That
# block (the slice) is built once and is not traced, so the slices' activity
# comes from the replay of their ports.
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
  echo 'hier_block -module "fre_slice"'
} > "$work/top.vlt"

# build the three benches side by side
# The RTL bench gives each run's window. The top uses two build jobs, the
# others one each.
echo "power: building the RTL bench, the top netlist with its slices, and the slice replay"
build_start=$SECONDS
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
verilator $options -j 1 $fast --top-module power_harness --Mdir "$work/rtl" \
  "$work/cell_models.v" $macros $rtl $bench > "$work/rtl_build.log" 2>&1 &
rtl_build=$!
verilator $options --trace --trace-underscore --hierarchical -j $((threads - 2)) $fast \
  --top-module power_harness --Mdir "$work/top" "$work/top.vlt" \
  $models "$slice_netlist" "$top_netlist" "$work/slice_record.sv" $bench > "$work/top_build.log" 2>&1 &
top_build=$!
verilator $options --trace-saif --trace-underscore -j 1 $fast --top-module power_slice_replay --Mdir "$work/replay" \
  "$work/replay.vlt" $models "$slice_netlist" "$work/slice_replay.sv" > "$work/replay_build.log" 2>&1 &
replay_build=$!
wait $rtl_build || fail "the RTL build failed, see $work/rtl_build.log"
echo "power: RTL bench built in $((SECONDS - build_start)) s"
wait $replay_build || fail "the slice replay build failed, see $work/replay_build.log"
echo "power: slice replay built in $((SECONDS - build_start)) s"
wait $top_build || fail "the top netlist build failed, see $work/top_build.log"
echo "power: top netlist built in $((SECONDS - build_start)) s"

# simulate one run on the top netlist, recording the slices' ports
simulate_top() {
  local run=$1
  local log=$work/top_$run.log
  local from_ns to_ns
  "$work/rtl/Vpower_harness" +test=$run +period_ns=1.0 > "$work/rtl_$run.log" 2>&1 || true
  grep -q '^BENCH PASS' "$work/rtl_$run.log" || { echo "the RTL $run run did not pass, see $work/rtl_$run.log"; return 1; }
  from_ns=$(sed -n 's/^FIGURE window_start_ns //p' "$work/rtl_$run.log")
  to_ns=$(sed -n 's/^FIGURE window_end_ns //p' "$work/rtl_$run.log")
  [ -n "$from_ns" ] && [ -n "$to_ns" ] || { echo "the RTL $run run printed no window"; return 1; }
  echo "$from_ns $to_ns" > "$work/window_$run.txt"

  timeout 1800 "$work/top/Vpower_harness" +test=$run +period_ns=1.0 +slice_ports="$work/ports/$run" \
    +activity="$work/activity/$run.top.vcd" +from_ns="$from_ns" +to_ns="$to_ns" > "$log" 2>&1 || true
  if grep -q 'BENCH FAIL\|%Error' "$log"; then
    echo "the $run run failed on the netlists, see $log"
    return 1
  fi
  [ "$(sed -n 's/^FIGURE window_start_ns //p' "$log")" = "$from_ns" ] &&
    [ "$(sed -n 's/^FIGURE window_end_ns //p' "$log")" = "$to_ns" ] &&
    grep -q '^HARNESS activity to' "$log" ||
    { echo "the $run window on the netlists differs from the RTL's, see $log"; return 1; }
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
  rm -f "$work/ports/$run.$slice.txt"
}
export -f replay_slice
export work

# simulate the three runs on the top netlist
echo "power: simulating $runs on the top netlist"
run_start=$SECONDS
pids=""
for run in $runs; do
  simulate_top $run > "$work/simulate_$run.log" 2>&1 &
  pids="$pids $!"
done
status=0
for pid in $pids; do
  wait $pid || status=1
done
for run in $runs; do
  cat "$work/simulate_$run.log"
done
[ $status -eq 0 ] || fail "a run on the top netlist failed"
for run in $runs; do
  echo "power: $run window $(sed 's/ / to /' "$work/window_$run.txt") ns"
done
echo "power: top runs simulated in $((SECONDS - run_start)) s"

# shorten the top's activity if asked
# Reading the VCD costs sta about 2.5 minutes for each gigabyte (1.3 GB for
# every 1000 cycles of full load), so POWER_TOP_NS can limit the top to the
# start of each window. The slices keep their whole window.
if [ -n "${POWER_TOP_NS:-}" ]; then
  for run in $runs; do
    window=($(cat "$work/window_$run.txt"))
    end_ps=$(awk -v from="${window[0]}" -v length_ns="$POWER_TOP_NS" -v to="${window[1]}" \
      'BEGIN { end = from + length_ns; if (end > to) end = to; printf "%d", end * 1000 + 0.5 }')
    cut=$(grep -b -m1 "^#$end_ps\$" "$work/activity/$run.top.vcd" | cut -d: -f1 || true)
    if [ -n "$cut" ]; then
      head -c "$cut" "$work/activity/$run.top.vcd" > "$work/activity/$run.top.part.vcd"
      echo "#$end_ps" >> "$work/activity/$run.top.part.vcd"
      mv "$work/activity/$run.top.part.vcd" "$work/activity/$run.top.vcd"
      echo "power: $run top activity limited to ${window[0]} to $((end_ps / 1000)) ns"
    fi
  done
fi

# replay every slice of every run
echo "power: replaying $(echo $slices | wc -w) slices of each run"
run_start=$SECONDS
for run in $runs; do
  for slice in $slices; do
    echo "$run $slice"
  done
done | xargs -P "$threads" -L 1 bash -c 'replay_slice "$0" "$1"' > "$work/replays.log" 2>&1 ||
  { cat "$work/replays.log"; fail "a slice replay failed"; }
echo "power: $(grep -h '^REPLAY [0-9]' "$work"/replay_*.log | awk '{ edges += $2; wrong += $4 } END { print edges " edges replayed, " wrong " output mismatches" }')"
echo "power: slices replayed in $((SECONDS - run_start)) s"

# count each slice file's times over the window alone and place the slice
# The simulator counts each net's time at 0 from time 0, so the duration
# becomes the window and the time at 0 the rest of it. The dump runs 1 ps
# past the window's end, which the duration includes. A replayed slice takes
# the name of its instance in the top.
for run in $runs; do
  window=($(cat "$work/window_$run.txt"))
  length=$(awk -v from="${window[0]}" -v to="${window[1]}" 'BEGIN { printf "%d", (to - from) * 1000 + 1.5 }')
  for slice in $slices; do
    file=$work/$run.slice$slice.raw.saif
    awk -v window="$length" -v instance="${slice_names[$slice]}" '
      /^\(DURATION / { print "(DURATION " window ")"; next }
      /^ *\(INSTANCE u_slice$/ { sub(/u_slice$/, instance) }
      /\(T0 [0-9]+\) \(T1 [0-9]+\)/ {
        match($0, /\(T1 [0-9]+\)/)
        high = substr($0, RSTART + 4, RLENGTH - 5)
        sub(/\(T0 [0-9]+\)/, "(T0 " (window - high) ")")
      }
      { print }' "$file" > "$work/activity/$run.slice$slice.saif"
    rm -f "$file"
  done
done

# report each run's power in its own session
# The three sessions run side by side with one thread each, because the
# report itself uses one thread and each run reads its own activity.
echo "power: reporting with sta, one session for each run"
sta_start=$SECONDS
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export POWER_PROJECT=$project
export POWER_TOP_NETLIST=$top_netlist
export POWER_SLICE_NETLIST=$slice_netlist
export POWER_TOP_SPEF=$top_spef
export POWER_SLICE_SPEF=$slice_spef
export POWER_ACTIVITY_DIR=$work/activity
export POWER_REPORTS=$reports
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

# judge the ratios
echo "power: finished in $((SECONDS - start)) s"
tclsh "$project/scripts/power/power_ratios.tcl" "$reports/power_summary.txt" | tee "$reports/power.log" || status=1
exit $status
