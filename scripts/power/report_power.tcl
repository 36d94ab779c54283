# Power of the runs on the final netlists

set project $::env(POWER_PROJECT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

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
puts "power: reading $::env(POWER_SLICE_NETLIST) and $::env(POWER_TOP_NETLIST)"
read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design pauillac_fre

# read the parasitics of the top and of each slice
if {$::env(POWER_TOP_SPEF) ne ""} {
  puts "power: reading $::env(POWER_TOP_SPEF) and $::env(POWER_SLICE_SPEF)"
  read_spef $::env(POWER_TOP_SPEF)
  foreach slice [get_cells u_slice_*] {
    read_spef -path [get_full_name $slice] $::env(POWER_SLICE_SPEF)
  }
} else {
  puts "power: no parasitics given, so wire capacitance is left out"
}

read_sdc $project/constraints/pauillac_fre_func.sdc

# report each run from its own activity
# Every file annotates the same pins, so each read replaces the last.
set summary [open $::env(POWER_SUMMARY) w]
foreach run $::env(POWER_RUNS) {
  set activity $::env(POWER_ACTIVITY_DIR)/$run.saif
  set report $::env(POWER_REPORTS)/power_$run.txt
  puts "power: $run, reading $activity"
  read_saif -scope power_harness/bench/dut $activity
  report_activity_annotation > $::env(POWER_REPORTS)/activity_$run.txt
  report_power -digits 6 > $report

  # take the design's and the macros' totals from the report
  set text [read [set file [open $report]]]
  close $file
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]
      || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macro]} {
    puts "power: FAIL no totals in $report"
    exit 1
  }
  puts [format "power: %-8s total %.3f mW, macros %.3f mW" $run [expr {$total * 1e3}] [expr {$macro * 1e3}]]
  puts $summary "$run $total $macro"
}
close $summary
exit 0
