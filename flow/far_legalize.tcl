# Legalization reach

# The tree's wire repeaters and the repair buffers can land over a slice, up
# to 55 um from the nearest channel, beyond the legalizer's default reach of
# 500 sites. Every later detailed_placement of the stage gets a reach of 1,200
# sites and 200 rows.
if { [info commands ::flow_detailed_placement] == "" } {
  rename ::detailed_placement ::flow_detailed_placement
  proc ::detailed_placement { args } {
    if { [lsearch -exact $args -max_displacement] < 0 } {
      lappend args -max_displacement {1200 200}
    }
    return [uplevel 1 [list ::flow_detailed_placement {*}$args]]
  }
}
