#!/usr/bin/env tclsh
# Placed utilization by region

# Run under openroad, with the arguments passed in the environment.
if { [info commands ::ord::get_db] == "" } {
  set ::env(SCRIPT_ARGUMENTS) $argv
  exit [catch {exec openroad -no_init -no_splash -threads 3 -exit [info script] >@ stdout 2>@ stderr}]
}
set argv $::env(SCRIPT_ARGUMENTS)

set usage {usage: utilization.tcl [--slice PATH] [--top PATH] [--edit FILE] [--out DIR]
  PATH is a database (.odb) or a signoff output folder (layout/final.odb);
  the default is the flow's 3_place.odb of each level}
set project [file normalize [file join [file dirname [info script]] ..]]
set results_dir [file join $project build flow results asap7]
set options [dict create \
  --slice [file join $results_dir fre_slice base 3_place.odb] \
  --top [file join $results_dir pauillac_fre base 3_place.odb] \
  --edit "" --out [file join $project build reports]]
foreach {key value} $argv {
  if { ![dict exists $options $key] || $value == "" } {
    puts stderr $usage
    puts "FAIL: utilization: bad argument '$key'"
    exit 2
  }
  dict set options $key $value
}

# The floorplan starts every region at 53%. Placement, the clock tree and
# repair add up to about 10 points, and a region placed above 70% leaves the
# router too little room.
set ceiling 0.70

# open both levels
set blocks [dict create]
foreach level {fre_slice pauillac_fre} key {--slice --top} {
  set path [dict get $options $key]
  if { [file isdirectory $path] } {
    set path [file join $path layout final.odb]
  }
  if { ![file readable $path] } {
    puts "FAIL: utilization: no database for $level at $path"
    exit 1
  }
  puts "utilization: reading $path"
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  if { [$block getName] != $level } {
    puts "FAIL: utilization: $path holds [$block getName], not $level"
    exit 1
  }
  dict set blocks $level $block
}
if { [dict get $options --edit] != "" } {
  puts "utilization: applying [dict get $options --edit]"
  source [dict get $options --edit]
}

proc area_of { master } {
  set dbu [[[$master getLib] getTech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Return true for a cell with no signal pin (tap, fill, decap).
proc physical_only { master } {
  foreach pin [$master getMTerms] {
    if { [$pin getSigType] ni {POWER GROUND} } {
      return 0
    }
  }
  return 1
}

# Return {cell_area macro_area} of the instances whose centres lie in
# x_low to x_high.
proc areas_between { block x_low x_high } {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if { $x < $x_low || $x >= $x_high } {
      continue
    }
    if { [$master isBlock] } {
      set macros [expr {$macros + [area_of $master]}]
    } elseif { ![physical_only $master] } {
      set cells [expr {$cells + [area_of $master]}]
    }
  }
  return [list $cells $macros]
}

set rows {}

# slice: its whole core less the SRAMs
set block [dict get $blocks fre_slice]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [areas_between $block [$core xMin] [$core xMax]] cells macros
lappend rows [list "fre_slice core" [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}] $macros $cells]

# top: the gaps between the slices, of which the widest is the centre
set block [dict get $blocks pauillac_fre]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set height [expr {double([$core dy]) / $dbu}]
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fre_slice" } {
    lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]]
  }
}
if { [llength $slices] != 8 } {
  puts "FAIL: utilization: [llength $slices] fre_slice instances in the top, 8 expected"
  exit 1
}
set slices [lsort -integer -index 0 $slices]
set gaps {}
set left [$core xMin]
set left_name "core edge"
foreach slice [concat $slices [list [list [$core xMax] [$core xMax] "core edge"]]] {
  lassign $slice low high name
  if { $low - $left > 0.5 * $dbu } {
    lappend gaps [list $left $low "$left_name to $name"]
  }
  set left $high
  set left_name $name
}
set centre [lindex [lsort -integer -decreasing -index 0 [lmap gap $gaps {list [expr {[lindex $gap 1] - [lindex $gap 0]}] $gap}]] 0 1]
set top_cells 0.0
set top_macros 0.0
foreach gap $gaps {
  lassign $gap low high name
  lassign [areas_between $block $low $high] cells macros
  set width [expr {double($high - $low) / $dbu}]
  set kind [expr {$gap == $centre ? "centre" : "channel"}]
  lappend rows [list [format "%s, %.1f um (%s)" $kind $width $name] [expr {$width * $height}] $macros $cells]
  set top_cells [expr {$top_cells + $cells}]
  set top_macros [expr {$top_macros + $macros}]
}
set free_width [expr {double([tcl::mathop::+ {*}[lmap gap $gaps {expr {[lindex $gap 1] - [lindex $gap 0]}}]]) / $dbu}]
lappend rows [list "pauillac_fre, all of the above" [expr {$free_width * $height}] $top_macros $top_cells]

# print the table
set report_file [file join [dict get $options --out] utilization.txt]
file mkdir [file dirname $report_file]
set report [open $report_file w]
set misses 0
set lines [list [format "%-52s %10s %10s %10s %7s" region "area um2" "macro um2" "cell um2" util]]
foreach row $rows {
  lassign $row name area macros cells
  set free [expr {$area - $macros}]
  set utilization [expr {$free > 0 ? $cells / $free : 1.0}]
  set mark [expr {$utilization > $ceiling ? " over" : ""}]
  if { $utilization > $ceiling } {
    incr misses
  }
  lappend lines [format "%-52s %10.0f %10.0f %10.0f %6.1f%%%s" $name $area $macros $cells [expr {100 * $utilization}] $mark]
}
lappend lines "Standard-cell area over region area less macros; taps, fill and decap are not counted."
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

if { $misses } {
  puts "FAIL: utilization over [expr {round(100 * $ceiling)}]% in $misses of [llength $rows] regions"
  exit 1
}
puts "PASS: utilization at most [expr {round(100 * $ceiling)}]% in every region"
