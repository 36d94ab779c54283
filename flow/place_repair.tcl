# Setup repair after placement

# repair setup on the sized placement
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max

# legalize the repair buffers, some of which land over a slice
source $::env(FLOW_DIR)/far_legalize.tcl
detailed_placement
