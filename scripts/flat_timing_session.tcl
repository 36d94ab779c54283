# Flat timing of one mode at one corner

# Run in sta by flat_timing.tcl, which passes the files in the environment.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "$mode $corner"
set report_file $::env(FLAT_REPORT)
set path_count $::env(FLAT_PATHS)
suppress_msg 1212

proc progress { text } {
  puts "$::label: $text"
  flush stdout
}

# Sign-off writes '|' as the SPEF divider where names hold a slash. The
# reader maps that divider onto the netlist's escaped names only while the
# timer's own divider stays '/', so it is left alone.
proc read_all_parasitics {} {
  foreach item $::env(FLAT_SPEF) {
    lassign $item file instance
    if { $instance == "" } {
      read_spef $file
    } else {
      read_spef -path $instance $file
    }
  }
}

# read libraries and netlists
progress "reading [llength $::env(FLAT_LIBS)] libraries"
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  progress "reading $netlist"
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)
set slices [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *]
progress "linked $::env(FLAT_TOP) with [llength $slices] $::env(FLAT_BLOCK) instances"

# check that every slice instance has parasitics
set spef_paths [lmap item $::env(FLAT_SPEF) {lindex $item 1}]
if { [llength $::env(FLAT_SPEF)] > 0 } {
  foreach slice $slices {
    if { [get_full_name $slice] ni $spef_paths } {
      error "no parasitics for [get_full_name $slice]"
    }
  }
  # Read the parasitics once, ahead of the constraints, which set every load
  # before they ask for an arrival. A second read_spef -path adds the wire
  # load again in this timer, which doubled the slice's wire capacitance.
  progress "reading [llength $::env(FLAT_SPEF)] parasitics files"
  read_all_parasitics
} else {
  progress "no parasitics: wires count only their pins' capacitance"
}

# read the mode's constraints
# Outside openroad the arrival helper that the constraints source finds no
# macros to leave out, so the SRAMs' clock pins count towards the mean clock
# arrival here, unlike in sign-off's sessions. With 65 SRAMs among
# about 90,000 registers the mean moves by well under a picosecond.
set ::clock_tree_built $::env(FLAT_TREE)
cd $::env(FLAT_ROOT)
foreach sdc $::env(FLAT_SDC) {
  progress "reading $sdc"
  source $sdc
}
if { $::clock_tree_built } {
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
} else {
  progress "clocks ideal, because the layout has no clock tree"
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# count drivers that the parasitics leave out
set unannotated 0
if { [llength $::env(FLAT_SPEF)] > 0 } {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  foreach {match count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation] {
    incr unannotated $count
  }
  progress "$unannotated drivers without parasitics"
}

# Name the regions that a path passes, in order, as top and slice.
proc regions_of { path } {
  set regions {}
  set last ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set region [expr {[regexp {^u_slice_[0-9]+/} $name slice] ? $slice : "top"}]
    if { $region != $last } {
      lappend regions $region
      set last $region
    }
  }
  set kinds [lmap region $regions {expr {$region == "top" ? "top" : "slice"}}]
  if { [llength $kinds] == 1 } {
    return "$kinds internal"
  }
  return [join $kinds " to "]
}

# summarize one check
proc summary { kind } {
  set side [expr {$kind == "setup" ? "max" : "min"}]
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  return [list $worst $total $failing]
}

progress "timing setup and hold"
set results [dict create]
foreach kind {setup hold} {
  dict set results $kind [summary $kind]
}

# worst paths that cross a slice boundary
set boundary [get_pins -of_objects $slices]
set crossing [dict create]
foreach kind {setup hold} {
  set side [expr {$kind == "setup" ? "max" : "min"}]
  set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -endpoint_path_count 1]
  dict set crossing $kind [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
}

