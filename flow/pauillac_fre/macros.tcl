# Top macro placement

# Slices 0 to 3 stand west of the centre in R0 and slices 4 to 7 east of it
# mirrored (MY), so that every slice's pins face the centre. Neighbouring
# slices leave 10 um channels for the top's repeaters and AND-OR stages, and
# a 10 um channel along the west edge takes the APB and scan ports. The
# fakeregfile stands in the centre's south-east corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round(10.0 * $dbu)}]

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# find the slices
set slices [instances_of fre_slice]
if { [llength $slices] != 8 } {
  utl::error FLW 741 "Expected 8 fre_slice instances, found [llength $slices]."
}
set width [[[lindex $slices 0] getMaster] getWidth]

# place the west half after the west channel and the east half from the east edge
foreach inst $slices position {0 1 2 3 4 5 6 7} {
  if { $position < 4 } {
    set x [expr {[$core xMin] + $channel + $position * ($width + $channel)}]
    set orientation R0
  } else {
    set x [expr {[$core xMax] - $width - (7 - $position) * ($width + $channel)}]
    set orientation MY
  }
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double([$core yMin]) / $dbu}]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
}

# put the fakeregfile in the centre's south-east corner
# In the middle of the centre's south edge it took M4 and M6 from under the
# sequencer's wiring, whose traffic piled up along its top edge: the global
# route left 2,058 units of wire overflow on a copy of run top-t5 placed
# again, and 741 with the register file here. It stands 1.4 um short of the
# east egress stage's strip, which begins 11 um inside the centre's edge, so
# that its halo stays clear of the strip.
set centre_low [expr {[$core xMin] + 4 * $width + 4 * $channel}]
set centre_high [expr {[$core xMax] - 4 * $width - 3 * $channel}]
foreach inst [instances_of fakeregfile_64x64] {
  set regfile_width [[$inst getMaster] getWidth]
  set x [expr {$centre_high - round(12.4 * $dbu) - $regfile_width}]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double([$core yMin]) / $dbu}]] \
    -orientation R0
  $inst setPlacementStatus FIRM
}
utl::info FLW 742 "Centre from [expr {double($centre_low) / $dbu}] to [expr {double($centre_high) / $dbu}] um."

# keep routing out of the strips beside the slices
# The slices leave 0.77 um at the die's north edge and 0.58 um at its south
# edge. The global router ran nets along them on M4 and M6 and left one row
# of gcells over capacity above and below every slice (run top-pins-place-1),
# so the strips over each slice are blocked on M2 to M7.
set die [$block getDieArea]
set tech [ord::get_db_tech]
foreach inst $slices {
  set box [$inst getBBox]
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set tech_layer [$tech findLayer $layer]
    odb::dbObstruction_create $block $tech_layer [$box xMin] [$box yMax] [$box xMax] [$die yMax]
    odb::dbObstruction_create $block $tech_layer [$box xMin] [$die yMin] [$box xMax] [$box yMin]
  }
}
utl::info FLW 743 "Blocked routing in the strips beside the slices at the die's edges."
