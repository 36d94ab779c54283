# Timing on the top's global routes

# The stage writes CUGR's routes with no repair, so its log and a report
# give the slack and the worst paths on the routes' parasitics, for
# comparison with the tree stage's figures on placement parasitics.
utl::info FLW 830 "Timing on global-route parasitics:"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
utl::info FLW 831 [format "Global-route parasitics: %d slew and %d capacitance violations, %d setup and %d hold endpoints failing." \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]

# write the worst paths of each kind
# A caller may name the report (grt_report_name).
if { ![info exists grt_report_name] } {
  set grt_report_name 5_1_grt_timing.rpt
}
set report $::env(REPORTS_DIR)/$grt_report_name
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
utl::info FLW 832 "Worst paths on global-route parasitics written to $report."
