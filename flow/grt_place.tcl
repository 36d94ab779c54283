# Global route of a placed database, for its congestion alone

# Routes 3_place.odb with the level's own layer settings (FASTROUTE_TCL) and
# the router and pin access of the global-route stage, and writes only the
# congestion report: the log's overflow figures compare placements before a
# tree is built.
#   make -f flow/Makefile top-run RUN_SCRIPT=$PWD/flow/grt_place.tcl RUN_LOG_NAME_STEM=grt_place
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
if { [info exists ::env(FASTROUTE_TCL)] } {
  source $::env(FASTROUTE_TCL)
}
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/grt_place_congestion.rpt
