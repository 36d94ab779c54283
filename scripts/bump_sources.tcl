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

# bump plan
# Each rail's bumps stand on a 50 um pitch in x and y from its first bump,
# the VSS bumps 25 um west of and below the VDD bumps (specification, Power
# grid). The grid must put the straps under them, not the other way round.
set pitch 50.0
set bump_origins [dict create VDD {36.7 37.2} VSS {11.7 12.2}]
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

# Return a net's straps on one layer as {centre width low high} in microns,
# sorted by centre. Pieces of one strap that touch are joined into one span.
proc straps_of { net layer_name } {
  global dbu
  set pieces [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != $layer_name } {
        continue
      }
      if { [[$box getTechLayer] getDirection] == "VERTICAL" } {
        lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] across_low across_high low high
      } else {
        lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] across_low across_high low high
      }
      set key [format "%.4f %.4f" [expr {($across_low + $across_high) / 2.0 / $dbu}] \
        [expr {double($across_high - $across_low) / $dbu}]]
      dict lappend pieces $key [list [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
    }
  }
  set straps {}
  dict for {key spans} $pieces {
    set spans [lsort -real -index 0 $spans]
    lassign [lindex $spans 0] low high
    foreach span [lrange $spans 1 end] {
      if { [lindex $span 0] > $high } {
        lappend straps [list {*}$key $low $high]
        set low [lindex $span 0]
      }
      set high [expr {max($high, [lindex $span 1])}]
    }
    lappend straps [list {*}$key $low $high]
  }
  return [lsort -real -index 0 $straps]
}

# Return the strap whose width covers a point across it and whose length
# covers a span along it, or "".
proc strap_over { straps across low high } {
  foreach strap $straps {
    lassign $strap centre width strap_low strap_high
    if { abs($across - $centre) <= $width / 2 && $strap_low <= $low && $strap_high >= $high } {
      return $strap
    }
  }
  return ""
}

# Return the strap whose centre line lies between two points across it and
# whose length covers a point along it, or "".
proc strap_under { straps across_low across_high along } {
  foreach strap $straps {
    lassign $strap centre width low high
    if { $centre >= $across_low && $centre <= $across_high && $low <= $along && $high >= $along } {
      return $strap
    }
  }
  return ""
}

# read the die
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# check each bump of the plan against its rail's straps
set pad [dict get $options --pad]
set step [dict get $options --step]
set half_pad [expr {$pad / 2}]
set points [dict create]
set phases [dict create]
set misses 0
dict for {name origin} $bump_origins {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net getSigType] ni {POWER GROUND} } {
    puts "FAIL: bump sources: no supply net $name"
    incr misses
    continue
  }
  set columns [straps_of $net M9]
  set rows [straps_of $net M8]
  set layers_missing 0
  foreach straps [list $columns $rows] layer {M9 M8} {
    if { [llength $straps] == 0 } {
      puts "FAIL: bump sources: $name has no $layer strap"
      incr misses
      incr layers_missing
    }
  }
  if { $layers_missing } {
    continue
  }

  # Feed each bump over the length of M9 strap under its pad, since one
  # point a bump would crowd the whole current into a single node of the
  # thin M9.
  lassign $origin x_origin y_origin
  set bumps 0
  set bump_misses 0
  set strap_centres {}
  for {set column 0} {$x_origin + $column * $pitch <= $die_right} {incr column} {
    set x [expr {$x_origin + $column * $pitch}]
    for {set row 0} {$y_origin + $row * $pitch <= $die_top} {incr row} {
      set y [expr {$y_origin + $row * $pitch}]
      incr bumps
      set bump_name [format "%s bump %d,%d at (%.3f, %.3f) um" $name $column $row $x $y]
      set column_strap [strap_over $columns $x [expr {$y - $half_pad}] [expr {$y + $half_pad}]]
      if { $column_strap == "" } {
        puts "FAIL: bump sources: $bump_name has no M9 strap of $name under its centre and pad"
        incr bump_misses
        continue
      }
      if { [strap_under $rows [expr {$y - $half_pad}] [expr {$y + $half_pad}] $x] == "" } {
        puts "FAIL: bump sources: $bump_name has no M8 strap of $name under its pad"
        incr bump_misses
        continue
      }
      set strap_x [lindex $column_strap 0]
      lappend strap_centres $strap_x
      for {set offset [expr {-$half_pad}]} {$offset <= $half_pad + 1e-9} {set offset [expr {$offset + $step}]} {
        dict lappend points $name [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $offset}]]
      }
    }
  }
  incr misses $bump_misses
  if { $bumps == 0 } {
    puts "FAIL: bump sources: no bump of $name lies inside the die"
    incr misses
    continue
  }

  # check that the rail's bump straps keep the bump pitch
  set strap_centres [lsort -real -unique $strap_centres]
  foreach centre $strap_centres {
    set phase [expr {fmod($centre - [lindex $strap_centres 0], $pitch)}]
    if { min($phase, $pitch - $phase) > $tolerance } {
      puts [format "FAIL: bump sources: %s M9 strap at x = %.3f um off the %.1f um pitch of the strap at %.3f" \
        $name $centre $pitch [lindex $strap_centres 0]]
      incr misses
    }
  }
  if { [llength $strap_centres] } {
    dict set phases $name [lindex $strap_centres 0]
  }
  puts [format "bump sources: %s has %d bumps, %d fed, from (%.3f, %.3f) um, the first on the M9 strap at x = %.3f um, among %d M9 and %d M8 straps" \
    $name $bumps [expr {$bumps - $bump_misses}] $x_origin $y_origin \
    [expr {[llength $strap_centres] ? [lindex $strap_centres 0] : 0}] [llength $columns] [llength $rows]]
}
if { [dict size $points] < 2 } {
  puts "FAIL: bump sources: [dict size $points] supply nets with bumps, 2 expected"
  incr misses
}

# The M9 straps under the VSS bumps must stand half a pitch from those under
# the VDD bumps. The M8 mesh does not follow the bump rows, so only x is
# measured.
if { [dict exists $phases VDD] && [dict exists $phases VSS] } {
  set offset [expr {fmod(abs([dict get $phases VDD] - [dict get $phases VSS]), $pitch)}]
  if { abs($offset - $pitch / 2) > $tolerance } {
    puts [format "FAIL: bump sources: VSS bump straps %.3f um from VDD's in x, not %.1f" $offset [expr {$pitch / 2}]]
    incr misses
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
