#!/usr/bin/env bash
# Cell models for simulation
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 OUTPUT.v" >&2
  exit 2
fi
output=$1
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# collect the typical Liberty of each threshold voltage
libs=()
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
               OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
               SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
    file=$lib_dir/asap7sc7p5t_$group
    if [ ! -f "$file" ]; then
      echo "cell models: missing $file" >&2
      exit 1
    fi
    libs+=("$file")
  done
done

# write the functional models
# Yosys leaves out the clock gates, since their Liberty gives a state table
# and no function, so they are written by hand below.
echo "cell models: reading ${#libs[@]} Liberty files"
script=""
for file in "${libs[@]}"; do
  script+="read_liberty -ignore_miss_func $file; "
done
mkdir -p "$(dirname "$output")"
yosys -q -p "${script}write_verilog -noattr $output.tmp"

# add the clock gates
# The enable latch is transparent while the clock is low, so the gated clock
# keeps the enable sampled before the rising edge.
zcat -f "${libs[@]}" | sed -n 's/^ *cell (\(ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\)).*/\1/p' | sort -u |
while read -r cell; do
  cat <<MODEL
module $cell (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @*
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
done >> "$output.tmp"

# add the physical-only cells
# Taps, fillers and decaps have no Liberty view and only supply pins, so
# they get empty modules.
lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
awk '$1 == "MACRO" { name = $2; signal = 0 }
     $1 == "PIN" && $2 != "VDD" && $2 != "VSS" { signal = 1 }
     $1 == "END" && $2 == name { if (!signal) print name }' \
  "$lef_dir"/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef | sort -u |
while read -r cell; do
  printf 'module %s;\nendmodule\n' "$cell"
done >> "$output.tmp"

mv "$output.tmp" "$output"
echo "cell models: $(grep -c '^module' "$output") cells in $output"
