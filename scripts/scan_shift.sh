#!/usr/bin/env bash
# Scan shift simulation
#
# Usage: scripts/scan_shift.sh [--out DIR] LEVEL.odb [BLOCK.odb ...]
# LEVEL.odb is the level to shift (for the top, its final database), and each
# BLOCK.odb a hardened block that it places (the slice). Chain lengths come
# from tracing the databases. Results go to build/scan/DESIGN unless --out
# names another folder.
set -uo pipefail

project_dir="$(cd "$(dirname "$0")/.." && pwd)"
out_dir=""
if [ "${1:-}" = "--out" ]; then
  out_dir="$2"
  shift 2
fi
if [ $# -lt 1 ]; then
  echo "usage: $0 [--out DIR] LEVEL.odb [BLOCK.odb ...]"
  echo "scan shift: FAIL"
  exit 2
fi

fail() {
  echo "scan shift: $*"
  echo "scan shift: FAIL"
  exit 1
}

start=$SECONDS
liberty_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
compile_limit="${SCAN_COMPILE_SECONDS:-1500}"
run_limit="${SCAN_RUN_SECONDS:-900}"

# check the tools and inputs
for tool in openroad yosys verilator timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
for database in "$@"; do
  [ -f "$database" ] || fail "no database $database"
done
liberty_files=$(ls "$liberty_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{R,L,SL}VT_SS_nldm_*.lib* 2>/dev/null | grep -v FAKE)
[ "$(echo "$liberty_files" | wc -w)" -eq 15 ] || fail "missing SS Liberty files in $liberty_dir"

# trace the hardened blocks, then the level
level="$1"
shift
work_dir="${out_dir:-$project_dir/build/scan/trace}.work.$$"
rm -rf "$work_dir"
mkdir -p "$work_dir"
block_tables=""
netlists=""
trace_faults=0
trace() {
  local database="$1"
  local trace_dir="$2"
  mkdir -p "$trace_dir"
  echo "scan shift: tracing $database"
  SCAN_DB="$database" SCAN_OUT_DIR="$trace_dir" SCAN_BLOCK_TABLES="$block_tables" \
    timeout 600 openroad -no_init -no_splash -exit "$project_dir/scripts/scan_trace.tcl" >"$trace_dir/trace.log" 2>&1
  local status=$?
  grep "^scan trace:" "$trace_dir/trace.log"
  if [ $status -eq 2 ]; then
    trace_faults=1
  elif [ $status -ne 0 ]; then
    fail "tracing $database failed (exit $status, see $trace_dir/trace.log)"
  fi
}
index=0
for database in "$@"; do
  index=$((index + 1))
  trace "$database" "$work_dir/block$index"
  name=$(sed -n 's/^localparam string DESIGN = "\(.*\)";/\1/p' "$work_dir/block$index/scan_chains.svh")
  block_tables="$block_tables $name=$work_dir/block$index/chains.txt"
  netlists="$netlists $work_dir/block$index/netlist.v"
done
trace "$level" "$work_dir/level"
design=$(sed -n 's/^localparam string DESIGN = "\(.*\)";/\1/p' "$work_dir/level/scan_chains.svh")
netlists="$work_dir/level/netlist.v $netlists"

# move the work to the design's own folder
run_dir="${out_dir:-$project_dir/build/scan/$design}"
rm -rf "$run_dir"
mkdir -p "$(dirname "$run_dir")"
mv "$work_dir" "$run_dir"
netlists="${netlists//$work_dir/$run_dir}"
echo "scan shift: $design, results in $run_dir"

# make cell models from the Liberty
echo "scan shift: reading the SS Liberty into cell models"
models="$run_dir/models"
mkdir -p "$models"
for file in $liberty_files; do
  echo "read_liberty -ignore_miss_func $file"
done >"$models/cells.ys"
echo "write_verilog -noattr $models/cells.v" >>"$models/cells.ys"
timeout 300 yosys -q -l "$models/cells.log" "$models/cells.ys" >/dev/null 2>&1 || fail "yosys could not read the Liberty (see $models/cells.log)"

# add the clock gates, which read_liberty leaves out
for name in $(zcat -f $liberty_files | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p' | sort -u); do
  sed "s/ICGx1_ASAP7_75t_R/$name/" "$project_dir/tests/models/ICGx1_ASAP7_75t_R.v"
done >"$models/clock_gates.v"

# add empty models for physical cells with no pins (taps, fillers, decaps)
defined=$(cat "$models/cells.v" "$models/clock_gates.v" "$project_dir"/tb/models/*.v $netlists |
  sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort -u)
used=$(cat $netlists | sed -n 's/^ \([A-Za-z][A-Za-z0-9_]*\) .*(.*/\1/p' | sort -u)
for cell in $(comm -23 <(echo "$used") <(echo "$defined")); do
  if grep -q "^ $cell .*([^)]" $netlists || grep -q "^ $cell [^(]*($" $netlists; then
    fail "no model for cell $cell"
  fi
  echo "module $cell; endmodule"
done >"$models/physical.v"
echo "scan shift: $(grep -c '^module' "$models/physical.v") physical cell types have empty models"

# Build each hardened block once as its own model. Verilating the top flat
# with eight slices had not finished after 20 minutes.
echo '`verilator_config' >"$run_dir/blocks.vlt"
hierarchy=""
for entry in $block_tables; do
  echo "hier_block -module \"${entry%%=*}\"" >>"$run_dir/blocks.vlt"
  hierarchy="--hierarchical"
done

# Build without C++ optimization, because the compile takes minutes and the
# shift itself about a minute at most.
echo "scan shift: building with Verilator"
build_start=$SECONDS
timeout "$compile_limit" verilator --binary --timing $hierarchy -j 2 --build-jobs 2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --timescale 1ns/1ps --x-initial unique --top-module scan_shift_tb -Mdir "$run_dir/obj" -I"$run_dir/level" \
  "$run_dir/blocks.vlt" "$models/cells.v" "$models/clock_gates.v" "$models/physical.v" \
  "$project_dir/tb/models/fakeram_256x64.v" "$project_dir/tb/models/fakeregfile_64x64.v" \
  $netlists "$project_dir/tests/scan/scan_shift_tb.sv" >"$run_dir/build.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "the Verilator build failed (exit $status, see $run_dir/build.log)"
echo "scan shift: built in $((SECONDS - build_start)) s"

# shift the pattern
echo "scan shift: shifting"
run_start=$SECONDS
timeout "$run_limit" "$run_dir/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 \
  >"$run_dir/shift.log" 2>&1
status=$?
grep -E "^(scan shift|chain|SCAN SHIFT)" "$run_dir/shift.log"
echo "scan shift: simulated in $((SECONDS - run_start)) s, $((SECONDS - start)) s in all"
[ $status -eq 0 ] || fail "the simulation stopped with exit $status (see $run_dir/shift.log)"
grep -q "^SCAN SHIFT PASS" "$run_dir/shift.log" || fail "a chain failed, or the testbench did not finish"
[ $trace_faults -eq 0 ] || fail "the chains shift, but the trace found the faults above"
echo "scan shift: PASS"
