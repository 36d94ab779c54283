# Legalization reach

# The tree's wire repeaters and the repair buffers can land over a slice, up
# to 55 um from the nearest channel, beyond the legalizer's default reach of
# 500 sites (27 um). Every later detailed_placement of the stage may move a
# cell 100 um across and 20 um up or down.
if { [info commands ::flow_detailed_placement] == "" } {
  rename ::detailed_placement ::flow_detailed_placement
  proc ::detailed_placement { args } {
    if { [lsearch -exact $args -max_displacement] < 0 } {
      lappend args -max_displacement {100 20}
    }
    return [uplevel 1 [list ::flow_detailed_placement {*}$args]]
  }
}
