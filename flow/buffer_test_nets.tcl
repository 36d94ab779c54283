# Test control buffering

source $::env(FLOW_DIR)/global_route_margins.tcl
source $::env(FLOW_DIR)/far_legalize.tcl
source $::env(FLOW_DIR)/bounded_repair.tcl

# Functional constraints hold scan_en and test_mode by case analysis, so no
# stage of the flow buffers their nets (9,800 loads on scan_en in a slice).
# The top holds the slices' scan_out pins the same way, and their nets cross
# the strip to the west edge. Lift the case analysis, repair the design, and
# hold them again.
set test_pins [concat [get_ports {scan_en test_mode}] [get_pins -quiet {u_slice_*/scan_out[*]}]]
unset_case_analysis $test_pins
estimate_parasitics -placement
repair_design_helper
detailed_placement
set_case_analysis 0 $test_pins
global_connect

source $::env(FLOW_DIR)/clear_clock_ndr.tcl
if { [info exists ::env(GLOBAL_ROUTE_SKIP_INCREMENTAL)] && $::env(GLOBAL_ROUTE_SKIP_INCREMENTAL) == 1 } {
  source $::env(FLOW_DIR)/route_with_overflow.tcl
}
