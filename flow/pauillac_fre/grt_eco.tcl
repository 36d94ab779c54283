# Repair of the top on CUGR's routes, routed again in full

# Runs after the flow's global route (POST_GLOBAL_ROUTE_TCL) when
# TOP_GRT_ECO is 1. The repair that the flow runs at this stage routes the
# nets that it changes by FastRoute's incremental route, which has not ended
# on the top's congestion in any run (grt_repair.tcl). Here the repair
# works as the post-route ECO does (eco.tcl): the unchanged nets keep the
# parasitics of CUGR's routes, and each net that the repair changes is
# estimated from its placement. The changed cells alone are legalized, and
# CUGR then routes the whole design again, so that the next round and the
# detailed route start from routes of the repaired netlist.
#
# Each round: design repair (slew and capacitance), setup repair on the
# worst GRT_TNS_END_PERCENT of the failing endpoints, hold in rounds of one
# delay cell per failing endpoint (hold_batch.tcl), legalization, CUGR.
# GRT_ECO_ROUNDS rounds run, fewer where a round leaves nothing to repair.
source $::env(FLOW_DIR)/pauillac_fre/grt_report.tcl
set block [ord::get_db_block]
# CUGR's routes before the repair are kept, so that a later run can start
# its repair there.
write_guides $::env(RESULTS_DIR)/route_cugr.guide
write_db $::env(RESULTS_DIR)/5_1_grt_cugr.odb
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

set eco_setup_margin $::env(GRT_ECO_SETUP_MARGIN)
set eco_hold_margin $::env(GRT_ECO_HOLD_MARGIN)
set eco_rounds $::env(GRT_ECO_ROUNDS)

proc grt_eco_figures { label } {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set hold_fast [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
  set hold_slow [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] min]}]
  utl::info FLW 860 [format "Global-route ECO, %s: setup %.1f ps at slow (%d endpoints failing), hold %.1f ps at fast and %.1f ps at slow (%d failing), %d slew and %d capacitance violations." \
    $label $setup [sta::endpoint_violation_count max] $hold_fast $hold_slow [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return [list $setup [expr {min($hold_fast, $hold_slow)}]]
}

# Return each instance's master and location.
proc grt_eco_placement { block } {
  set placement [dict create]
  foreach inst [$block getInsts] {
    dict set placement [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $placement
}

# Legalize the cells that are new or changed since a placement, with every
# other placed cell locked, and return their number.
proc grt_eco_legalize { block before } {
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if { [dict exists $before $name] && [dict get $before $name] == $now } {
      if { [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $changed
}

for { set eco_round 1 } { $eco_round <= $eco_rounds } { incr eco_round } {
  lassign [grt_eco_figures "round $eco_round, on CUGR's routes"] setup hold
  if { $setup >= $eco_setup_margin && $hold >= $eco_hold_margin
       && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 } {
    utl::info FLW 861 "Global-route ECO: nothing left to repair before round $eco_round."
    break
  }

  # A net that the repair changes is estimated from its placement; the
  # others keep their routes' parasitics.
  est::set_parasitics_src placement
  set before [grt_eco_placement $block]
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
  grt_eco_figures "round $eco_round, after design repair"
  set setup_args [list -setup_margin $eco_setup_margin -repair_tns $::env(GRT_TNS_END_PERCENT) \
    -max_buffer_percent $::env(REPAIR_MAX_BUFFER_PERCENT) -verbose]
  if { [catch {repair_timing -setup {*}$setup_args} message] } {
    if { ![string match *RSZ-0060* $message] } {
      error $message
    }
    utl::warn FLW 862 "Setup repair stopped at its buffer bound: $message"
  }
  set changed [grt_eco_legalize $block $before]
  grt_eco_figures "round $eco_round, after setup repair"

  # hold rounds
  # Each inserted cell's two nets are estimated alone, and only the delay
  # cells move when a round legalizes: the clock tree's buffers and the
  # other cells keep the places that their routes were timed at.
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Hold is judged at both corners: the egress's late centre register
  # misses it at the slow one, where its clock delay grows most.
  set hold_parasitics nets
  set hold_corners {fast slow}
  set ::env(HOLD_SLACK_MARGIN) $eco_hold_margin
  source $::env(FLOW_DIR)/hold_batch.tcl
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set changed [expr {$changed + $hold_serial - $hold_first}]
  grt_eco_figures "round $eco_round, after hold repair"
  check_placement
  utl::info FLW 863 "Global-route ECO, round $eco_round: $changed cells new or changed; the design is routed again."

  # route the whole design again
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_eco_$eco_round.rpt
  estimate_parasitics -global_routing
}
grt_eco_figures "end, on CUGR's routes"
set grt_report_name 5_1_grt_eco_timing.rpt
source $::env(FLOW_DIR)/pauillac_fre/grt_report.tcl

# The flow wrote the guides before this hook.
write_guides $::env(RESULTS_DIR)/route.guide
