# Openings in an abstract's obstruction

# write_abstract_lef -bloat_occupied_layers covers a layer that the block
# uses with one rectangle, top-layer pins included, so the level above finds
# no access point on them. open_pin_windows cuts a window around each signal
# pin on the layer out of that rectangle: the pin's width plus the layer's
# spacing on either side, and its length plus the given margin at each end.
# Windows may share a column but not overlap; the rest of the layer stays
# covered. Each strip stops 1 nm short of its neighbours, because the
# detailed router's pin access checks every access point against the merged
# obstruction, and one polygon with hundreds of holes took it over 40 minutes
# for a slice.
proc strip { indent x1 y1 x2 y2 } {
  return [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x1 $y1 [expr {$x2 - 0.001}] [expr {$y2 - 0.001}]]
}

proc open_pin_windows { lef_file layer spacing margin } {
  set file [open $lef_file]
  set lines [split [read $file] "\n"]
  close $file

  # collect the signal pins' shapes on the layer
  set windows {}
  set in_pin 0
  set signal 0
  set current_layer ""
  foreach line $lines {
    if { [regexp {^  PIN (\S+)} $line] } {
      set in_pin 1
      set signal 0
      set current_layer ""
    } elseif { $in_pin && [regexp {^  END } $line] } {
      set in_pin 0
    } elseif { $in_pin && [regexp {USE SIGNAL} $line] } {
      set signal 1
    } elseif { $in_pin && [regexp {LAYER (\S+) ;} $line -> name] } {
      set current_layer $name
    } elseif { $in_pin && $signal && $current_layer == $layer \
                 && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2] } {
      lappend windows [list [expr {$x1 - $spacing}] [expr {$y1 - $margin}] \
                         [expr {$x2 + $spacing}] [expr {$y2 + $margin}]]
    }
  }
  if { [llength $windows] == 0 } {
    return 0
  }
  # group the windows by column
  set columns {}
  foreach window [lsort -real -index 0 [lsort -real -index 1 $windows]] {
    lassign $window wx1 wy1 wx2 wy2
    if { [llength $columns] > 0 } {
      lassign [lindex $columns end] cx1 cx2 spans
      if { $wx1 == $cx1 && $wx2 == $cx2 } {
        lset columns end 2 [concat $spans [list [list $wy1 $wy2]]]
        continue
      }
      if { $wx1 < $cx2 } {
        error "pin windows on $layer overlap near x $wx1"
      }
    }
    lappend columns [list $wx1 $wx2 [list [list $wy1 $wy2]]]
  }

  # replace the layer's obstruction by strips around the windows
  set output {}
  set in_obs 0
  set obs_layer ""
  set replaced 0
  foreach line $lines {
    if { [regexp {^  OBS} $line] } {
      set in_obs 1
    } elseif { $in_obs && [regexp {^  END} $line] } {
      set in_obs 0
    } elseif { $in_obs && [regexp {LAYER (\S+) ;} $line -> name] } {
      set obs_layer $name
    } elseif { $in_obs && $obs_layer == $layer \
                 && [regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2] } {
      set left $x1
      foreach column $columns {
        lassign $column wx1 wx2 spans
        if { $wx2 <= $x1 || $wx1 >= $x2 } {
          continue
        }
        set wx1 [expr {max($wx1, $left)}]
        set wx2 [expr {min($wx2, $x2)}]
        if { $wx1 > $left } {
          lappend output [strip $indent $left $y1 $wx1 $y2]
        }
        set bottom $y1
        foreach span $spans {
          lassign $span wy1 wy2
          if { $wy1 < $bottom } {
            error "pin windows on $layer overlap near x $wx1 y $wy1"
          }
          if { $wy1 > $bottom } {
            lappend output [strip $indent $wx1 $bottom $wx2 [expr {min($wy1, $y2)}]]
          }
          set bottom [expr {max($bottom, $wy2)}]
          incr replaced
        }
        if { $bottom < $y2 } {
          lappend output [strip $indent $wx1 $bottom $wx2 $y2]
        }
        set left $wx2
      }
      if { $left < $x2 } {
        lappend output [strip $indent $left $y1 $x2 $y2]
      }
      continue
    }
    lappend output $line
  }

  set file [open $lef_file w]
  puts -nonewline $file [join $output "\n"]
  close $file
  return $replaced
}
