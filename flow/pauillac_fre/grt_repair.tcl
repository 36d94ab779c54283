# Repair after the top's global route

# Runs after the flow's global route (POST_GLOBAL_ROUTE_TCL), in place of
# the flow's own repair there (SKIP_INCREMENTAL_REPAIR): on the top that
# repair's repair_design stopped with RSZ-0074 on a net whose CUGR route
# did not reach one of its pins, and its hold repair is the repair_timing
# -hold that had not ended in 1 h 44 min after the tree (runs: First
# detailed route of the top). With global-route parasitics the tree of run
# top-r2 read -616.1 ps setup at SS and -151.9 ps hold at FF.
#
# 1. repair_design on the global routes, with each net whose route can't be
#    read as a tree (RSZ-0074) held, and those nets on placement estimates;
# 2. setup repair on the worst GRT_TNS_END_PERCENT of the failing
#    endpoints, bounded by REPAIR_MAX_BUFFER_PERCENT (bounded_repair.tcl);
# 3. hold in rounds of one delay cell per failing endpoint (hold_batch.tcl)
#    on the global routes;
# every change routed again incrementally. The guides are written again at
# the end, since the flow wrote them before this hook.
source $::env(FLOW_DIR)/global_route_margins.tcl
source $::env(FLOW_DIR)/bounded_repair.tcl

proc grt_repair_report { label } {
  utl::info FLW 820 "$label (global-route parasitics):"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
}

# the one net of a name in a message, whose brackets are literal
proc grt_repair_net { name } {
  set net [get_nets -quiet $name]
  if { [llength $net] != 1 } {
    set net [get_nets -quiet [string map {"\\" "\\\\" "\[" "\\\[" "\]" "\\\]"} $name]]
  }
  if { [llength $net] != 1 } {
    utl::error FLW 823 "No single net named $name."
  }
  return $net
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
grt_repair_report "After global routing"

# 1. design repair
# A net whose CUGR route reaches only some of its pins stops repair_design
# with RSZ-0074. Such a net is held (dont_touch) and the repair runs again
# on the global routes, so that every other net is judged on its route:
# on placement estimates the repair had left a BUFx2 driving 68 fF of
# route to the first channel repeater of cfg_timeout (1,066 ps of slew,
# run top-p4). The held nets are then repaired on placement estimates.
global_route -start_incremental
set held_nets {}
while { 1 } {
  # the error's message is only its number, so the net is read from the log
  utl::teeStringBegin
  set failed [catch {repair_design_helper} message]
  set log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  if { ![regexp {RSZ-0074[^\n]* net '([^']+)'} $log -> held_net] || $held_net in $held_nets
       || [llength $held_nets] >= 50 } {
    error $message
  }
  utl::warn FLW 821 "Design repair on the global routes stopped at net $held_net ($message); it runs again with the net held."
  lappend held_nets $held_net
  set_dont_touch [grt_repair_net $held_net]
}
if { [llength $held_nets] > 0 } {
  utl::info FLW 822 "Design repair on the global routes held [llength $held_nets] nets: [join $held_nets {, }]; they are repaired on placement estimates."
  foreach held_net $held_nets {
    unset_dont_touch [grt_repair_net $held_net]
  }
  estimate_parasitics -placement
  repair_design_helper
}
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
grt_repair_report "After design repair"

# 2. setup repair
if { [info exists ::env(GRT_TNS_END_PERCENT)] } {
  set ::env(TNS_END_PERCENT) $::env(GRT_TNS_END_PERCENT)
}
global_route -start_incremental
repair_timing_helper -setup
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
grt_repair_report "After setup repair"

# 3. hold rounds
# The database and guides before them are kept: on global routes the
# incremental route of a round's cells had not ended after 13 minutes in
# run top-g5, and a detailed route can start from here.
write_db $::env(RESULTS_DIR)/5_1_grt_setup.odb
write_guides $::env(RESULTS_DIR)/route_setup.guide
set hold_parasitics global_routing
source $::env(FLOW_DIR)/hold_batch.tcl
grt_repair_report "After hold repair"

report_check_types -max_slew -max_capacitance -max_fanout -violators
write_guides $::env(RESULTS_DIR)/route.guide
