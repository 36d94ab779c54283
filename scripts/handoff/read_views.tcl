# Abstract and timing views read back in OpenROAD

source [file dirname [info script]]/libraries.tcl
set design $::env(VIEW_DESIGN)
set folder $::env(VIEW_DIR)
set step $::env(VIEW_STEP)
set kit $::env(FLOW_HOME)/platforms/asap7/lef
suppress_message STA 1212

proc progress { text } {
  puts "read-back $::design $::step: $text"
  flush stdout
}

proc fail { text } {
  progress "FAIL $text"
  exit 1
}

# Return the netlist's ports of the design as {name direction width} lists.
proc netlist_ports { netlist design } {
  set channel [open $netlist]
  set ports {}
  set inside 0
  while { [gets $channel line] >= 0 } {
    if { [regexp "^module $design\\M" $line] } {
      set inside 1
      continue
    }
    if { !$inside } {
      continue
    }
    if { [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name] } {
      set width [expr {$high == "" ? 0 : $high - $low + 1}]
      lappend ports [list $name $direction $width]
    } elseif { [llength $ports] > 0 } {
      break
    }
  }
  close $channel
  return $ports
}

# Expand the ports to bit names.
proc port_bits { ports } {
  set bits {}
  foreach port $ports {
    lassign $port name direction width
    if { $width == 0 } {
      lappend bits $name
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    }
  }
  return [lsort $bits]
}

set netlist $folder/$design.v
set ports [netlist_ports $netlist $design]
if { [llength $ports] == 0 } {
  fail "no ports of $design in $netlist"
}
set bits [port_bits $ports]
progress "$netlist declares [llength $ports] ports, [llength $bits] bits"

read_lef $kit/asap7_tech_1x_201209.lef
if { $step == "netlist" } {
  # link the netlist against the kit and the hand-off views of its blocks
  foreach lef [concat [glob $kit/asap7sc7p5t_28_*_1x_220121a.lef] \
                 $kit/fakeram_256x64.lef $kit/fakeregfile_64x64.lef $::env(VIEW_BLOCK_LEFS)] {
    read_lef $lef
  }
  foreach library [concat [corner_libraries slow] $::env(VIEW_BLOCK_LIBS)] {
    read_liberty $library
  }
  read_verilog $netlist
  if { [catch { link_design $design } message] } {
    fail "the netlist does not link: $message"
  }
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getType]
  }
  progress "linked $netlist: [llength [$block getInsts]] instances ([join [lmap {type count} $masters {list $count $type}] {, }])"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "BLOCK" && [get_lib_cells -quiet */[$master getName]] == "" } {
      fail "the block [$master getName] has no Liberty view"
    }
  }
  progress "PASS"
  exit 0
}

# read the abstract and check it against the netlist
read_lef $folder/$design.lef
set master [[ord::get_db] findMaster $design]
if { $master == "NULL" } {
  fail "$folder/$design.lef holds no macro $design"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set signals {}
set supplies {}
foreach term [$master getMTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    lappend supplies [$term getName]
  } else {
    lappend signals [$term getName]
  }
}
progress [format "abstract %s: %.3f by %.3f um, %d signal pins, supplies %s, %d obstructions" $design \
            [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}] \
            [llength $signals] [join $supplies ,] [llength [$master getObstructions]]]
set extra {}
foreach bit [lsort $signals] {
  if { $bit ni $bits } {
    lappend extra $bit
  }
}
set absent {}
foreach bit $bits {
  if { $bit ni $signals } {
    lappend absent $bit
  }
}
if { [llength $extra] > 0 || [llength $absent] > 0 } {
  fail "abstract and netlist differ: [llength $absent] ports without a pin ([lrange $absent 0 4]), [llength $extra] pins without a port ([lrange $extra 0 4])"
}

# read the three timing views as corners of one session
define_corners slow typ fast
foreach corner {slow typ fast} {
  read_liberty -corner $corner $folder/${design}_$corner.lib
}

# instantiate the block in a wrapper of its own ports
set wrapper $::env(VIEW_WRAPPER)
set channel [open $wrapper w]
puts $channel "module handoff_wrapper ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction width
  puts $channel "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $channel "  $design block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
if { [catch { link_design handoff_wrapper } message] } {
  fail "the wrapper does not link: $message"
}
set liberty_pins [lsort [lmap pin [get_lib_pins -of_objects [lindex [get_lib_cells */$design] 0]] { get_name $pin }]]
set unlinked [llength [get_pins -quiet -filter "direction != internal" block/*]]
progress "timing views linked: [llength [get_lib_cells */$design]] cells of $design, [llength $liberty_pins] pins in the slow view, $unlinked instance pins"
foreach bit $bits {
  if { [get_pins -quiet "block/$bit"] == "" } {
    fail "the timing view has no pin $bit"
  }
}

# time the wrapper against each view
# With every port at zero delay, the latest output arrival is the model's
# longest clock to output, which must shrink from the slow to the fast view.
set clocks [lsearch -all -inline -regexp [lmap port $ports {lindex $port 0}] {clk$}]
foreach clock $clocks {
  create_clock -name $clock -period 10000 [get_ports $clock]
}
# The model's arcs hold the block's own clock tree, which the timer takes
# out again for an ideal clock.
set_propagated_clock [all_clocks]
set launch [expr {"core_clk" in $clocks ? "core_clk" : [lindex $clocks 0]}]
set_input_delay 0 -clock $launch [all_inputs -no_clocks]
set_output_delay 0 -clock $launch [all_outputs]
set previous ""
foreach corner {slow typ fast} {
  set ends [find_timing_paths -path_delay max -corner $corner -to [all_outputs] -group_path_count 1]
  if { [llength $ends] == 0 } {
    fail "the $corner view has no path to an output"
  }
  set arrival [[[lindex $ends 0] path] arrival]
  set endpoint [get_full_name [[[lindex $ends 0] path] pin]]
  set data_outputs [get_ports -quiet -filter "direction == output && name !~ scan_out*" *]
  set data_ends [find_timing_paths -path_delay max -corner $corner -to $data_outputs -group_path_count 1]
  set data_arrival [[[lindex $data_ends 0] path] arrival]
  set data_endpoint [get_full_name [[[lindex $data_ends 0] path] pin]]
  progress [format "%s view: latest output %s at %.1f ps after %s, latest outside the scan chains %s at %.1f ps" \
              $corner $endpoint [expr {$arrival * 1e12}] $launch $data_endpoint [expr {$data_arrival * 1e12}]]
  if { $previous != "" && $arrival >= $previous } {
    fail "the $corner view's clock to output is not shorter than the slower corner's"
  }
  set previous $arrival
}
progress "PASS"
