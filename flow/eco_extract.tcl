# Extraction of the routed slice for the ECO

# OpenRCX rewrites the wires of every net in the database that it extracts,
# so it runs in a session of its own, and the ECO reads its SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# extract with the platform's rules and cut resistances, as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
