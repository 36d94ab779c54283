# Slice pins

# Every pin faces the centre on the east edge, in the logic band between the
# SRAM rows, where M4 is free of macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# find the band between the SRAM rows
set band_low [$core yMin]
set band_high [$core yMax]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] < $core_middle } {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}

# keep 1 um clear of the macros
set band_low [expr {double($band_low) / $dbu + 1.0}]
set band_high [expr {double($band_high) / $dbu - 1.0}]
set port_names {}
foreach port [$block getBTerms] {
  if { [$port getSigType] == "SIGNAL" } {
    lappend port_names [$port getName]
  }
}
set_io_pin_constraint -region right:$band_low-$band_high -pin_names $port_names
utl::info FLW 731 "Slice pins on the east edge from $band_low to $band_high um."
