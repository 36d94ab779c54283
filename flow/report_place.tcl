# Placed timing report

# Reports the committed functional constraints on the placed block, with
# parasitics estimated from placement and ideal clocks, at the slow corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# summary
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# worst endpoints, then the worst by kind of startpoint
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1
puts "Worst from registers and macros"
report_checks -path_delay max -from [all_registers -clock_pins] -fields {fanout cap slew} -digits 1
puts "Worst from inputs"
report_checks -path_delay max -from [all_inputs] -fields {fanout cap slew} -digits 1
puts "Worst to outputs"
report_checks -path_delay max -to [all_outputs] -fields {fanout cap slew} -digits 1

# worst path into each unit
set units [dict create]
foreach pin [all_registers -data_pins] {
  if { [regexp {^(u_[a-z_]+)\.} [get_full_name $pin] -> unit] } {
    dict lappend units $unit $pin
  }
}
foreach unit [lsort [dict keys $units]] {
  foreach path [find_timing_paths -path_delay max -to [dict get $units $unit] -group_path_count 1] {
    puts [format "Worst into %-12s %8.1f ps from %s" $unit [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
}
