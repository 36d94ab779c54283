# Global routing with overflow

# The overflow over the SRAM rows can't be removed, and the flow's later
# incremental global routes stop on it (GRT-0116) unless each call allows it.
if { [info commands ::flow_global_route] == "" } {
  rename ::global_route ::flow_global_route
  proc ::global_route { args } {
    if { [lsearch -exact $args -allow_congestion] < 0 && [lsearch -exact $args -start_incremental] < 0 } {
      lappend args -allow_congestion
    }
    return [uplevel 1 [list ::flow_global_route {*}$args]]
  }
}
