# Repair step on the top's global routes

# The flow's repair after global routing routes each changed net again by
# FastRoute's incremental route, which has not ended on the top. Here each
# step is a session of its own that routes the whole design with CUGR,
# repairs with the unchanged nets on CUGR's parasitics and the changed nets
# estimated from placement, and legalizes the changed cells alone.
# GRT_ECO_STEP is setup (run with the slow corner alone, which took the
# setup repair about three times faster than with both loaded), hold (both
# corners), or route (CUGR and the guides for the detailed route).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(GRT_ECO_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]
set step $::env(GRT_ECO_STEP)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

proc grt_eco_figures { label } {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set hold_slow [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] min]}]
  set hold_fast ""
  if { ![catch {sta::find_scene fast} scene] && $scene != "NULL" } {
    set hold_fast [format "%.1f ps at fast, " [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  utl::info FLW 860 [format "Global-route ECO, %s: setup %.1f ps at slow (%d endpoints failing), hold %s%.1f ps at slow (%d failing), %d slew and %d capacitance violations." \
    $label $setup [sta::endpoint_violation_count max] $hold_fast $hold_slow [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# route the design again
# CUGR's routes read back from a database miss pins (EST-0026) and time
# the clock nets without most of their wire.
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_[file rootname $::env(GRT_ECO_OUTPUT)].rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
grt_eco_figures "$step step, on CUGR's routes"

if { $step == "setup" } {
  # remember the placement
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # repair slew, capacitance and setup
  est::set_parasitics_src placement
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
  grt_eco_figures "after design repair"
  if { [catch {repair_timing -setup -setup_margin $::env(GRT_ECO_SETUP_MARGIN) \
                 -repair_tns $::env(GRT_TNS_END_PERCENT) \
                 -max_buffer_percent $::env(REPAIR_MAX_BUFFER_PERCENT) -verbose} message] } {
    if { ![string match *RSZ-0060* $message] } {
      error $message
    }
    utl::warn FLW 862 "Setup repair stopped at its buffer bound: $message"
  }
  grt_eco_figures "after setup repair"

  # legalize the new and changed cells alone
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
  check_placement
  utl::info FLW 863 "Global-route ECO, setup step: $changed cells new or changed."
} elseif { $step == "hold" } {
  # repair hold at both corners
  # Only the delay cells move when a round legalizes, so that the clock
  # buffers keep the places that their routes were timed at. The egress's
  # late centre register misses hold at the slow corner, where its clock
  # delay grows most.
  est::set_parasitics_src placement
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set hold_parasitics nets
  set hold_corners {fast slow}
  set ::env(HOLD_SLACK_MARGIN) $::env(GRT_ECO_HOLD_MARGIN)
  source $::env(FLOW_DIR)/hold_batch.tcl
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  grt_eco_figures "after hold repair"
} elseif { $step == "route" } {
  set grt_report_name 5_1_grt_eco_timing.rpt
  source $::env(FLOW_DIR)/pauillac_fre/grt_report.tcl
  write_guides $::env(RESULTS_DIR)/route.guide
} else {
  utl::error FLW 864 "GRT_ECO_STEP is $step; it takes setup, hold or route."
}
orfs_write_db $::env(RESULTS_DIR)/$::env(GRT_ECO_OUTPUT)
