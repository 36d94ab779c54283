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
