#!/usr/bin/env bash
# Hand-off views of both levels
set -uo pipefail

usage() {
  cat >&2 <<USAGE
usage: $0 --out DIR --slice-results DIR --slice-views DIR --slice-signoff DIR
          --top-results DIR --top-signoff DIR [--slice-ir DIR] [--top-ir DIR]
          [--slice-run NAME] [--top-run NAME]
USAGE
  exit 2
}
slice_ir=""
top_ir=""
slice_run=release
top_run=release
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --out) out=$2 ;;
    --slice-results) slice_results=$(realpath "$2") ;;
    --slice-views) slice_views=$(realpath "$2") ;;
    --slice-signoff) slice_signoff=$(realpath "$2") ;;
    --slice-ir) slice_ir=$(realpath "$2") ;;
    --slice-run) slice_run=$2 ;;
    --top-results) top_results=$(realpath "$2") ;;
    --top-signoff) top_signoff=$(realpath "$2") ;;
    --top-ir) top_ir=$(realpath "$2") ;;
    --top-run) top_run=$2 ;;
    *) usage ;;
  esac
  shift 2
done
for name in out slice_results slice_views slice_signoff top_results top_signoff; do
  [ -n "${!name:-}" ] || usage
done
slice_ir=${slice_ir:-$slice_signoff}
top_ir=${top_ir:-$top_signoff}

