#!/usr/bin/env bash
# Clock-gating share of the final netlists
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 TOP_NETLIST.v SLICE_NETLIST.v" >&2
  exit 2
fi
project=$(cd "$(dirname "$0")/../.." && pwd)
out=${POWER_REPORTS:-$project/build/reports/power}
mkdir -p "$out"

for file in "$1" "$2"; do
  if [ ! -f "$file" ]; then
    echo "gating: FAIL missing netlist $file"
    exit 1
  fi
done

# run the count and keep its log
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export GATING_TOP_NETLIST=$1
export GATING_SLICE_NETLIST=$2
export GATING_REPORT=$out/gating_ungated.txt
status=0
sta -no_splash -threads 3 -exit "$project/scripts/power/gating_share.tcl" 2>&1 |
  grep -v '^Warning' | tee "$out/gating.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^gating: PASS' "$out/gating.log"; then
  grep -q '^gating: FAIL' "$out/gating.log" || echo "gating: FAIL the count did not finish"
  exit 1
fi
