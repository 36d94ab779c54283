# Global routing with overflow

# The overflow over the SRAM rows can't be removed, and the flow's later
# incremental global route stops on it (GRT-0116), or with it allowed leaves
# no routes for the parasitics (EST-0005). With repair after global routing
# off, that incremental route only brackets power recovery, which is off too,
# so incremental calls are skipped.
if { [info commands ::flow_global_route] == "" } {
  rename ::global_route ::flow_global_route
  proc ::global_route { args } {
    if { [lsearch -exact $args -start_incremental] >= 0 || [lsearch -exact $args -end_incremental] >= 0 } {
      utl::info FLW 791 "Skipped an incremental global route."
      return
    }
    return [uplevel 1 [list ::flow_global_route {*}$args]]
  }
}
