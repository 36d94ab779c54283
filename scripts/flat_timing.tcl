#!/usr/bin/env tclsh
# Flat timing across the slice boundary

set usage {usage: flat_timing.tcl --top PATH --slice PATH [options]
  PATH is a signoff output folder (layout/final.v, parasitics/CORNER.spef),
  a database (.odb, with parasitics estimated from placement), or a netlist (.v)
  --top-spef FILE, --slice-spef FILE   parasitics for a netlist, at every corner
  --modes func,shift   --corners slow,fast   --sdc MODE=FILE (replaces the mode's)
  --clocks propagated|ideal   --paths N   --jobs N   --out DIR
  --mismatch fail|warn   (slice ports that the top's netlist does not match,
                          or SPEF names that the netlists do not hold)}
set project [file normalize [file join [file dirname [info script]] ..]]
set scripts [file join $project scripts]

# read the arguments
set options [dict create --top "" --slice "" --top-spef "" --slice-spef "" --modes func,shift --corners slow,fast \
  --clocks propagated --paths 2000 --jobs 3 --mismatch fail --out [file join $project build reports flat_timing]]
set sdc_files [dict create \
  func [file join $project constraints pauillac_fre_func.sdc] \
  shift [file join $project constraints pauillac_fre_shift.sdc]]
foreach {key value} $argv {
  if { $key == "--sdc" && [regexp {^(\w+)=(.+)$} $value -> mode file] } {
    dict set sdc_files $mode [file normalize $file]
  } elseif { [dict exists $options $key] && $value != "" } {
    dict set options $key $value
  } else {
    puts stderr $usage
    puts "FAIL: flat timing: bad argument '$key'"
    exit 2
  }
}
if { [llength $argv] % 2 || [dict get $options --top] == "" || [dict get $options --slice] == "" } {
  puts stderr $usage
  puts "FAIL: flat timing: --top and --slice are needed"
  exit 2
}
set out [file normalize [dict get $options --out]]
file mkdir $out

proc fail { text } {
  puts "FAIL: flat timing: $text"
  exit 1
}

# Corner names of sign-off's parasitics, and the Liberty corner of each.
set corner_files {slow SS fast FF}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set library_dir [file join $flow_home platforms asap7 lib NLDM]

# gather each corner's libraries
# The ICG cells' falling arc from CLK to GCLK carries a condition on ENA and
# SE. Where case analysis holds a gate open (SE high in shift), that condition
# turns true and the timer drops the unconditioned rising arc, so the gate
# would pass no rising edge. The timer reads copies without that condition.
set libraries [dict create]
foreach corner [split [dict get $options --corners] ,] {
  if { ![dict exists $corner_files $corner] } {
    fail "unknown corner $corner"
  }
  set process [dict get $corner_files $corner]
  set found {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {RVT LVT SLVT} {
      set file [glob -nocomplain [file join $library_dir "asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*"]]
      if { [llength $file] != 1 } {
        fail "no Liberty for $group $vt $process in $library_dir"
      }
      if { $group == "SEQ" } {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if { ![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] } {
          fail "no ICG arc condition to remove in $file"
        }
        set file [file join $out liberty [file tail $file]]
        file mkdir [file dirname $file]
        set channel [open $file w]
        puts -nonewline $channel $text
        close $channel
      }
      lappend found $file
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_64x64} {
    lappend found [file join $library_dir $macro.lib]
  }
  dict set libraries $corner $found
}

# Return the netlist and the parasitics by corner of one level.
proc level_inputs { level path spef } {
  global out scripts libraries corner_files
  set path [file normalize $path]
  if { $spef != "" } {
    set spef [file normalize $spef]
  }
  if { [file isdirectory $path] } {
    set netlist [file join $path layout final.v]
    set parasitics [dict create]
    dict for {corner libs} $libraries {
      dict set parasitics $corner [file join $path parasitics [dict get $corner_files $corner].spef]
    }
  } elseif { [file extension $path] == ".odb" } {
    set netlist [file join $out inputs $level.v]
    set estimate [file join $out inputs $level.spef]
    file mkdir [file dirname $netlist]
    puts "flat timing: writing the netlist and placement parasitics of $level from $path"
    set ::env(FLAT_DB) $path
    set ::env(FLAT_NETLIST) $netlist
    set ::env(FLAT_SPEF) $estimate
    set ::env(FLAT_LIBS) [lindex [dict values $libraries] 0]
    set log [file join $out inputs $level.log]
    if { [catch {exec openroad -no_init -no_splash -threads 3 -exit [file join $scripts flat_timing_inputs.tcl] >$log 2>@1}] } {
      fail "writing the inputs of $level failed, see $log"
    }
    set parasitics [dict create]
    dict for {corner libs} $libraries {
      dict set parasitics $corner $estimate
    }
  } else {
    set netlist $path
    set parasitics [dict create]
    if { $spef != "" } {
      dict for {corner libs} $libraries {
        dict set parasitics $corner $spef
      }
    }
  }
  foreach file [concat $netlist [dict values $parasitics]] {
    if { ![file readable $file] } {
      fail "missing input $file"
    }
  }
  return [list $netlist $parasitics]
}

lassign [level_inputs fre_slice [dict get $options --slice] [dict get $options --slice-spef]] slice_netlist slice_spef
lassign [level_inputs pauillac_fre [dict get $options --top] [dict get $options --top-spef]] top_netlist top_spef

# find the slice instances in the top's netlist
set channel [open $top_netlist]
set matches [regexp -all -inline -line {^\s*fre_slice\s+(\S+)\s*\(} [read $channel]]
close $channel
set slices [lsort -dictionary [lmap {match name} $matches {set name}]]
if { [llength $slices] != 8 } {
  fail "[llength $slices] fre_slice instances in $top_netlist, 8 expected"
}
if { ([dict size $top_spef] == 0) != ([dict size $slice_spef] == 0) } {
  fail "parasitics for one level only"
}

# start one sta session for each mode and corner, at most --jobs at once
set sessions {}
foreach mode [split [dict get $options --modes] ,] {
  if { ![dict exists $sdc_files $mode] } {
    fail "no constraints for mode $mode"
  }
  foreach corner [dict keys $libraries] {
    lappend sessions [list $mode $corner]
  }
}
set tree [expr {[dict get $options --clocks] == "propagated"}]
set running 0
set results [dict create]
set mismatches [dict create]
set spef_mismatches [dict create]

proc start_session { mode corner } {
  global options libraries sdc_files slice_netlist top_netlist slice_spef top_spef slices out project scripts tree running
  set spef {}
  if { [dict size $top_spef] } {
    lappend spef [list [dict get $top_spef $corner] ""]
    foreach slice $slices {
      lappend spef [list [dict get $slice_spef $corner] $slice]
    }
  }
  set ::env(FLAT_MODE) $mode
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_LIBS) [dict get $libraries $corner]
  set ::env(FLAT_NETLISTS) [list $slice_netlist $top_netlist]
  set ::env(FLAT_TOP) pauillac_fre
  set ::env(FLAT_BLOCK) fre_slice
  set ::env(FLAT_SPEF) $spef
  set ::env(FLAT_SDC) [list [dict get $sdc_files $mode]]
  set ::env(FLAT_TREE) $tree
  set ::env(FLAT_ROOT) $project
  set ::env(FLAT_PATHS) [dict get $options --paths]
  set ::env(FLAT_REPORT) [file join $out ${mode}_$corner.rpt]
  set log [file join $out ${mode}_$corner.log]
  set channel [open "|sta -no_init -no_splash -threads 1 -exit [file join $scripts flat_timing_session.tcl] |& cat" r]
  fconfigure $channel -blocking 0 -buffering line
  set logfile [open $log w]
  fileevent $channel readable [list session_output $channel $logfile $mode $corner]
  incr running
  puts "flat timing: started $mode at the $corner corner, log $log"
}

proc session_output { channel logfile mode corner } {
  global results running mismatches spef_mismatches
  while { [gets $channel line] >= 0 } {
    puts $logfile $line
    if { [regexp {^Warning 20[01]: .*(instance \S+ port .*)$} $line -> text] } {
      dict set mismatches $text 1
    } elseif { [regexp {^Warning \d+: (\S+\.spef) line \d+, (.*)$} $line -> file text] } {
      dict set spef_mismatches "[file tail $file]: $text" 1
    }
    if { [regexp {^RESULT } $line] } {
      dict set results "$mode $corner" [lrange $line 3 end]
    } elseif { [regexp {^(func|shift) (slow|fast): } $line] || [regexp {^Error} $line] } {
      puts $line
    }
  }
  if { [eof $channel] } {
    fconfigure $channel -blocking 1
    if { [catch {close $channel} message] && ![dict exists $results "$mode $corner"] } {
      puts "$mode $corner: session failed: [lindex [split $message \n] end]"
    }
    close $logfile
    incr running -1
    set ::session_done 1
  }
}

set pending $sessions
while { [llength $pending] || $running } {
  while { [llength $pending] && $running < [dict get $options --jobs] } {
    set pending [lassign $pending next]
    start_session {*}$next
  }
  vwait ::session_done
}

# print the table and the verdict
set misses {}
puts ""
puts [format "%-6s %-5s %10s %12s %8s %10s %12s %8s %12s %12s %12s %12s" mode corner "setup WNS" "setup TNS" failing \
  "hold WNS" "hold TNS" failing "cross setup" "cross hold" "slice setup" "slice hold"]
foreach session $sessions {
  lassign $session mode corner
  if { ![dict exists $results $session] } {
    puts [format "%-6s %-5s %s" $mode $corner "no result, see [file join $out ${mode}_$corner.log]"]
    lappend misses "no result in $mode $corner"
    continue
  }
  lassign [dict get $results $session] setup_worst setup_total setup_failing hold_worst hold_total hold_failing cross_setup cross_hold \
    unannotated slice_setup slice_hold
  puts [format "%-6s %-5s %10.1f %12.1f %8d %10.1f %12.1f %8d %12s %12s %12s %12s" $mode $corner $setup_worst $setup_total \
    $setup_failing $hold_worst $hold_total $hold_failing $cross_setup $cross_hold $slice_setup $slice_hold]
  if { $setup_worst < 0 } {
    lappend misses "negative setup slack in $mode $corner"
  }
  if { $hold_worst < 0 } {
    lappend misses "negative hold slack in $mode $corner"
  }
}
puts "Slack in ps. Cross: worst path through a slice port. Slice: worst path between registers of the slices."

# print slew and capacitance at the slice pins
puts ""
puts [format "%-6s %-5s %11s %8s %6s %11s %8s %6s %11s %8s %6s %8s" mode corner "input slew" slack over \
  "output slew" slack over "output load" slack over "no load"]
foreach session $sessions {
  if { ![dict exists $results $session] } {
    continue
  }
  lassign $session mode corner
  lassign [lrange [dict get $results $session] 11 end] input_slew output_slew output_load unloaded
  set row [list $mode $corner]
  foreach {figures what} [list $input_slew "inputs over their slew limit" $output_slew "outputs over their slew limit" \
                           $output_load "outputs over their capacitance limit"] {
    lassign $figures value slack over
    lappend row $value $slack $over
    if { $over > 0 } {
      lappend misses "$over slice $what in $mode $corner"
    }
  }
  puts [format "%-6s %-5s %11s %8s %6d %11s %8s %6d %11s %8s %6d %8d" {*}$row $unloaded]
}
puts "Slew in ps and load in fF at the slice pins: inputs at the cells that they drive inside the slice, outputs at\
  the cells that drive them, with the least slack to the limits of the libraries and constraints. No load: inputs\
  that drive no cell inside a slice."
foreach session $sessions {
  if { [dict exists $results $session] } {
    set worst [lindex [dict get $results $session] 11]
    puts "Worst input slew in $session: [lindex $worst 3] at [lindex $worst 0] ps"
  }
}
puts "Reports in $out"
if { [dict size $top_spef] } {
  puts "Drivers without parasitics, unloaded ports and tie cells among them:\
    [lsort -unique [lmap session [dict values $results] {lindex $session 8}]]"
}

# A slice port that the top's netlist names differently means netlists of
# two design versions.
if { [dict size $mismatches] } {
  puts "Port mismatches between the netlists: [dict size $mismatches], for example"
  foreach text [lrange [dict keys $mismatches] 0 3] {
    puts "  $text"
  }
  if { [dict get $options --mismatch] != "warn" } {
    lappend misses "port mismatch"
  }
}
if { [dict size $spef_mismatches] } {
  puts "SPEF names that the netlists do not hold: [dict size $spef_mismatches], for example"
  foreach text [lrange [dict keys $spef_mismatches] 0 3] {
    puts "  $text"
  }
  if { [dict get $options --mismatch] != "warn" } {
    lappend misses "SPEF mismatch"
  }
}
if { [llength $misses] } {
  puts "FAIL: flat timing: [join $misses {, }]"
  exit 1
}
puts "PASS: flat timing: no negative slack and no slice pin over its limits in [llength $sessions] sessions"
