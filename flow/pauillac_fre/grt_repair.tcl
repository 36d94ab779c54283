# Repair after the top's global route

# Runs after the flow's global route (POST_GLOBAL_ROUTE_TCL), in place of
# the flow's own repair there (SKIP_INCREMENTAL_REPAIR): on the top that
# repair's repair_design stopped with RSZ-0074 on a net whose CUGR route
# did not reach one of its pins, and its hold repair is the repair_timing
# -hold that had not ended in 1 h 44 min after the tree (runs: First
# detailed route of the top). With global-route parasitics the tree of run
# top-r2 read -616.1 ps setup at SS and -151.9 ps hold at FF.
#
# 1. repair_design on the global routes, and where a net's route can't be
#    read as a tree (RSZ-0074), on placement estimates;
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

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
grt_repair_report "After global routing"

# 1. design repair
global_route -start_incremental
if { [catch {repair_design_helper} message] } {
  if { ![string match *RSZ-0074* $message] } {
    error $message
  }
  utl::warn FLW 821 "Design repair on the global routes stopped ($message); it runs again on placement estimates."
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
set hold_parasitics global_routing
source $::env(FLOW_DIR)/hold_batch.tcl
grt_repair_report "After hold repair"

report_check_types -max_slew -max_capacitance -max_fanout -violators
write_guides $::env(RESULTS_DIR)/route.guide
