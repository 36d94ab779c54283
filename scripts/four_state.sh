#!/usr/bin/env bash
# Four-state simulation of the RTL
#
# Usage: scripts/four_state.sh [--out DIR] [--replace FILE=COPY]...
# Runs the RTL of design.json with both SRAM models in Icarus Verilog. Each
# --replace compiles COPY in place of the design file FILE, which the test
# cases use to show that a bad module fails.
set -uo pipefail

project_dir="$(cd "$(dirname "$0")/.." && pwd)"
out_dir="$project_dir/build/four_state"
declare -A replacement
while [ $# -gt 0 ]; do
  case "$1" in
    --out)
      out_dir="$2"
      shift 2
      ;;
    --replace)
      replacement["${2%%=*}"]="${2#*=}"
      shift 2
      ;;
    *)
      echo "usage: $0 [--out DIR] [--replace FILE=COPY]..."
      echo "four-state: FAIL"
      exit 2
      ;;
  esac
done

fail() {
  echo "four-state: $*"
  echo "four-state: FAIL"
  exit 1
}

# check the tools
for tool in iverilog vvp jq timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done

# collect the sources
cd "$project_dir" || fail "no project folder"
sources=()
for file in $(jq -r '.files[]' design.json); do
  if [ -n "${replacement[$file]:-}" ]; then
    echo "four-state: $file replaced by ${replacement[$file]}"
    file="${replacement[$file]}"
  fi
  [ -f "$file" ] || fail "missing source $file"
  sources+=("$file")
done
sources+=(tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v tests/models/ICGx1_ASAP7_75t_R.v
  tests/four_state/four_state_tb.sv)

# compile
mkdir -p "$out_dir"
echo "four-state: compiling ${#sources[@]} files with Icarus Verilog"
timeout 300 iverilog -g2012 -o "$out_dir/four_state.vvp" -s four_state_tb "${sources[@]}" >"$out_dir/compile.log" 2>&1
status=$?
grep -v "sorry: constant selects in always_\* processes\|for statement must use the index" "$out_dir/compile.log"
[ $status -eq 0 ] || fail "iverilog failed (exit $status, see $out_dir/compile.log)"

# simulate
echo "four-state: simulating"
timeout 600 vvp -n "$out_dir/four_state.vvp" >"$out_dir/simulate.log" 2>&1
status=$?
grep -E "^(four-state|FOUR STATE)" "$out_dir/simulate.log"
[ $status -eq 0 ] || fail "vvp stopped with exit $status (see $out_dir/simulate.log)"
grep -q "^FOUR STATE PASS" "$out_dir/simulate.log" || fail "an output was unknown, or the testbench did not finish"
echo "four-state: PASS"
