#!/usr/bin/env bash
# Hand-off read-backs on damaged views
set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 HANDOFF_DIR (a finished make handoff)" >&2
  exit 2
fi
handoff=$(realpath "$1")
project=$(cd "$(dirname "$0")/../.." && pwd)
scripts=$project/scripts/handoff
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=$handoff/cases
rm -rf "$work"
mkdir -p "$work"
source_dir=$handoff/fre_slice
missed=0

# run one read-back on a damaged copy; it must fail with the expected text
expect_failure() {
  local name=$1 text=$2 log=$work/$1.log
  shift 2
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "$text" "$log"; then
    echo "case $name: failed as it should ($(grep -m1 "$text" "$log" | sed 's/^read-back [^:]*: //'))"
  else
    echo "case $name: FAIL the read-back passed a damaged view, see $log"
    missed=1
  fi
}

# copy the slice's views into a folder of their own
fresh_copy() {
  local folder=$work/$1
  mkdir -p "$folder"
  cp "$source_dir"/fre_slice.v "$source_dir"/fre_slice.lef "$source_dir"/fre_slice_*.lib "$folder"/
  echo "$folder"
}

# parasitics without one routed net
folder=$(fresh_copy spef)
awk '/^\*D_NET/ && !dropped { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; dropped = 1 }' \
  "$source_dir/fre_slice_slow.spef" > "$folder/fre_slice_slow.spef"
echo "case spef: dropped net $(grep -m1 '^\*D_NET' "$source_dir/fre_slice_slow.spef" | cut -d' ' -f2)"
expect_failure spef "the parasitics do not cover the netlist" \
  env BACK_DESIGN=fre_slice BACK_CORNER=slow BACK_LIBS= BACK_NETLIST=$folder/fre_slice.v \
  BACK_SPEF=$folder/fre_slice_slow.spef BACK_SDC= BACK_SDC_OUT= BACK_LIBERTY_COPIES= \
  sta -no_splash -threads 1 -exit "$scripts/read_parasitics.tcl"

# abstract without one pin
folder=$(fresh_copy lef)
pin=$(awk '$1 == "PIN" && $2 != "VDD" && $2 != "VSS" { print $2; exit }' "$source_dir/fre_slice.lef")
awk -v pin="$pin" '$1 == "PIN" && $2 == pin { skip = 1 } !skip { print } skip && $1 == "END" && $2 == pin { skip = 0 }' \
  "$source_dir/fre_slice.lef" > "$folder/fre_slice.lef"
echo "case lef: dropped pin $pin"
expect_failure lef "abstract and netlist differ" \
  env VIEW_DESIGN=fre_slice VIEW_DIR=$folder VIEW_STEP=model VIEW_BLOCK_LEFS= VIEW_BLOCK_LIBS= \
  VIEW_WRAPPER=$folder/wrapper.v openroad -no_splash -no_init -threads 1 -exit "$scripts/read_views.tcl"

# fast timing view written with the slow corner's clock to output
folder=$(fresh_copy liberty)
sed 's/^library (fre_slice_slow)/library (fre_slice_fast)/' "$source_dir/fre_slice_slow.lib" > "$folder/fre_slice_fast.lib"
echo "case liberty: the slow view in place of the fast one"
expect_failure liberty "is not shorter than the slower corner" \
  env VIEW_DESIGN=fre_slice VIEW_DIR=$folder VIEW_STEP=model VIEW_BLOCK_LEFS= VIEW_BLOCK_LIBS= \
  VIEW_WRAPPER=$folder/wrapper.v openroad -no_splash -no_init -threads 1 -exit "$scripts/read_views.tcl"

# layout whose top cell has another name
folder=$work/gds
mkdir -p "$folder"
"${PYTHON_EXE:-python3}" -c "
import sys, klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
layout.top_cell().name = 'fre_slice_old'
layout.write(sys.argv[2])" "$source_dir/fre_slice.gds" "$folder/fre_slice.gds"
echo "case gds: top cell renamed"
size=$(awk '$1 == "SIZE" { print $2, $4; exit }' "$source_dir/fre_slice.lef")
expect_failure gds "the top cell must be fre_slice" \
  "${PYTHON_EXE:-python3}" "$scripts/read_gds.py" --gds "$folder/fre_slice.gds" --design fre_slice \
  --size $size --empty 'fake*'

# a database that sign-off did not judge
echo "case judged: the damaged abstract against the slice's sign-off run"
signoff=$(awk -F'\t' '$2 == "fre_slice" && $3 ~ /layout\/final.v$/ { sub(/\/layout\/final.v$/, "", $3); print $3; exit }' \
  "$handoff/logs/sources.tsv")
expect_failure judged "is not a file that" python3 "$scripts/manifest.py" judged "$signoff" "$work/lef/fre_slice.lef"

# slice netlist whose first bank never writes
if [ "${CASES_MBIST:-1}" = 1 ]; then
  folder=$work/mbist
  mkdir -p "$folder"
  sed '0,/\(^ fakeram_256x64 [^(]*(\.we_in(\)[^)]*)/s//\11'"'"'b0)/' \
    "$source_dir/fre_slice.v" > "$folder/fre_slice.v"
  echo "case mbist: $(grep -m1 "^ fakeram_256x64 .*we_in(1'b0)" "$folder/fre_slice.v" | cut -d' ' -f3) never writes"
  expect_failure mbist "mbist: FAIL" \
    "$scripts/mbist.sh" --out "$folder/run" --top "$handoff/pauillac_fre/pauillac_fre.v" --slice "$folder/fre_slice.v"
fi

if [ $missed -ne 0 ]; then
  echo "cases: FAIL"
  exit 1
fi
echo "cases: PASS, every damaged view failed its read-back"
