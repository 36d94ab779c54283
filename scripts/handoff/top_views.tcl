# Top abstract and timing view

# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow clock to output.
source [file dirname [info script]]/libraries.tcl
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set design pauillac_fre

# read one corner's libraries and the slice's view of that corner
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_liberty $::env(VIEW_SLICE_DIR)/fre_slice_$corner.lib

# load the block with sign-off's parasitics
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
puts "views: read $::env(VIEW_ODB) and $::env(VIEW_SPEF)"

# The top's constraints give every input a driving cell, the clock ports
# included, and the model would count that cell into every arc. The clock
# ports are left out of it here, as the slice's constraints do themselves.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {
  set kept {}
  foreach port [lindex $args end] {
    if { [get_full_name $port] ni {core_clk apb_pclk} } {
      lappend kept $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
}
set ::clock_tree_built 1
set ::write_timing_view 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# One view serves both modes, so scan_en stays free as in the slice's view.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# write the timing model
# The model takes the clock's latency inside the block, and none from outside.
set_clock_latency -source 0 [all_clocks]
set view $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view
puts "views: wrote $view"

# write the abstract once
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "views: wrote $out/$design.lef"
}
