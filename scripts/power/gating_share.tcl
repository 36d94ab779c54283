# Share of flops behind a clock gate

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set limit 95.0

# read the typical libraries
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                      OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
                      SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# link both levels
puts "gating: reading $::env(GATING_SLICE_NETLIST) and $::env(GATING_TOP_NETLIST)"
read_verilog $::env(GATING_SLICE_NETLIST)
read_verilog $::env(GATING_TOP_NETLIST)
link_design pauillac_fre

# mark every clock pin in the fanout of a clock gate
# The gate's CLK to GCLK arc is combinational, so the fanout of a slice's
# root gate runs on through the stage gates below it and through the
# buffers and inverters of the tree.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "gating: tracing [llength $gates] clock gates"
foreach gate $gates {
  foreach pin [get_fanout -from [get_pins [get_full_name $gate]/GCLK] -flat -endpoints_only] {
    set gated([get_full_name $pin]) 1
  }
}

# count the flops of each level
# Macros are not flops, and a slice's flops count into the top's share.
set levels {top slice}
foreach level $levels {
  set total($level) 0
  set behind($level) 0
}
set report [open $::env(GATING_REPORT) w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fake* [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set level [expr {[string match u_slice_*/* $name] ? "slice" : "top"}]
  incr total($level)
  if {[info exists gated($name)]} {
    incr behind($level)
  } else {
    puts $report "ungated $name [get_property $cell ref_name]"
  }
}
close $report

# print the shares
set all_total 0
set all_behind 0
foreach level $levels {
  set share [expr {$total($level) ? 100.0 * $behind($level) / $total($level) : 0.0}]
  puts [format "gating: %-5s %7d of %7d flops behind a clock gate (%.2f%%)" $level $behind($level) $total($level) $share]
  incr all_total $total($level)
  incr all_behind $behind($level)
}
if {$all_total == 0} {
  puts "gating: FAIL no flops found"
  exit 1
}
set share [expr {100.0 * $all_behind / $all_total}]
puts [format "FIGURE gated_flops_percent %.2f" $share]
puts "gating: ungated flops listed in $::env(GATING_REPORT)"
if {$share < $limit} {
  puts [format "gating: FAIL %.2f%% of flops gated, under %.0f%%" $share $limit]
  exit 1
}
puts [format "gating: PASS %.2f%% of flops gated, at least %.0f%%" $share $limit]
exit 0
