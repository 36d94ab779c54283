#!/usr/bin/env bash
# Where each sign-off result lies
cd "$(dirname "$0")/.."

# print one result line
show() {
  local name="$1" path="$2" verdict="$3"
  printf '%-16s %-44s %s\n' "$name" "$path" "$verdict"
}

# read a verdict, or say that the result is missing
verdict_of() {
  local file="$1"
  if [ ! -f "$file" ]; then
    echo "MISSING"
    return
  fi
  grep -Eo '(SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)|\b(PASS|FAIL)\b)' "$file" | tail -1
}

echo "Sign-off results"
for level in fre_slice pauillac_fre; do
  report="build/signoff/$level/report.json"
  if [ -f "$report" ]; then
    verdict=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1])).get('verdict', 'unread'))" "$report")
  else
    verdict="MISSING"
  fi
  show "$level" "build/signoff/$level/" "$verdict"
done
for check in flat_timing scan_shift_slice scan_shift four_state power_ratios gating_share sram_duty vt_share utilization; do
  show "$check" "build/reports/$check.log" "$(verdict_of build/reports/$check.log)"
done
