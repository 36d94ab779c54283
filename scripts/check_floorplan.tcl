# Floorplan and scan check

# Run through the flow's make target, so that the flow's settings are in the
# environment. CHECK_STAGE names another database than 3_place, and
# CHECK_EDIT names a script that changes the design before the check.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
if { [info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) != "" } {
  puts "Applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set level [$block getName]
set misses 0
set checks 0

# targets by level
# The slice starts at 53% at synthesis in its outline (specification:
# Floorplan after the first full pass), and placement adds its repair
# buffers.
set targets [dict create \
  fre_slice [dict create \
    utilization {0.52 0.62} \
    macro_master fakeram_256x64 macro_count 8 halo 1.0 channel 10.0 \
    top_layer M5 supply_layer M5 chains 4] \
  pauillac_fre [dict create \
    centre_utilization {0.48 0.68} \
    macro_master fre_slice macro_count 8 halo 1.0 channel 10.0 \
    top_layer M7 supply_layer M9 chains 4]]
if { ![dict exists $targets $level] } {
  puts "FAIL: no targets for $level"
  exit 1
}
set target [dict get $targets $level]

proc microns { value } {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc check { condition text } {
  global misses checks
  incr checks
  if { $condition } {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr misses
  }
}

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  set result {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend result [lindex $item 1]
  }
  return $result
}

# Return the edge of a placed macro that holds its signal pins. Pins inside
# the outline (the slice's top-layer pins over its SRAM rows) don't count.
proc pin_edge { inst } {
  set box [$inst getBBox]
  set edges {}
  set reach [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 2}]
  foreach pin [$inst getITerms] {
    if { [[$pin getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set distances [list \
      west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set nearest [lsort -integer -stride 2 -index 1 $distances]
    if { [lindex $nearest 1] > $reach } {
      continue
    }
    dict incr edges [lindex $nearest 0]
  }
  return [lindex [lsort -integer -stride 2 -index 1 -decreasing $edges] 0]
}

# utilization: standard-cell area over core area less macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { ![string match TAPCELL* [$master getName]] } {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
if { [dict exists $target utilization] } {
  lassign [dict get $target utilization] low high
  check [expr {$utilization >= $low && $utilization <= $high}] \
    "utilization [format %.3f $utilization] within $low to $high ([format %.0f $cell_area] um2 of cells)"
} else {
  puts "utilization [format %.3f $utilization] over the whole core ([format %.0f $cell_area] um2 of cells)"
}

# macros: count, fixed, halo kept clear of standard cells
set master_name [dict get $target macro_master]
set macros [instances_of $master_name]
check [expr {[llength $macros] == [dict get $target macro_count]}] \
  "[llength $macros] $master_name macros, [dict get $target macro_count] expected"
set halo [expr {round([dict get $target halo] * $dbu)}]
set keepouts {}
foreach macro [concat $macros [instances_of fakeregfile_64x64]] {
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set x_min [$box xMin]
  set y_min [$box yMin]
  set x_max [$box xMax]
  set y_max [$box yMax]
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if { $x_max > $left && $x_min < $right && $y_max > $bottom && $y_min < $top } {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "no standard cell within [dict get $target halo] um of a macro ($intruders found)"
set channel [expr {round([dict get $target channel] * $dbu)}]

if { $level == "fre_slice" } {
  # slice: two rows of four, flush with the core, pin edges facing 10 um channels
  set north {}
  set south {}
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$box yMax] > ([$core yMin] + [$core yMax]) / 2 } {
      lappend north $inst
    } else {
      lappend south $inst
    }
  }
  check [expr {[llength $north] == 4 && [llength $south] == 4}] \
    "SRAM rows of [llength $north] north and [llength $south] south"
  foreach row [list $north $south] side {north south} {
    set ordered [lsort -integer -index 1 [lmap inst $row {list $inst [[$inst getBBox] xMin]}]]
    set edges {}
    foreach item $ordered {
      set inst [lindex $item 0]
      set box [$inst getBBox]
      if { $side == "north" } {
        set gap [expr {[$core yMax] - [$box yMax]}]
      } else {
        set gap [expr {[$box yMin] - [$core yMin]}]
      }
      check [expr {$gap >= 0 && $gap < 0.3 * $dbu}] "[$inst getName] flush with the core's $side edge ([microns $gap] um)"
      lappend edges [pin_edge $inst]
    }
    check [expr {$edges == {east west east west}}] "$side row pin edges $edges, expected east west east west"
    foreach pair {{0 1} {2 3}} {
      set left [[lindex $ordered [lindex $pair 0] 0] getBBox]
      set right [[lindex $ordered [lindex $pair 1] 0] getBBox]
      set gap [expr {[$right xMin] - [$left xMax]}]
      check [expr {abs($gap - $channel) < 0.05 * $dbu}] "$side access channel [microns $gap] um"
    }
    set back [expr {[[[lindex $ordered 2 0] getBBox] xMin] - [[[lindex $ordered 1 0] getBBox] xMax]}]
    check [expr {$back >= 0 && $back < 0.1 * $dbu}] "$side pairs back to back ([microns $back] um apart)"
  }

  # Pins: the ingress bus on M5 along the band's north edge under the north
  # row, the egress bus along its south edge, the rest on M4 along the east
  # edge between the rows.
  set band_low [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]
  set band_high [tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]]
  set reach [expr {4 * $dbu}]
  set stray {}
  set buses [dict create north 0 south 0]
  foreach port [$block getBTerms] {
    if { [$port getSigType] != "SIGNAL" } {
      continue
    }
    set name [$port getName]
    set row ""
    if { [regexp {^ing_(valid|data|keep|last|first|user|entry)} $name] } {
      set row north
    } elseif { [regexp {^eg_(valid|data|keep|last|user)} $name] } {
      set row south
    }
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if { $row == "" } {
          if { $layer != "M4" || [$box xMax] != [$die xMax] \
            || [$box yMin] < $band_low || [$box yMax] > $band_high } {
            lappend stray $name
          }
          continue
        }
        set under 0
        foreach inst [set $row] {
          set bank [$inst getBBox]
          if { [$box xMin] >= [$bank xMin] && [$box xMax] <= [$bank xMax] } {
            set under 1
          }
        }
        if { $row == "north" } {
          set near [expr {[$box yMax] <= $band_high && [$box yMin] >= $band_high - $reach}]
        } else {
          set near [expr {[$box yMin] >= $band_low && [$box yMax] <= $band_low + $reach}]
        }
        if { $layer != "M5" || !$under || !$near } {
          lappend stray $name
        } else {
          dict incr buses $row
        }
      }
    }
  }
  check [expr {[llength $stray] == 0}] "signal pins on M4 at the east edge between the SRAM rows, and the buses on M5 along the band's edges under their banks ([llength $stray] elsewhere: [lrange $stray 0 4])"
  check [expr {[dict get $buses north] == 361 && [dict get $buses south] == 354}] \
    "bus pins along the band's edges: [dict get $buses north] ingress north (361), [dict get $buses south] egress south (354)"
} else {
  # top: slices 0 to 3 west in R0, 4 to 7 east in MY, 10 um channels, centre between
  set west [lrange $macros 0 3]
  set east [lrange $macros 4 7]
  foreach inst $west {
    check [expr {[$inst getOrient] == "R0" && [pin_edge $inst] == "east"}] "[$inst getName] in R0 with pins east"
  }
  foreach inst $east {
    check [expr {[$inst getOrient] == "MY" && [pin_edge $inst] == "west"}] "[$inst getName] in MY with pins west"
  }
  foreach row [list $west $east] side {west east} {
    set ordered [lsort -integer -index 1 [lmap inst $row {list $inst [[$inst getBBox] xMin]}]]
    for {set index 1} {$index < [llength $ordered]} {incr index} {
      set gap [expr {[[[lindex $ordered $index 0] getBBox] xMin] - [[[lindex $ordered [expr {$index - 1}] 0] getBBox] xMax]}]
      check [expr {abs($gap - $channel) < 0.05 * $dbu}] "$side channel $index [microns $gap] um"
    }
  }
  set centre_low [tcl::mathfunc::max {*}[lmap inst $west {[$inst getBBox] xMax}]]
  set centre_high [tcl::mathfunc::min {*}[lmap inst $east {[$inst getBBox] xMin}]]
  check [expr {$centre_high > $centre_low}] "centre from [microns $centre_low] to [microns $centre_high] um"
  foreach inst [instances_of fakeregfile_64x64] {
    set box [$inst getBBox]
    check [expr {[$box xMin] >= $centre_low && [$box xMax] <= $centre_high}] "[$inst getName] in the centre"
  }

  # The centre is sized for the top's own cells, so its utilization counts
  # the cells that stand in it over its area less the fakeregfile.
  set centre_cells 0.0
  set centre_macros 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if { [$box xMin] < $centre_low || [$box xMax] > $centre_high || [string match TAPCELL* [$master getName]] } {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if { [$master getType] == "BLOCK" } {
      set centre_macros [expr {$centre_macros + $area}]
    } else {
      set centre_cells [expr {$centre_cells + $area}]
    }
  }
  set centre_area [expr {double($centre_high - $centre_low) * [$core dy] / $dbu / $dbu - $centre_macros}]
  lassign [dict get $target centre_utilization] low high
  set centre_utilization [expr {$centre_cells / $centre_area}]
  check [expr {$centre_utilization >= $low && $centre_utilization <= $high}] \
    "centre utilization [format %.3f $centre_utilization] within $low to $high ([format %.0f $centre_cells] of [format %.0f $cell_area] um2 of cells)"

  # ports by interface
  set stray {}
  foreach port [$block getBTerms] {
    if { [$port getSigType] != "SIGNAL" } {
      continue
    }
    set name [$port getName]
    if { [regexp {^(frag_|dgram_|desc_|core_clk|core_rst_n)} $name] } {
      set side north
      set layers {M5 M7}
    } elseif { [regexp {^rel_} $name] } {
      set side south
      set layers {M5 M7}
    } else {
      set side west
      set layers {M4 M6}
    }
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        switch $side {
          north { set placed [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $centre_low && [$box xMax] <= $centre_high}] }
          south { set placed [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $centre_low && [$box xMax] <= $centre_high}] }
          west { set placed [expr {[$box xMin] == [$die xMin]}] }
        }
        if { !$placed || [lsearch $layers $layer] < 0 } {
          lappend stray $name
        }
      }
    }
  }
  check [expr {[llength $stray] == 0}] "ports by interface: parser and clocks north and queue manager south in the centre, APB and scan west ([llength $stray] elsewhere: [lrange $stray 0 4])"
}

