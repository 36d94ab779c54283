# Slice pins

# The ingress bus stands as a line of M5 pins along the logic band's north
# edge, under the north SRAM row, and the egress bus along its south edge,
# so that the top's buses run on M6 over the rows and drop to each pin on
# M7. The global router counts no M5 over an SRAM bank, so pins over the
# banks left the slice's global route over capacity at about 7,600 gcells
# (run slice-pins-place-1); along the band's edge they stand where it counts
# every track. The other pins face the centre on the east edge, in the logic
# band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m5_pitch [$m5 getPitch]
set m5_first [lindex [[$block findTrackGrid $m5] getGridX] 0]

# find the SRAM rows and the band between them
set band_low [$core yMin]
set band_high [$core yMax]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set rows [dict create north {} south {}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] < $core_middle } {
    set band_low [expr {max($band_low, [$box yMax])}]
    dict lappend rows south [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
    dict lappend rows north [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# collect the slice's own M5 straps
set straps {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M5" } {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Columns on every third M5 track under the banks, 0.1 um clear of a strap,
# so that each pin has a column of its own.
proc free_columns { row_boxes } {
  upvar dbu dbu m5_pitch m5_pitch m5_first m5_first straps straps
  set clear [expr {round(0.1 * $dbu)}]
  set columns {}
  foreach box [lsort -integer -index 0 $row_boxes] {
    lassign $box x_low - x_high -
    set first [expr {$m5_first + (($x_low + 2 * $m5_pitch - $m5_first + $m5_pitch - 1) / $m5_pitch) * $m5_pitch}]
    for { set x $first } { $x <= $x_high - 2 * $m5_pitch } { incr x [expr {3 * $m5_pitch}] } {
      set blocked 0
      foreach strap $straps {
        if { $x > [lindex $strap 0] - $clear && $x < [lindex $strap 1] + $clear } {
          set blocked 1
          break
        }
      }
      if { !$blocked } {
        lappend columns $x
      }
    }
  }
  return $columns
}

# The top's M6 straps stand 10.8 um apart, each VDD and VSS pair 0.672 um
# high, from 0.333 um above the slice's origin (the slice stands 0.576 um up
# in the top, whose straps start at 0.909 um). A pin's line keeps 0.1 um
# clear of them, so that its M6 tracks reach it, and 0.5 um clear of the
# bank, the global router's gcell; it is the line nearest the row that
# does.
set pin_height [expr {round(0.256 * $dbu)}]
set pin_width [expr {round(0.024 * $dbu)}]
proc pin_line { edge direction } {
  upvar dbu dbu pin_height pin_height
  set strap_low [expr {round(0.333 * $dbu)}]
  set strap_pitch [expr {round(10.8 * $dbu)}]
  set strap_height [expr {round(0.672 * $dbu)}]
  set clear [expr {round(0.1 * $dbu)}]
  set step [expr {round(0.048 * $dbu)}]
  for { set offset [expr {round(0.5 * $dbu)}] } { $offset < 4 * $dbu } { incr offset $step } {
    set y [expr {$direction < 0 ? $edge - $offset - $pin_height : $edge + $offset}]
    set phase [expr {($y - $strap_low) % $strap_pitch}]
    if { $phase >= $strap_height + $clear && $phase + $pin_height <= $strap_pitch - $clear } {
      return $y
    }
  }
  utl::error FLW 734 "No pin line clear of the top's straps near [expr {double($edge) / $dbu}] um."
}

# sort the ports by bus
set ingress {}
set egress {}
set control {}
foreach port [$block getBTerms] {
  if { [$port getSigType] != "SIGNAL" } {
    continue
  }
  set name [$port getName]
  if { [regexp {^ing_(valid|data|keep|last|first|user|entry)} $name] } {
    lappend ingress $name
  } elseif { [regexp {^eg_(valid|data|keep|last|user)} $name] } {
    lappend egress $name
  } else {
    lappend control $name
  }
}

# place each bus in a line along its edge of the band, bit k on the k-th of
# the columns spread evenly under the banks
foreach bus {ingress egress} row {north south} {
  set names [lsort -dictionary [set $bus]]
  set columns [free_columns [dict get $rows $row]]
  set count [llength $names]
  if { $count > [llength $columns] } {
    utl::error FLW 732 "$count $bus pins need as many columns under the $row row, found [llength $columns]."
  }
  if { $row == "north" } {
    set y [pin_line $band_high -1]
  } else {
    set y [pin_line $band_low 1]
  }
  set stride [expr {double([llength $columns]) / $count}]
  set position 0
  foreach name $names {
    set x [lindex $columns [expr {int($position * $stride)}]]
    place_pin -pin_name $name -layer M5 \
      -location [list [expr {double($x) / $dbu}] [expr {double($y + $pin_height / 2) / $dbu}]] \
      -pin_size [list [expr {double($pin_width) / $dbu}] [expr {double($pin_height) / $dbu}]]
    incr position
  }
  utl::info FLW 733 "$count $bus pins on M5 along the band's $row edge at [expr {double($y) / $dbu}] um, [llength $columns] columns free."
}

# keep 1 um clear of the macros
set band_low [expr {double($band_low) / $dbu + 1.0}]
set band_high [expr {double($band_high) / $dbu - 1.0}]
set_io_pin_constraint -region right:$band_low-$band_high -pin_names $control
utl::info FLW 731 "[llength $control] slice pins on the east edge from $band_low to $band_high um."
