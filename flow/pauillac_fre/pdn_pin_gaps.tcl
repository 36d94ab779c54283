# Gaps in the top's M7 straps at the slices' pin lines

# Run after pdngen. Over each slice, every M7 strap of the grid stops
# PDN_PIN_GAP um short of each of the slice's top-layer pin lines, and the
# vias from and to M7 inside the gap go with it. A pin line holds one M5 pin
# every 0.144 um, and a pin under an M7 strap pair (1.216 um, about nine
# pins) can't take its M7 drop there; in the gap its net climbs to M7 at the
# pin and leaves the line on M6 beside it, instead of along the line's own
# four M6 tracks past its neighbours' landings (runs: First detailed route
# of the top). Each M7 piece keeps its vias to the M8 mesh, whose straps of
# each rail cross it every 6 um.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set m7 [$tech findLayer M7]
set gap [expr {round($::env(PDN_PIN_GAP) * $dbu)}]

# the pin lines of the slice, in die coordinates, and the slices' x spans
set spans {}
set lines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] != "fre_slice" } {
    continue
  }
  set box [$inst getBBox]
  lappend spans [list [$box xMin] [$box xMax]]
  if { [$inst getOrient] != "R0" && [$inst getOrient] != "MY" } {
    utl::error FLW 766 "Slice [$inst getName] stands in [$inst getOrient]; the M7 gaps take R0 or MY."
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if { [$geometry getTechLayer] != $m5 } {
          continue
        }
        dict set lines [list [expr {[$box yMin] + [$geometry yMin]}] [expr {[$box yMin] + [$geometry yMax]}]] 1
      }
    }
  }
}
if { [llength $spans] == 0 || [dict size $lines] == 0 } {
  utl::error FLW 761 "Found [llength $spans] slices and [dict size $lines] pin lines for the M7 gaps."
}

# merge the pin rows into lines and widen them by the gap
set bands {}
foreach row [lsort -integer -index 0 [dict keys $lines]] {
  lassign $row low high
  set low [expr {$low - $gap}]
  set high [expr {$high + $gap}]
  if { [llength $bands] > 0 && $low <= [lindex $bands end 1] } {
    lset bands end 1 [expr {max([lindex $bands end 1], $high)}]
  } else {
    lappend bands [list $low $high]
  }
}
foreach band $bands {
  utl::info FLW 762 "M7 gap over the slices from [expr {double([lindex $band 0]) / $dbu}] to [expr {double([lindex $band 1]) / $dbu}] um."
}

proc pin_gap_overlaps { box spans bands } {
  foreach span $spans {
    lassign $span x1 x2
    if { [$box xMax] <= $x1 || [$box xMin] >= $x2 } {
      continue
    }
    foreach band $bands {
      lassign $band y1 y2
      if { [$box yMax] > $y1 && [$box yMin] < $y2 } {
        return 1
      }
    }
  }
  return 0
}

proc pin_gap_via_on { box layer } {
  set via [$box getTechVia]
  if { $via == "NULL" || $via == "" } {
    set via [$box getBlockVia]
  }
  return [expr {[$via getBottomLayer] == $layer || [$via getTopLayer] == $layer}]
}

# cut the straps and drop the vias
set cut 0
set dropped 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { ![pin_gap_overlaps $box $spans $bands] } {
        continue
      }
      if { [$box isVia] } {
        if { [pin_gap_via_on $box $m7] } {
          odb::dbSBox_destroy $box
          incr dropped
        }
        continue
      }
      if { [$box getTechLayer] != $m7 } {
        continue
      }
      set x1 [$box xMin]
      set x2 [$box xMax]
      set pieces [list [list [$box yMin] [$box yMax]]]
      foreach span $spans {
        lassign $span sx1 sx2
        if { $x2 <= $sx1 || $x1 >= $sx2 } {
          continue
        }
        foreach band $bands {
          lassign $band y1 y2
          set next {}
          foreach piece $pieces {
            lassign $piece p q
            if { $q <= $y1 || $p >= $y2 } {
              lappend next $piece
              continue
            }
            if { $p < $y1 } {
              lappend next [list $p $y1]
            }
            if { $q > $y2 } {
              lappend next [list $y2 $q]
            }
          }
          set pieces $next
        }
      }
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      foreach piece $pieces {
        odb::dbSBox_create $swire $m7 $x1 [lindex $piece 0] $x2 [lindex $piece 1] $shape
      }
      incr cut
    }
  }
}
utl::info FLW 764 "Cut $cut M7 straps over the slices and dropped $dropped vias in the gaps."
if { $cut == 0 } {
  utl::error FLW 765 "No M7 strap crossed a slice's pin line."
}
