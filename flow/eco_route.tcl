# Routing of the slice after its ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_route.sdc
set block [ord::get_db_block]

# Route every signal net again from a new global route.
# A detailed route of the touched nets alone, with the guides of the others
# cleared, stalled at 19 violations on run slice-s1 and grew past 38 GB
# within 15 iterations until the machine stopped it. Routed from scratch on
# the same placement, the slice converged in 33 minutes at 12 GB.
set destroyed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 948 "ECO route: wires of $destroyed nets destroyed."

# global route with the floorplan's layers and adjustments
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

# detailed route as the flow's route stage runs it
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# stop on any violation or open net
set violations 0
if { [file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt] } {
  set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
}
if { $violations > 0 || ![design_is_routed] } {
  design_is_routed -verbose
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  utl::error FLW 947 "ECO detailed route left $violations violations or open nets."
}

# fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# judge the routed result
# OpenRCX rewrites every net's wires in the session's database, so the
# database is written before this extraction.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $eco_spef
read_spef $eco_spef
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  utl::info FLW 949 [format "ECO routed at %s: setup %.1f ps, hold %.1f ps." $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
report_check_types -max_slew -max_capacitance -violators
