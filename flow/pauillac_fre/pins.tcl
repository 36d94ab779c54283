# Top pins

# The parser's streams, descriptors, clock and reset enter on the north edge
# across the centre, the release leaves on the south edge across the centre,
# and APB and scan enter on the west edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the centre between the slice halves
set west_edge {}
set east_edge {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fre_slice" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] == "R0" } {
    lappend west_edge [$box xMax]
  } else {
    lappend east_edge [$box xMin]
  }
}
set centre_low [expr {double([tcl::mathfunc::max {*}$west_edge]) / $dbu + 1.0}]
set centre_high [expr {double([tcl::mathfunc::min {*}$east_edge]) / $dbu - 1.0}]

# sort the ports by interface
set north {}
set south {}
set west {}
foreach port [$block getBTerms] {
  if { [$port getSigType] != "SIGNAL" } {
    continue
  }
  set name [$port getName]
  if { [regexp {^(frag_|dgram_|desc_|core_clk$|core_rst_n$)} $name] } {
    lappend north $name
  } elseif { [regexp {^rel_} $name] } {
    lappend south $name
  } else {
    lappend west $name
  }
}

set_io_pin_constraint -region top:$centre_low-$centre_high -pin_names $north
set_io_pin_constraint -region bottom:$centre_low-$centre_high -pin_names $south
set_io_pin_constraint -region left:* -pin_names $west
utl::info FLW 751 "Pins: [llength $north] north and [llength $south] south from $centre_low to $centre_high um, [llength $west] west."

# keep the west pins off the M6 straps
# The core reaches the die's west edge, so the grid's M6 straps run to it,
# and the pin placer does not keep its M6 pins off them: with the straps
# at their present offset, 7 west pins of run top-r4 stood on or within
# 0.04 um of a strap and left the detailed router's last 9 violations
# (runs: Gaps in the top's M7 straps). Each strap pair, widened by 0.1 um,
# is excluded from the west edge.
set m6 [[ord::get_db_tech] findLayer M6]
set spans {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] != $m6 || [$box xMin] > [[$block getDieArea] xMin] } {
        continue
      }
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
}
if { [llength $spans] == 0 } {
  utl::error FLW 752 "No M6 strap reaches the west edge; the grid must stand before the pins."
}
set merged {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high
  set low [expr {$low - round(0.1 * $dbu)}]
  set high [expr {$high + round(0.1 * $dbu)}]
  if { [llength $merged] > 0 && $low <= [lindex $merged end 1] } {
    lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
  } else {
    lappend merged [list $low $high]
  }
}
set exclusions {}
foreach span $merged {
  lappend exclusions -exclude "left:[expr {double([lindex $span 0]) / $dbu}]-[expr {double([lindex $span 1]) / $dbu}]"
}
set ::env(PLACE_PINS_ARGS) [concat [expr {[info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : ""}] $exclusions]
utl::info FLW 753 "West pins kept off [llength $merged] M6 strap pairs."