# routing layers: settings and pins
set top_layer [dict get $target top_layer]
check [expr {$::env(MAX_ROUTING_LAYER) == $top_layer}] "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), $top_layer expected"
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
set high_pins 0
set supply_top 0
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set level_of_box [[$box getTechLayer] getRoutingLevel]
      if { [$port getSigType] == "SIGNAL" && $level_of_box > $top_level } {
        incr high_pins
      }
      if { [$port getSigType] != "SIGNAL" } {
        set supply_top [expr {max($supply_top, $level_of_box)}]
      }
    }
  }
}
check [expr {$high_pins == 0}] "no signal pin above $top_layer ($high_pins found)"
check [expr {$supply_top == $supply_level}] "supply reaches [dict get $target supply_layer] (highest supply pin on level $supply_top)"

# scan chains: traced from each scan_in to its scan_out
# Each chain reaches its scan_out through an AND gate with scan_en, which
# holds the port at 0 in functional mode.
proc from_scan_en { net } {
  for { set level 0 } { $level < 8 && $net != "NULL" } { incr level } {
    foreach port [$net getBTerms] {
      if { [$port getName] == "scan_en" } {
        return 1
      }
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] && [regexp {^BUF} [[[$pin getInst] getMaster] getName]] } {
        set next [[[$pin getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}
# Return the SI pins and scan outputs that a net reaches through buffers.
proc loads_through_buffers { net } {
  set found {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending current]
    if { [dict exists $seen $current] } {
      continue
    }
    dict set seen $current 1
    foreach port [$current getBTerms] {
      if { [string match scan_out* [$port getName]] } {
        lappend found [list port [$port getName]]
      }
    }
    foreach pin [$current getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set scan_gate [expr {[regexp {^AND2} $master] && [[$pin getMTerm] getName] == "A"
                           && [from_scan_en [[$inst findITerm B] getNet]]}]
      if { [regexp {^(BUF|HB)} $master] || $scan_gate } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } elseif { [[$pin getMTerm] getName] == "SI" } {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

set scan_flops [instances_of $::env(SCAN_FLOP)]
set on_chain [dict create]
set chain_count 0
set chain_problems {}
foreach domain $::env(SCAN_CHAINS) {
  lassign [split $domain :] clock chain_list
  foreach chain [split $chain_list ,] {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if { $port == "NULL" || [$port getNet] == "NULL" } {
      lappend chain_problems "scan_in\[$chain\] unconnected"
      continue
    }
    set net [$port getNet]
    set length 0
    set ended ""
    while { 1 } {
      set loads [loads_through_buffers $net]
      set flops [lsearch -all -inline -index 0 $loads flop]
      set ports [lsearch -all -inline -index 0 $loads port]
      if { [llength $flops] == 1 && [llength $ports] == 0 } {
        set inst [lindex $flops 0 1]
        if { [dict exists $on_chain $inst] } {
          lappend chain_problems "chain $chain loops at [$inst getName]"
          break
        }
        dict set on_chain $inst $chain
        incr length
        set net [[$inst findITerm QN] getNet]
        if { $net == "NULL" } {
          lappend chain_problems "chain $chain stops at [$inst getName]"
          break
        }
      } elseif { [llength $flops] == 0 && [llength $ports] == 1 } {
        set ended [lindex $ports 0 1]
        break
      } else {
        lappend chain_problems "chain $chain forks or stops after $length flops"
        break
      }
    }
    if { $ended == "scan_out\[$chain\]" } {
      incr chain_count
      puts "chain $chain on $clock: $length flops"
    } else {
      lappend chain_problems "chain $chain ends at '$ended'"
    }
  }
}
check [expr {$chain_count == [dict get $target chains]}] "$chain_count chains stitched from scan_in to scan_out, [dict get $target chains] expected"
check [expr {[llength $chain_problems] == 0}] "chains intact ([lrange $chain_problems 0 3])"
check [expr {[dict size $on_chain] == [llength $scan_flops]}] "[dict size $on_chain] of [llength $scan_flops] scan flops on a chain"

set synchronizers 0
foreach inst [$block getInsts] {
  if { [regexp {\.(sync_stage[12]_q|sync_out|rst_stage[12]_q|rst_n)(\[[0-9]+\])?\$} [$inst getName]] \
    && ([dict exists $on_chain $inst] || [string match SDF* [[$inst getMaster] getName]]) } {
    incr synchronizers
  }
}
check [expr {$synchronizers == 0}] "synchronizer flops off the chains ($synchronizers on)"

# result
puts "Floorplan check of $level: [expr {$checks - $misses}] of $checks passed."
if { $misses > 0 } {
  exit 1
}
