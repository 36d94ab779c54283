#!/usr/bin/env bash
# Memory BIST on the final netlists
set -uo pipefail

usage() {
  echo "usage: $0 --out DIR --top TOP_NETLIST.v --slice SLICE_NETLIST.v [--signoff-top DIR] [--signoff-slice DIR]" >&2
  exit 2
}
out=""
top_netlist=""
slice_netlist=""
signoff_top=""
signoff_slice=""
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2 ;;
    --top) top_netlist=$(realpath "$2") ;;
    --slice) slice_netlist=$(realpath "$2") ;;
    --signoff-top) signoff_top=$(realpath "$2") ;;
    --signoff-slice) signoff_slice=$(realpath "$2") ;;
    *) usage ;;
  esac
  shift 2
done
[ -n "$out" ] && [ -n "$top_netlist" ] && [ -n "$slice_netlist" ] || usage

project=$(cd "$(dirname "$0")/../.." && pwd)
threads=${MBIST_THREADS:-4}
mkdir -p "$out"
out=$(realpath "$out")
cd "$project"
failed=0

fail() {
  echo "mbist: FAIL $*"
  failed=1
}

for file in "$top_netlist" "$slice_netlist"; do
  [ -f "$file" ] || { echo "mbist: FAIL missing netlist $file"; exit 1; }
done

# build the bench on both final netlists
# Both levels are simulated as their routed netlists, the top with its eight
# slices, on cell models from the typical Liberty and without delays. The
# slice is a hierarchical block, so that Verilator builds it once.
echo "mbist: building the bench on $top_netlist and $slice_netlist"
start=$SECONDS
scripts/power/cell_models.sh "$out/cell_models.v" || { echo "mbist: FAIL no cell models"; exit 1; }
printf '`verilator_config\nhier_block -module "fre_slice"\n' > "$out/blocks.vlt"
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps --hierarchical -j "$threads" \
  -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  --top-module pauillac_fre_tb --Mdir "$out/obj" "$out/blocks.vlt" "$out/cell_models.v" \
  tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v "$slice_netlist" "$top_netlist" \
  tb/fre_packet.sv tb/fre_ref_model.sv tb/pauillac_fre_tb.sv > "$out/build.log" 2>&1 ||
  { echo "mbist: FAIL the build stopped, see $out/build.log"; exit 1; }
echo "mbist: built in $((SECONDS - start)) s"

# run the BIST test from random starts and from all ones
for start_state in "seed1 +verilator+seed+1 +verilator+rand+reset+2" \
                   "seed2 +verilator+seed+2 +verilator+rand+reset+2" \
                   "ones +verilator+seed+3 +verilator+rand+reset+1"; do
  read -r name options <<< "$start_state"
  log=$out/mbist_$name.log
  timeout 3600 "$out/obj/Vpauillac_fre_tb" $options +test=mbist +period_ns=1.0 > "$log" 2>&1
  grep 'BIST done' "$log" | sed "s/^/mbist: $name /"
  if grep -q 'BENCH FAIL\|%Error\|BIST reports failing' "$log" || ! grep -q '^BENCH PASS' "$log"; then
    fail "the run from $name did not pass, see $log"
  else
    echo "mbist: $name BENCH PASS"
  fi
done

# report sign-off's own gate simulation of the BIST test
# Sign-off simulates each level's final netlist with the other level as RTL,
# from three random starts and from all ones.
for folder in "$signoff_slice" "$signoff_top"; do
  [ -n "$folder" ] || continue
  logs=$(ls "$folder"/gatesim/final/run.test=mbist.*.log 2>/dev/null | grep -v '\.cmd$')
  if [ -z "$logs" ]; then
    fail "no gate simulation of the BIST test in $folder"
    continue
  fi
  for log in $logs; do
    if grep -q '^BENCH PASS' "$log"; then
      echo "mbist: sign-off $(basename "$folder") $(basename "$log" .log) BENCH PASS"
    else
      fail "sign-off's run $log did not pass"
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "mbist: FAIL"
  exit 1
fi
echo "mbist: PASS"
