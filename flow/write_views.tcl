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
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# write the views
# The model takes the clock's latency inside the block, and none from outside.
set_clock_latency -source 0 [all_clocks]
set view $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view

# read the kit's slew limit
# The model carries no slew or capacitance limit, so the level above would
# take every slice pin as a sharp edge. The slice's inputs get the kit's
# default limit and its outputs the limit of the cell that drives them.
set kit_file [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) *asap7sc7p5t_INVBUF_*]
set file [open $kit_file rb]
if { [file extension $kit_file] == ".gz" } {
  zlib push gunzip $file
}
set kit_header [read $file 8192]
close $file
if { ![regexp {default_max_transition\s*:\s*([0-9.]+)} $kit_header -> slew_limit] ||
     ![regexp {time_unit\s*:\s*"([^"]+)"} $kit_header -> kit_time_unit] } {
  utl::error FLW 850 "No default_max_transition or time_unit in $kit_file."
}

# find each output's capacitance limit
# The level above sees only its own load at the pin, so the wire and pins
# inside the slice come off the driver's limit. A tie cell has no limit.
# The placement estimate holds the port's load, so it is made again.
set_load 0 [all_outputs]
if { ![file exists $spef] } {
  estimate_parasitics -placement
}
set output_limits [dict create]
set tied {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if { [llength $net] != 1 } {
    utl::error FLW 851 "No net of the name of output $name."
  }
  sta::redirect_string_begin
  report_check_types -max_capacitance -verbose -digits 3 -net $net
  set check [sta::redirect_string_end]
  if { [regexp {max capacitance\s+([0-9.]+)\s+capacitance\s+([0-9.]+)} $check -> limit inside] } {
    dict set output_limits $name [format %.3f [expr {$limit - $inside}]]
  } else {
    lappend tied $name
  }
}
set power_pins {}
foreach port [get_ports *] {
  if { [get_property $port direction] in {power ground} } {
    lappend power_pins [get_full_name $port]
  }
}

# rewrite the view with its limits
# Before the tree the block's clock is ideal, but the model derives clock
# tree arcs from the unbuffered clock nets (over 4 ns at 10,000 sinks), so
# they are dropped from a view of an earlier stage.
set file [open $view]
set lines [split [read $file] "\n"]
close $file
set drop_tree_arcs [expr {[string index $stage 0] < 4}]
set kept {}
set group {}
set pin ""
set limited_inputs 0
foreach line $lines {
  if { $drop_tree_arcs && [llength $group] == 0 && [regexp {^      timing\(\) \{$} $line] } {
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

  # add the limits in the view's units
  if { [regexp {^  time_unit\s*:\s*"([^"]+)"} $line -> view_time_unit] } {
    if { $view_time_unit != $kit_time_unit } {
      utl::error FLW 852 "The view counts time in $view_time_unit and the kit in $kit_time_unit."
    }
    lappend kept "  default_max_transition : $slew_limit;"
  } elseif { [regexp {^    pin\("(.+)"\) \{$} $line -> pin] } {
    continue
  } elseif { $pin != "" && $line == "      direction : input;" && $pin ni $power_pins } {
    lappend kept "      max_transition : $slew_limit;"
    incr limited_inputs
  } elseif { $pin != "" && $line == "      direction : output;" && [dict exists $output_limits $pin] } {
    lappend kept "      max_capacitance : [dict get $output_limits $pin];"
  }
  set pin ""
}
if { ![info exists view_time_unit] || ![regexp {capacitive_load_unit \(1,fF\)} [join $kept "\n"]] } {
  utl::error FLW 853 "$view has no time unit or counts capacitance in other than fF."
}
set file [open $view w]
puts -nonewline $file [join $kept "\n"]
close $file
set capacitances [lsort -real [dict values $output_limits]]
puts "Limits: max_transition $slew_limit on $limited_inputs inputs, max_capacitance [lindex $capacitances 0] to\
  [lindex $capacitances end] fF on [dict size $output_limits] outputs, none on [llength $tied] tied outputs."
puts "Wrote $view from $stage."
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "Wrote $view_dir/$design.lef from $stage."

  # open the obstruction around the top-layer pins
  source $::env(FLOW_DIR)/abstract_openings.tcl
  set windows [open_pin_windows $view_dir/$design.lef M5 0.024 0.05]
  puts "Opened $windows pin windows in the M5 obstruction."
}
