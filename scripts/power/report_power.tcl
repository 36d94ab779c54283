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
  # by reference: tie cells of the top are named after the slice they feed
  # (u_slice_0_14), and a name pattern read the slice's parasitics onto 24
  # of them too, with a warning for every name that they lack
  foreach slice [get_cells -filter "ref_name == fre_slice" *] {
    read_spef -path [get_full_name $slice] $::env(POWER_SLICE_SPEF)
  }
} else {
  puts "power: no parasitics given, so wire capacitance is left out"
}

read_sdc $project/constraints/pauillac_fre_func.sdc

# read the unit of each cell of the top and of the slice
foreach {scope file} [list top $::env(POWER_TOP_UNITS) slice $::env(POWER_SLICE_UNITS)] {
  set units_file [open $file]
  foreach line [split [read $units_file] "\n"] {
    set fields [split [string trim $line] " "]
    if {[llength $fields] == 2} {
      set unit_of($scope,[lindex $fields 0]) [lindex $fields 1]
    }
  }
  close $units_file
}
set slice_names {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "fre_slice"} {
    lappend slice_names [get_full_name $cell]
  }
}
set first_slice [lindex [lsort $slice_names] 0]

# report each run from its own activity
# The top's SAIF holds the top's own cells, and each replayed slice's one
# slice instance.
set summary [open $::env(POWER_SUMMARY) w]
set failed 0
foreach run $::env(POWER_RUNS) {
  set report $::env(POWER_REPORTS)/power_$run.txt
  set run_start [clock seconds]
  read_saif -scope power_harness/bench/dut $::env(POWER_ACTIVITY_DIR)/$run.top.saif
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

  # add up the standard-cell power of each unit of the top and of one slice
  set unit_start [clock seconds]
  array unset unit_power
  array set no_keys {}
  set scene [sta::parse_scene no_keys]
  foreach {scope cells} [list top [get_cells *] slice [get_cells $first_slice/*]] {
    foreach cell $cells {
      set reference [get_property $cell ref_name]
      if {$reference eq "fre_slice" || [string match fake* $reference]} {
        continue
      }
      set name [string map {\\ ""} [get_name $cell]]
      set unit [expr {[info exists unit_of($scope,$name)] ? $unit_of($scope,$name) : "unmapped"}]
      if {![info exists unit_power($scope,$unit)]} {
        set unit_power($scope,$unit) 0.0
      }
      set unit_power($scope,$unit) [expr {$unit_power($scope,$unit) + [lindex [sta::instance_power $cell $scene] 3]}]
    }
  }
  set units [open $::env(POWER_REPORTS)/units_$run.txt w]
  foreach key [lsort [array names unit_power]] {
    lassign [split $key ,] scope unit
    set label [expr {$scope eq "top" ? "top" : $first_slice}]
    puts $units [format "%s %s %s %.6f" $run $label $unit [expr {$unit_power($key) * 1e3}]]
  }
  close $units
  puts [format "power: %-8s standard-cell power of every unit added up in %d s" $run [expr {[clock seconds] - $unit_start}]]
}
close $summary
exit $failed
