# Setup repair after placement

# repair setup on the sized placement
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max

# legalize the repair buffers, some of which land over a slice
source $::env(FLOW_DIR)/far_legalize.tcl
detailed_placement

# repair slew and load again on the legal placement
# Legalizing moved cells in the crowded centre up to 83 um from where
# repair_design had judged them. The broadcast nets into slice 4 then reached
# its pins at up to 363 ps, against the 320 ps limit of the slice's view, where
# repair_design had left none over it.
estimate_parasitics -placement
repair_design_helper
detailed_placement
report_worst_slack -max