# worst paths between registers of the slices
set slice_starts [get_pins u_slice_*/*/CLK]
set slice_ends [get_pins u_slice_*/*/D]
set inside [dict create]
foreach kind {setup hold} {
  set side [expr {$kind == "setup" ? "max" : "min"}]
  set paths [find_timing_paths -path_delay $side -from $slice_starts -to $slice_ends -group_path_count 1 -endpoint_path_count 1]
  dict set inside $kind [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
}

# check slew and capacitance at the slice pins
# A slice pin is hierarchical here and has no slew of its own, so an input
# is judged at the cells inside the slice that it drives, and an output at
# the cell inside that drives it, against the limits of the libraries and
# the constraints. An input that drives nothing inside is counted apart.
progress "checking slew and capacitance at the slice pins"
proc limit_check { kind net } {
  sta::redirect_string_begin
  report_check_types -max_$kind -verbose -digits 3 -net $net
  set text [sta::redirect_string_end]
  set words [expr {$kind == "slew" ? "slew" : "capacitance"}]
  if { [regexp "Pin (\\S+) \\S+\\s+max $words\\s+(\\S+)\\s+$words\\s+(\\S+)" $text -> pin limit value] } {
    return [list $pin $value $limit [expr {$limit - $value}]]
  }
  return {}
}
set pin_checks [dict create input_slew {} output_slew {} output_capacitance {}]
set unloaded {}
foreach pin $boundary {
  set direction [get_property $pin direction]
  if { $direction ni {input output} } {
    continue
  }
  set inner [[$pin term] net]
  if { $inner == "NULL" || [llength [get_pins -quiet -of_objects $inner]] == 0 } {
    if { $direction == "input" } {
      lappend unloaded [get_full_name $pin]
    }
    continue
  }
  set kinds [expr {$direction == "input" ? "slew" : "slew capacitance"}]
  foreach kind $kinds {
    set check [limit_check $kind $inner]
    if { [llength $check] } {
      dict lappend pin_checks ${direction}_$kind [list [get_full_name $pin] {*}$check]
    }
  }
}
set electrical [dict create]
dict for {key checks} $pin_checks {
  set checks [lsort -real -index 4 $checks]
  dict set pin_checks $key $checks
  set over 0
  foreach check $checks {
    incr over [expr {[lindex $check 4] < 0}]
  }
  if { [llength $checks] } {
    lassign [lindex $checks 0] slice_pin cell_pin value limit slack
    dict set electrical $key [list [format %.1f $value] [format %.1f $slack] $over $slice_pin]
  } else {
    dict set electrical $key [list none none 0 none]
  }
}
progress "slice pins: [join [lmap {key figures} $electrical {list $key [lrange $figures 0 2]}] {, }],\
  [llength $unloaded] inputs with no load inside"

# write the report
set report [open $report_file w]
puts $report "Flat timing of $::env(FLAT_TOP), mode $mode, corner $corner"
puts $report "Clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts $report "Drivers without parasitics: $unannotated"
puts $report "Parasitics: [expr {[llength $::env(FLAT_SPEF)] ? [join [lsort -unique [lmap item $::env(FLAT_SPEF) {lindex $item 0}]] {, }] : "none"}]"
puts $report ""
puts $report [format "%-6s %12s %14s %10s %18s %16s" check "WNS (ps)" "TNS (ps)" failing "crossing WNS (ps)" "in slices (ps)"]
foreach kind {setup hold} {
  lassign [dict get $results $kind] worst total failing
  puts $report [format "%-6s %12.1f %14.1f %10d %18s %16s" $kind $worst $total $failing \
    [dict get $crossing $kind] [dict get $inside $kind]]
}

# list the slice pins nearest their slew and capacitance limits
puts $report ""
puts $report "Slice pins: inputs at the cells that they drive, outputs at the cells that drive them"
puts $report [format "%-20s %10s %10s %8s" check "worst" "slack" "over"]
dict for {key figures} $electrical {
  lassign $figures value slack over
  puts $report [format "%-20s %10s %10s %8d" $key $value $slack $over]
}
puts $report "Inputs with no load inside the slice, not judged here: [llength $unloaded]"
if { [llength $unloaded] } {
  puts $report "  for example [join [lrange [lsort -dictionary $unloaded] 0 9] {, }]"
}
dict for {key checks} $pin_checks {
  set unit [expr {[string match *slew $key] ? "ps" : "fF"}]
  set shown [lrange $checks 0 19]
  foreach check [lrange $checks 20 end] {
    if { [lindex $check 4] < 0 } {
      lappend shown $check
    }
  }
  puts $report "\nWorst $key ($unit), every pin over its limit and the 20 nearest"
  puts $report [format "  %-36s %-44s %10s %10s %10s" "slice pin" "cell pin" value limit slack]
  foreach check $shown {
    puts $report [format "  %-36s %-44s %10.1f %10.1f %10.1f" {*}$check]
  }
}
close $report

# sort the worst endpoints by the regions that their paths pass
set worst_by_region [dict create]
foreach kind {setup hold} {
  set side [expr {$kind == "setup" ? "max" : "min"}]
  set regions [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    set key [regions_of $path]
    set slack [get_property $path slack]
    if { ![dict exists $regions $key] } {
      dict set regions $key [list $slack 0]
      dict set worst_by_region $kind $key [list [get_property $path startpoint] [get_property $path endpoint]]
    }
    dict set regions $key [list [expr {min($slack, [lindex [dict get $regions $key] 0])}] \
      [expr {[lindex [dict get $regions $key] 1] + ($slack < 0)}]]
  }
  set report [open $report_file a]
  puts $report "\nWorst $kind by the regions that a path passes, over the $path_count worst endpoints"
  dict for {key value} $regions {
    puts $report [format "  %-28s worst %9.1f ps, %6d failing" $key {*}$value]
  }
  close $report
}

# detailed worst paths
sta::redirect_file_append_begin $report_file
puts "\nWorst setup endpoints"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
puts "Worst hold endpoints"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
dict for {kind regions} $worst_by_region {
  dict for {key points} $regions {
    puts "Worst $kind path, $key"
    lassign $points start end
    report_checks -path_delay [expr {$kind == "setup" ? "max" : "min"}] -from $start -to $end -fields {fanout cap slew} -digits 1
  }
}
puts "Worst setup path across a slice boundary"
report_checks -path_delay max -through $boundary -fields {fanout cap slew} -digits 1
puts "Worst hold path across a slice boundary"
report_checks -path_delay min -through $boundary -fields {fanout cap slew} -digits 1
puts "Worst setup path between registers of the slices"
report_checks -path_delay max -from $slice_starts -to $slice_ends -fields {fanout cap slew} -digits 1
puts "Worst hold path between registers of the slices"
report_checks -path_delay min -from $slice_starts -to $slice_ends -fields {fanout cap slew} -digits 1
sta::redirect_file_end

# hand the figures to flat_timing.tcl
lassign [dict get $results setup] setup_worst setup_total setup_failing
lassign [dict get $results hold] hold_worst hold_total hold_failing
puts [format "RESULT %s %s %.1f %.1f %d %.1f %.1f %d %s %s %d %s %s %s %s %s %d" $mode $corner $setup_worst $setup_total \
  $setup_failing $hold_worst $hold_total $hold_failing [dict get $crossing setup] [dict get $crossing hold] $unannotated \
  [dict get $inside setup] [dict get $inside hold] [list [dict get $electrical input_slew]] \
  [list [dict get $electrical output_slew]] [list [dict get $electrical output_capacitance]] [llength $unloaded]]
