# Block abstract and timing view

# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow clock to output. The committed SDC
# leaves the clock port undriven in this session, so that no arc counts a
# driving cell.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)

# read one corner's libraries
source $::env(PLATFORM_TCL)
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib_file
}

# load the block and its constraints
# Once the tree is built, port budgets count from its mean arrival.
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if { [string index $stage 0] >= 4 } {
  set ::clock_tree_built 1
}
set ::write_timing_view 1
read_sdc $::env(SDC_FILE)
# One view serves every mode at the level above. The functional constraints
# hold scan_en at 0, and scan_out, gated with it, would then have no arc, so
# that the top's shift mode would find its chains broken at every slice. The
# view is written with scan_en free; the top holds its scan_en port in each
# mode, and a pin held constant takes no check.
if { [llength [get_ports -quiet scan_en]] > 0 } {
  unset_case_analysis [get_ports scan_en]
}
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# write the views
# The model takes the clock's latency inside the block, and none from outside.
set_clock_latency -source 0 [all_clocks]
set view $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view

# Before the tree the block's clock is ideal, but the model derives clock
# tree arcs from the unbuffered clock nets (over 4 ns at 10,000 sinks), so
# they are dropped from a view of an earlier stage.
if { [string index $stage 0] < 4 } {
  set file [open $view]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set group {}
  foreach line $lines {
    if { [llength $group] == 0 && [regexp {^      timing\(\) \{$} $line] } {
      set group [list $line]
      continue
    }
    if { [llength $group] > 0 } {
      lappend group $line
      if { $line == "      \}" } {
        if { ![regexp {clock_tree_path} [join $group "\n"]] } {
          lappend kept {*}$group
        }
        set group {}
      }
      continue
    }
    lappend kept $line
  }
  set file [open $view w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}
puts "Wrote $view from $stage."
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "Wrote $view_dir/$design.lef from $stage."

  # open the obstruction around the top-layer pins
  source $::env(FLOW_DIR)/abstract_openings.tcl
  set windows [open_pin_windows $view_dir/$design.lef M5 0.024 0.05]
  puts "Opened $windows pin windows in the M5 obstruction."
}
