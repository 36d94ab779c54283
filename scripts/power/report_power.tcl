# Power of the runs on the final netlists

set project $::env(POWER_PROJECT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# read the typical libraries
set step_start [clock seconds]
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                      OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
                      SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
puts "power: read the libraries in [expr {[clock seconds] - $step_start}] s"

# link both levels
set step_start [clock seconds]
puts "power: reading $::env(POWER_SLICE_NETLIST) and $::env(POWER_TOP_NETLIST)"
read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design pauillac_fre
puts "power: linked in [expr {[clock seconds] - $step_start}] s"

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
# The top's VCD holds the top's cells, and each replayed slice's SAIF one
# slice instance.
set summary [open $::env(POWER_SUMMARY) w]
set failed 0
foreach run $::env(POWER_RUNS) {
  set report $::env(POWER_REPORTS)/power_$run.txt
  set run_start [clock seconds]
  read_vcd -scope power_harness/bench/dut $::env(POWER_ACTIVITY_DIR)/$run.top.vcd
  set slices [lsort [glob -nocomplain $::env(POWER_ACTIVITY_DIR)/$run.slice*.saif]]
  foreach activity $slices {
    read_saif -scope power_slice_replay $activity
  }
  puts "power: $run, read the top's activity and [llength $slices] slices' in [expr {[clock seconds] - $run_start}] s"

  # judge the share of pins that the simulation annotates
  set annotation $::env(POWER_REPORTS)/activity_$run.txt
  report_activity_annotation > $annotation
  set counts [dict create vcd 0 saif 0 input 0 unannotated 0]
  set file [open $annotation]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(vcd|saif|input|unannotated)\s+(\d+)$} [string trim $line] -> kind count]} {
      dict set counts $kind $count
    }
  }
  close $file
  set pins [expr {[dict get $counts vcd] + [dict get $counts saif] + [dict get $counts input] + [dict get $counts unannotated]}]
  if {$pins == 0} {
    puts "power: FAIL no pin counts in $annotation"
    exit 1
  }
  set annotated [expr {100.0 * ([dict get $counts vcd] + [dict get $counts saif]) / $pins}]
  puts [format "power: %-8s %d of %d pins annotated from simulation (%.2f%%)" $run \
          [expr {[dict get $counts vcd] + [dict get $counts saif]}] $pins $annotated]
  puts [format "FIGURE annotated_pins_%s_percent %.2f" $run $annotated]
  if {$annotated < 95.0} {
    puts "power: FAIL $run annotates fewer than 95% of the pins"
    set failed 1
  }

  # take the design's and the macros' totals from the report
  set report_start [clock seconds]
  report_power -digits 6 > $report
  set text [read [set file [open $report]]]
  close $file
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]
      || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macro]} {
    puts "power: FAIL no totals in $report"
    exit 1
  }
  puts [format "power: %-8s total %.3f mW, macros %.3f mW, reported in %d s" $run \
          [expr {$total * 1e3}] [expr {$macro * 1e3}] [expr {[clock seconds] - $report_start}]]
  puts $summary "$run $total $macro"
}
close $summary
exit $failed
