#!/usr/bin/env tclsh
# Bump feed points for the IR-drop analysis

# Run under openroad, with the arguments passed in the environment.
if { [info commands ::ord::get_db] == "" } {
  set ::env(SCRIPT_ARGUMENTS) $argv
  exit [catch {exec openroad -no_init -no_splash -threads 3 -exit [info script] >@ stdout 2>@ stderr}]
}
set argv $::env(SCRIPT_ARGUMENTS)

set usage {usage: bump_sources.tcl [--top PATH] [--edit FILE] [--output FILE] [--pad UM] [--step UM]
  PATH is the top's database (.odb) or a signoff output folder (layout/final.odb);
  the default is the flow's 6_final.odb}
set project [file normalize [file join [file dirname [info script]] ..]]
set options [dict create \
  --top [file join $project build flow results asap7 pauillac_fre base 6_final.odb] \
  --edit "" --output [file join $project signoff pauillac_fre.bumps.toml] --pad 16.0 --step 2.0]
foreach {key value} $argv {
  if { ![dict exists $options $key] || $value == "" } {
    puts stderr $usage
    puts "FAIL: bump sources: bad argument '$key'"
    exit 2
  }
  dict set options $key $value
}

# Each rail's bumps stand on a 50 um pitch where its M9 and M8 straps cross.
set pitch 50.0
set tolerance 0.01

# read the top
set path [dict get $options --top]
if { [file isdirectory $path] } {
  set path [file join $path layout final.odb]
}
if { ![file readable $path] } {
  puts "FAIL: bump sources: no database at $path"
  exit 1
}
puts "bump sources: reading $path"
read_db $path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if { [dict get $options --edit] != "" } {
  puts "bump sources: applying [dict get $options --edit]"
  source [dict get $options --edit]
}

# Return the centre lines of a net's straps on one layer, as
# {centre low high} in microns, sorted by centre. Pieces of one strap are
# joined into one span.
proc straps_of { net layer_name } {
  global dbu
  set straps [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != $layer_name } {
        continue
      }
      if { [[$box getTechLayer] getDirection] == "VERTICAL" } {
        set centre [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
        set low [expr {double([$box yMin]) / $dbu}]
        set high [expr {double([$box yMax]) / $dbu}]
      } else {
        set centre [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set low [expr {double([$box xMin]) / $dbu}]
        set high [expr {double([$box xMax]) / $dbu}]
      }
      if { [dict exists $straps $centre] } {
        lassign [dict get $straps $centre] old_low old_high
        set low [expr {min($low, $old_low)}]
        set high [expr {max($high, $old_high)}]
      }
      dict set straps $centre [list $low $high]
    }
  }
  set result {}
  dict for {centre span} $straps {
    lappend result [list $centre {*}$span]
  }
  return [lsort -real -index 0 $result]
}

# Return an error text if the straps don't stand on the bump pitch.
proc pitch_error { straps } {
  global pitch tolerance
  for {set index 1} {$index < [llength $straps]} {incr index} {
    set step [expr {[lindex $straps $index 0] - [lindex $straps [expr {$index - 1}] 0]}]
    if { abs($step - $pitch) > $tolerance } {
      return [format "straps %.3f um apart, not %.1f" $step $pitch]
    }
  }
  return ""
}

# find the bumps of each supply net
set pad [dict get $options --pad]
set step [dict get $options --step]
set points [dict create]
set origins [dict create]
set misses 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  set columns [straps_of $net M9]
  set rows [straps_of $net M8]
  foreach straps [list $columns $rows] layer {M9 M8} {
    if { [llength $straps] == 0 } {
      puts "FAIL: bump sources: $name has no $layer strap"
      incr misses
    } elseif { [pitch_error $straps] != "" } {
      puts "FAIL: bump sources: $name on $layer: [pitch_error $straps]"
      incr misses
    }
  }

  # Feed each bump over the length of M9 strap under its pad, since one
  # point a bump would crowd the whole current into a single node of the
  # thin M9.
  set bumps 0
  foreach column $columns {
    lassign $column x bottom top
    foreach row $rows {
      lassign $row y left right
      if { $x < $left || $x > $right || $y < $bottom || $y > $top } {
        continue
      }
      incr bumps
      for {set offset [expr {-$pad / 2}]} {$offset <= $pad / 2 + 1e-9} {set offset [expr {$offset + $step}]} {
        set point_y [expr {$y + $offset}]
        if { $point_y >= $bottom && $point_y <= $top } {
          dict lappend points $name [format {["M9", %.3f, %.3f]} $x $point_y]
        }
      }
    }
  }
  if { $bumps == 0 } {
    puts "FAIL: bump sources: no M9 strap of $name crosses an M8 strap of it"
    incr misses
    continue
  }
  dict set origins $name [list [lindex $columns 0 0] [lindex $rows 0 0]]
  puts [format "bump sources: %s has %d bumps, %d M9 columns by %d M8 rows, first at (%.3f, %.3f) um" \
    $name $bumps [llength $columns] [llength $rows] {*}[dict get $origins $name]]
}
if { [dict size $points] < 2 } {
  puts "FAIL: bump sources: [dict size $points] supply nets with bumps, 2 expected"
  incr misses
}

# The rails' bump grids are offset by half the pitch in both directions.
if { [dict exists $origins VDD] && [dict exists $origins VSS] } {
  foreach axis {0 1} axis_name {x y} {
    set offset [expr {abs([lindex [dict get $origins VDD] $axis] - [lindex [dict get $origins VSS] $axis])}]
    set offset [expr {fmod($offset, $pitch)}]
    if { abs($offset - $pitch / 2) > $tolerance } {
      puts [format "FAIL: bump sources: VSS bumps %.3f um from VDD in %s, not %.1f" $offset $axis_name [expr {$pitch / 2}]]
      incr misses
    }
  }
}
if { $misses } {
  puts "FAIL: bump sources: $misses problems, [dict get $options --output] left as it was"
  exit 1
}

# write the TOML
set source_name [file join {*}[lrange [file split [file normalize $path]] end-2 end]]
set output [open [dict get $options --output] w]
puts $output "# Generated by scripts/bump_sources.tcl (tclsh scripts/bump_sources.tcl --top DATABASE) from the straps in $source_name; do not edit"
puts $output ""
puts $output "# Points every $step um along the M9 strap under each $pad um bump pad, bumps $pitch um apart."
puts $output "\[power\]"
dict for {name list} $points {
  puts $output "sources.$name = \["
  puts $output "  [join $list ",\n  "],"
  puts $output "\]"
}
close $output
puts "PASS: bump sources: [join [lmap name [dict keys $points] {format "%s %d" $name [llength [dict get $points $name]]}] {, }] points in [dict get $options --output]"
