# ECO on the routed slice

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Port budgets count from the built tree, so the committed constraints are
# read again as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# read the routed wires' parasitics
# eco_extract.tcl extracted them with the rules and cut resistances that
# sign-off uses. On run slice-lean-1 this session then read setup -16.0 ps
# at the slow corner and the same clock pin over its limit as sign-off did.
read_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef

# With ECO_NET_PARASITICS = placement, the nets that the repair changes are
# estimated from their placement. The top's hops between channels run up to
# 200 um, and timed with no wire they would look clean. Estimating every net
# before reading the extraction stopped the repair with EST-0104.
set placement_estimates [expr {[info exists ::env(ECO_NET_PARASITICS)] && $::env(ECO_NET_PARASITICS) == "placement"}]
if { $placement_estimates } {
  est::set_parasitics_src placement
}

# Return the worst slew (ps) at a pin in one corner.
proc corner_slew { pin corner } {
  set scenes [list [sta::find_scene $corner]]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge $scenes max 0 3]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# Return the clock sink pins whose slew at the clock slew corner exceeds a
# bound, worst first.
proc slow_clock_pins { bound } {
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set slew [corner_slew $pin $::env(ECO_CLOCK_SLEW_CORNER)]
    if { $slew > $bound } {
      lappend found [list $pin $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

# Log the figures that sign-off judges.
proc report_eco { stage } {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set hold ""
  foreach corner $::env(CORNERS) {
    lappend hold "$corner [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]"
  }
  set clock_pins [slow_clock_pins $::env(ECO_CLOCK_SLEW_LIMIT)]
  set worst_clock [lindex [slow_clock_pins 0] 0]
  utl::info FLW 940 [format "ECO %s: setup %.1f ps at slow, hold %s ps, %d clock pins over %s ps at %s (worst %s at %.1f ps), %d slew and %d capacitance violations." \
    $stage $setup [join $hold ", "] [llength $clock_pins] $::env(ECO_CLOCK_SLEW_LIMIT) \
    $::env(ECO_CLOCK_SLEW_CORNER) [get_full_name [lindex $worst_clock 0]] [lindex $worst_clock 1] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

report_eco "before"
report_checks -path_delay max -corner slow -group_path_count 20 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 20 -format end

# remember the placement and the connections
remove_fillers
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Return the instance and pin names on a net, sorted.
proc net_pins { net } {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $names]
}

set before_pins [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set before_pins [$net getName] [net_pins $net]
  }
}

# track the nets that the edits below change
# Unchanged nets keep their extracted parasitics, and without placement
# estimates a changed net is timed without its wire (EST-0027), which the
# margins must cover. Estimating the changed nets from the global route and
# reading the extraction over the rest stopped the first repair with
# EST-0104.
if { !$placement_estimates } {
  global_route -start_incremental
}

# split slow clock nets
# A clock sink over the slew limit sits on a leaf whose load or wire is too
# long for its buffer. The leaf's buffer gets a twin beside the farther half
# of its sinks, fed from the same net, so that those sinks keep about the
# same latency. A clock gate or inverter that drives the sink is left as it
# is, with a warning.
proc split_clock_nets { bound } {
  set block [ord::get_db_block]
  set split 0
  set done {}
  foreach item [slow_clock_pins $bound] {
    set pin [sta::sta_to_db_pin [lindex $item 0]]
    set net [$pin getNet]
    if { [lsearch -exact $done [$net getName]] >= 0 } {
      continue
    }
    lappend done [$net getName]

    # find the leaf's buffer and its input
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        lappend sinks $iterm
      }
    }
    if { $driver == "" || ![[$driver getMaster] isCore] || [llength $sinks] < 2 } {
      utl::warn FLW 941 "Clock net [$net getName] has no buffer to split."
      continue
    }
    set cell [lindex [get_lib_cells -quiet */[[$driver getMaster] getName]] 0]
    if { $cell == "" || ![$cell is_buffer] } {
      utl::warn FLW 942 "Clock net [$net getName] is driven by [[$driver getMaster] getName], not a buffer."
      continue
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set input $iterm
      }
    }

    # take the farther half of the sinks
    lassign [$driver getLocation] driver_x driver_y
    set by_distance {}
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      lappend by_distance [list $sink $distance]
    }
    set by_distance [lsort -integer -decreasing -index 1 $by_distance]
    set moved [lrange $by_distance 0 [expr {[llength $by_distance] / 2 - 1}]]

    # place the twin at their centre
    set sum_x 0
    set sum_y 0
    foreach entry $moved {
      lassign [[[lindex $entry 0] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set master [$driver getMaster]
    incr ::clock_splits
    set twin [odb::dbInst_create $block $master "clock_split_$::clock_splits"]
    set twin_net [odb::dbNet_create $block "clock_split_net_$::clock_splits"]
    $twin_net setSigType CLOCK
    $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $twin setPlacementStatus PLACED
    foreach iterm [$twin getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect [$input getNet]
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect $twin_net
      }
    }
    foreach entry $moved {
      set sink [lindex $entry 0]
      $sink disconnect
      $sink connect $twin_net
    }
    lappend done [$twin_net getName]
    utl::info FLW 943 "Split clock net [$net getName] ([llength $sinks] sinks, worst [lindex $item 1] ps): [llength $moved] sinks moved to [$twin getName]."
    incr split
  }
  return $split
}

# The limit holds at one corner, and the margin covers the rerouted wires.
set clock_bound [expr {$::env(ECO_CLOCK_SLEW_LIMIT) - $::env(ECO_CLOCK_SLEW_MARGIN)}]
set ::clock_splits 0
split_clock_nets $clock_bound

# repair data slew and capacitance
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# repair setup, then hold
# ECO_TNS_END_PERCENT, where set, limits the repair to the worst part of
# the failing endpoints, as the top's tree stage does.
set setup_args [list -setup_margin $::env(ECO_SETUP_MARGIN)]
if { [info exists ::env(ECO_TNS_END_PERCENT)] } {
  lappend setup_args -repair_tns $::env(ECO_TNS_END_PERCENT)
}
repair_timing -setup {*}$setup_args
report_eco "after setup repair"

# Hold repair can stall on a few endpoints and go on adding a buffer an
# iteration, so it is bounded, and RSZ-0060 at the bound keeps its work.
if { [catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
               -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)} message] } {
  if { ![string match *RSZ-0060* $message] } {
    error $message
  }
  utl::warn FLW 944 "ECO hold repair stopped at its buffer bound: $message"
}
report_eco "after repair, before routing"

# legalize the new and changed cells alone
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { ![dict exists $before_masters $name] || [dict get $before_masters $name] != $now } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# destroy the wires of nets whose pins changed or moved
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $before_pins $name] || [dict get $before_pins $name] != [net_pins $net] } {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 945 "ECO: [llength $changed] cells new or changed, [dict size $touched] nets to route again."

# The touched nets are routed in a session of their own (eco_route.tcl),
# because this one holds the extracted parasitics.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
