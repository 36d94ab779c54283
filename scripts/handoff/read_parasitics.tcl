# Netlist, parasitics and constraints read back in sta

source [file dirname [info script]]/libraries.tcl
set design $::env(BACK_DESIGN)
set corner $::env(BACK_CORNER)
suppress_msg 1212

proc progress { text } {
  puts "read-back $::design $::corner: $text"
  flush stdout
}

proc fail { text } {
  progress "FAIL $text"
  exit 1
}

# read the corner's libraries and the netlist
foreach library [concat [corner_libraries $corner $::env(BACK_LIBERTY_COPIES)] $::env(BACK_LIBS)] {
  read_liberty $library
}
read_verilog $::env(BACK_NETLIST)
if { ![link_design $design] } {
  fail "the netlist $::env(BACK_NETLIST) does not link"
}
progress "linked $::env(BACK_NETLIST): [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"

# read the parasitics and count what they leave out
if { [catch { read_spef $::env(BACK_SPEF) } message] } {
  fail "read_spef stopped: $message"
}
# A driver whose net has no load, such as an unread input port or a dummy
# clock load, has no wire in the parasitics and is not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  fail "no annotation report after reading $::env(BACK_SPEF)"
}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name == "" || [string match "Found *" $name] } {
    continue
  }
  set pin [sta::find_pin $name]
  set net [expr {$pin == "NULL" ? "NULL" : [$pin net]}]
  if { $net == "NULL" } {
    set net [get_nets -quiet $name]
  }
  if { $net != "" && $net != "NULL" && [llength [get_pins -quiet -of_objects $net]] > ($pin == "NULL" ? 0 : 1) } {
    lappend missing $name
  }
}
progress "read $::env(BACK_SPEF): $unannotated drivers without parasitics, [llength $missing] of them with loads"
if { [llength $missing] > 0 } {
  progress "drivers with loads and no parasitics: [lrange $missing 0 9]"
  fail "the parasitics do not cover the netlist"
}

# time one mode on the annotated netlist
# Each mode is read in a session of its own. The committed constraints count
# the port budgets from the tree's mean arrival, which is resolved here and
# written out as plain SDC for the hand-off.
if { $::env(BACK_SDC) != "" } {
  set ::clock_tree_built 1
  if { [catch { source $::env(BACK_SDC) } message] } {
    fail "the constraints $::env(BACK_SDC) stopped: $message"
  }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  progress [format "timed with %s: worst setup slack %.1f ps, worst hold slack %.1f ps" \
              [file tail $::env(BACK_SDC)] [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  if { $::env(BACK_SDC_OUT) != "" } {
    write_sdc -no_timestamp $::env(BACK_SDC_OUT)

    # say where the file comes from and in which units
    set channel [open $::env(BACK_SDC_OUT)]
    set text [read $channel]
    close $channel
    set channel [open $::env(BACK_SDC_OUT) w]
    puts $channel "# Written by scripts/handoff/read_parasitics.tcl from [file tail $::env(BACK_SDC)],"
    puts $channel "# resolved on [file tail $::env(BACK_NETLIST)] with [file tail $::env(BACK_SPEF)]."
    puts $channel "# Times are in ps and capacitances in fF."
    puts -nonewline $channel $text
    close $channel
    progress "wrote $::env(BACK_SDC_OUT)"
  }
}
progress "PASS"