project=$(cd "$(dirname "$0")/../.." && pwd)
scripts=$project/scripts/handoff
threads=${HANDOFF_THREADS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"
out=$(realpath "$out")
logs=$out/logs
rm -rf "$out/fre_slice" "$out/pauillac_fre" "$out/power" "$out/mbist" "$logs" "$out/MANIFEST"
mkdir -p "$out/fre_slice" "$out/pauillac_fre" "$logs"
sources=$logs/sources.tsv
: > "$sources"
failures=()
start=$SECONDS
cd "$project"

step() {
  echo "handoff: $* ($((SECONDS - start)) s)"
}

fail() {
  echo "handoff: FAIL $*"
  failures+=("$*")
}

# copy FILE to LEVEL/NAME and note where it came from
deliver() {
  local level=$1 file=$2 name=$3
  if [ ! -f "$file" ]; then
    fail "missing input $file"
    return 1
  fi
  mkdir -p "$(dirname "$out/$level/$name")"
  cp "$file" "$out/$level/$name"
  printf '%s\t%s\t%s\n' "$level/$name" "$level" "$file" >> "$sources"
}

# note a file that the hand-off writes itself
written() {
  printf '%s\t%s\t%s\n' "$1" "$2" "$3" >> "$sources"
}

# check that sign-off judged these databases and views
step "checking that sign-off judged the databases"
python3 "$scripts/manifest.py" judged "$slice_signoff" "$slice_results/6_final.odb" "$slice_results/6_final.gds" ||
  fail "the slice's sign-off run in $slice_signoff was not made on $slice_results"
python3 "$scripts/manifest.py" judged "$top_signoff" "$top_results/6_final.odb" "$top_results/6_final.gds" \
  "$slice_views/fre_slice.lef" "$slice_views/fre_slice_slow.lib" "$slice_views/fre_slice_typ.lib" \
  "$slice_views/fre_slice_fast.lib" ||
  fail "the top's sign-off run in $top_signoff was not made on $top_results with the slice's views in $slice_views"
for pair in "$slice_ir:$slice_results" "$top_ir:$top_results"; do
  ir=${pair%%:*}
  results=${pair#*:}
  if [ "$ir" != "$slice_signoff" ] && [ "$ir" != "$top_signoff" ]; then
    python3 "$scripts/manifest.py" judged "$ir" "$results/6_final.odb" ||
      fail "the IR run in $ir was not made on $results"
  fi
done
if [ ! "$slice_views/6_final.stamp" -nt "$slice_results/6_final.odb" ]; then
  fail "the slice's views in $slice_views are older than its final database"
fi

# gather what the flow and sign-off wrote
step "gathering layouts, netlists, parasitics and reports"
corners="slow:SS typ:TT fast:FF"
for level in fre_slice pauillac_fre; do
  if [ $level = fre_slice ]; then
    results=$slice_results signoff=$slice_signoff ir=$slice_ir
  else
    results=$top_results signoff=$top_signoff ir=$top_ir
  fi
  deliver $level "$results/6_final.gds" $level.gds
  deliver $level "$signoff/layout/final.v" $level.v
  deliver $level "$signoff/layout/final.pg.v" $level.pg.v
  for pair in $corners; do
    deliver $level "$signoff/parasitics/${pair#*:}.spef" ${level}_${pair%%:*}.spef
  done
  for mode in func shift; do
    for pair in $corners; do
      for report in setup hold max_slew max_capacitance max_fanout max_skew min_period min_pulse_width; do
        deliver $level "$signoff/timing/$mode/${pair#*:}/$report.rpt" \
          reports/timing/${mode}_${pair%%:*}/$report.rpt
      done
    done
  done
  for rail in VDD VSS; do
    deliver $level "$ir/ir/$rail.log" reports/ir_$rail.log
    sed -n "s/^\(Worstcase IR drop\|Percentage drop\) *: /handoff: $level $rail /p" "$ir/ir/$rail.log"
  done
done
deliver fre_slice "$slice_views/fre_slice.lef" fre_slice.lef
for pair in $corners; do
  deliver fre_slice "$slice_views/fre_slice_${pair%%:*}.lib" fre_slice_${pair%%:*}.lib
done

# write the top's abstract and timing views, one session for each corner
step "writing the top's abstract and timing views"
pids=""
for pair in $corners; do
  corner=${pair%%:*}
  VIEW_CORNER=$corner VIEW_DIR=$out/pauillac_fre VIEW_SLICE_DIR=$out/fre_slice \
    VIEW_ODB=$top_signoff/layout/final.odb VIEW_SPEF=$out/pauillac_fre/pauillac_fre_$corner.spef \
    VIEW_SDC=$project/constraints/pauillac_fre_func.sdc \
    openroad -no_splash -no_init -threads 1 -exit "$scripts/top_views.tcl" > "$logs/top_views_$corner.log" 2>&1 &
  pids="$pids $!:$corner"
done
for item in $pids; do
  wait "${item%%:*}" || fail "the top's $(echo "${item#*:}") view, see $logs/top_views_${item#*:}.log"
done
grep -h '^views:' "$logs"/top_views_*.log | sed 's/^views:/handoff: top views:/'
written pauillac_fre/pauillac_fre.lef pauillac_fre "$top_signoff/layout/final.odb"
for pair in $corners; do
  written pauillac_fre/pauillac_fre_${pair%%:*}.lib pauillac_fre "$top_signoff/layout/final.odb"
done

# read the parasitics back and write each mode's constraints
# Each session reads one corner's parasitics onto the netlist; at the slow
# corner it also resolves one mode's constraints and writes them out.
step "reading the parasitics back and writing the constraints"
jobs=$logs/sessions.txt
: > "$jobs"
for level in fre_slice pauillac_fre; do
  for mode in func shift; do
    echo "$level slow $mode" >> "$jobs"
  done
  echo "$level typ -" >> "$jobs"
  echo "$level fast -" >> "$jobs"
done
read_back() {
  local level=$1 corner=$2 mode=$3 sdc="" sdc_out="" libs=""
  if [ "$mode" != "-" ]; then
    sdc=$project/constraints/${level}_$mode.sdc
    sdc_out=$out/$level/${level}_$mode.sdc
  fi
  [ $level = pauillac_fre ] && libs=$out/fre_slice/fre_slice_$corner.lib
  BACK_DESIGN=$level BACK_CORNER=$corner BACK_LIBS=$libs BACK_NETLIST=$out/$level/$level.v \
    BACK_SPEF=$out/$level/${level}_$corner.spef BACK_SDC=$sdc BACK_SDC_OUT=$sdc_out \
    BACK_LIBERTY_COPIES=$logs/liberty_${level}_${corner}_$mode \
    sta -no_splash -threads 1 -exit "$scripts/read_parasitics.tcl" > "$logs/spef_${level}_${corner}_$mode.log" 2>&1
  grep -q "read-back .*: PASS" "$logs/spef_${level}_${corner}_$mode.log"
}
export -f read_back
export out project scripts logs
xargs -P "$threads" -L 1 bash -c 'read_back "$0" "$1" "$2"' < "$jobs" ||
  fail "a parasitics read-back failed, see $logs/spef_*.log"
grep -h '^read-back' "$logs"/spef_*.log | sed 's/^/handoff: /'
for level in fre_slice pauillac_fre; do
  for mode in func shift; do
    written $level/${level}_$mode.sdc $level "$project/constraints/${level}_$mode.sdc"
  done
done

# read the abstracts and timing views back with the netlists
step "reading the abstracts and timing views back"
for level in fre_slice pauillac_fre; do
  block_lefs=""
  block_libs=""
  if [ $level = pauillac_fre ]; then
    block_lefs=$out/fre_slice/fre_slice.lef
    block_libs=$out/fre_slice/fre_slice_slow.lib
  fi
  for step_name in netlist model; do
    log=$logs/views_${level}_$step_name.log
    VIEW_DESIGN=$level VIEW_DIR=$out/$level VIEW_STEP=$step_name VIEW_BLOCK_LEFS=$block_lefs \
      VIEW_BLOCK_LIBS=$block_libs VIEW_WRAPPER=$logs/wrapper_$level.v \
      openroad -no_splash -no_init -threads 1 -exit "$scripts/read_views.tcl" > "$log" 2>&1
    grep '^read-back' "$log" | sed 's/^/handoff: /'
    grep -q "read-back .*: PASS" "$log" || fail "the $level $step_name read-back, see $log"
  done
done

# read the layouts back in KLayout
step "reading the layouts back"
for level in fre_slice pauillac_fre; do
  size=$(awk '$1 == "SIZE" { print $2, $4; exit }' "$out/$level/$level.lef")
  blocks=""
  [ $level = pauillac_fre ] && blocks="--block fre_slice=$out/fre_slice/fre_slice.gds"
  "${PYTHON_EXE:-python3}" "$scripts/read_gds.py" --gds "$out/$level/$level.gds" --design $level \
    --size $size --empty 'fake*' $blocks > "$logs/gds_$level.log" 2>&1
  sed 's/^/handoff: /' "$logs/gds_$level.log"
  grep -q "read-back .*: PASS" "$logs/gds_$level.log" || fail "the $level layout read-back, see $logs/gds_$level.log"
done

# list the scan chains of both levels
step "tracing the scan chains"
mkdir -p "$logs/scan_slice" "$logs/scan_top"
SCAN_DB=$slice_results/6_final.odb SCAN_OUT_DIR=$logs/scan_slice SCAN_BLOCK_TABLES="" \
  openroad -no_init -no_splash -exit scripts/scan_trace.tcl > "$logs/scan_slice.log" 2>&1 ||
  fail "the slice's scan trace, see $logs/scan_slice.log"
SCAN_DB=$top_results/6_final.odb SCAN_OUT_DIR=$logs/scan_top SCAN_BLOCK_TABLES="fre_slice=$logs/scan_slice/chains.txt" \
  openroad -no_init -no_splash -exit scripts/scan_trace.tcl > "$logs/scan_top.log" 2>&1 ||
  fail "the top's scan trace, see $logs/scan_top.log"
for item in "fre_slice slice $slice_results" "pauillac_fre top $top_results"; do
  read -r level short results <<< "$item"
  if [ -f "$logs/scan_$short/chains.txt" ]; then
    cp "$logs/scan_$short/chains.txt" "$out/$level/${level}_scan_chains.txt"
    written $level/${level}_scan_chains.txt $level "$results/6_final.odb"
  fi
  grep 'has .* scan flops' "$logs/scan_$short.log" | sed 's/^scan trace:/handoff:/'
done

# measure power at full load, idle and 25% load
# A ratio over its limit is a result and stays open in the pending table;
# only a measurement that could not be made fails here.
step "measuring power on the final netlists"
POWER_REPORTS=$out/power POWER_BUILD=$out/power-work POWER_THREADS=$threads \
  scripts/power/run_power.sh "$out/pauillac_fre/pauillac_fre.v" "$out/fre_slice/fre_slice.v" \
  "$out/pauillac_fre/pauillac_fre_slow.spef" "$out/fre_slice/fre_slice_slow.spef" > "$logs/power.log" 2>&1
grep '^power: \(workload\|idle\|load25\|run\|PASS\|FAIL\)' "$logs/power.log" | sed 's/^/handoff: /'
for run in workload idle load25; do
  grep -q "^FIGURE cell_power_${run}_mw" "$out/power/power.log" 2>/dev/null ||
    fail "no $run power figure, see $logs/power.log"
done
for file in power.log power_summary.txt power_units.txt; do
  written power/$file power "scripts/power/run_power.sh"
done

# run the memory BIST on the final netlists
step "running the memory BIST on the final netlists"
MBIST_THREADS=$threads "$scripts/mbist.sh" --out "$out/mbist" --top "$out/pauillac_fre/pauillac_fre.v" \
  --slice "$out/fre_slice/fre_slice.v" --signoff-top "$top_signoff" --signoff-slice "$slice_signoff" \
  > "$logs/mbist.log" 2>&1
sed 's/^/handoff: /' "$logs/mbist.log" | grep -v 'cell models'
grep -q '^mbist: PASS' "$logs/mbist.log" || fail "the memory BIST, see $logs/mbist.log"
for name in seed1 seed2 ones; do
  written mbist/mbist_$name.log mbist "scripts/handoff/mbist.sh"
done

# list every file with its run and commit
step "writing the manifest"
python3 "$scripts/manifest.py" write --project "$project" --out "$out" --sources "$sources" \
  --level "fre_slice:$slice_run:$slice_signoff" --level "pauillac_fre:$top_run:$top_signoff" |
  sed 's/^/handoff: /'
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the manifest"

if [ ${#failures[@]} -gt 0 ]; then
  echo "handoff: FAIL ${#failures[@]} steps in $((SECONDS - start)) s:"
  printf 'handoff:   %s\n' "${failures[@]}"
  exit 1
fi
echo "handoff: PASS, views in $out ($((SECONDS - start)) s)"
