#!/usr/bin/env tclsh
# SLVT share of cells

# Run under openroad, with the arguments passed in the environment.
if { [info commands ::ord::get_db] == "" } {
  set ::env(SCRIPT_ARGUMENTS) $argv
  exit [catch {exec openroad -no_init -no_splash -threads 3 -exit [info script] >@ stdout 2>@ stderr}]
}
set argv $::env(SCRIPT_ARGUMENTS)

set usage {usage: vt_share.tcl [--slice PATH] [--top PATH] [--edit FILE] [--out DIR]
  PATH is a database (.odb) or a signoff output folder (layout/final.odb);
  the default is the flow's 6_final.odb of each level}
set project [file normalize [file join [file dirname [info script]] ..]]
set results_dir [file join $project build flow results asap7]
set options [dict create \
  --slice [file join $results_dir fre_slice base 6_final.odb] \
  --top [file join $results_dir pauillac_fre base 6_final.odb] \
  --edit "" --out [file join $project build reports]]
foreach {key value} $argv {
  if { ![dict exists $options $key] || $value == "" } {
    puts stderr $usage
    puts "FAIL: SLVT share: bad argument '$key'"
    exit 2
  }
  dict set options $key $value
}

# The specification allows SLVT on at most 28% of the cells.
set limit 0.28

# open both levels
set blocks [dict create]
foreach level {fre_slice pauillac_fre} key {--slice --top} {
  set path [dict get $options $key]
  if { [file isdirectory $path] } {
    set path [file join $path layout final.odb]
  }
  if { ![file readable $path] } {
    puts "FAIL: SLVT share: no database for $level at $path"
    exit 1
  }
  puts "SLVT share: reading $path"
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  if { [$block getName] != $level } {
    puts "FAIL: SLVT share: $path holds [$block getName], not $level"
    exit 1
  }
  dict set blocks $level $block
}
if { [dict get $options --edit] != "" } {
  puts "SLVT share: applying [dict get $options --edit]"
  source [dict get $options --edit]
}

# Count standard cells by threshold flavour. Cells with no signal pin (taps,
# fill, decap) are physical only and left out, as are macros.
proc count_cells { block } {
  set counts [dict create cells 0 SL 0 L 0 R 0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    set signals 0
    foreach pin [$master getMTerms] {
      if { [$pin getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      continue
    }
    dict incr counts cells
    if { [regexp {_(SL|L|R)$} [$master getName] -> flavour] } {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  return $counts
}

set slice_counts [count_cells [dict get $blocks fre_slice]]
set top_counts [count_cells [dict get $blocks pauillac_fre]]
set copies 0
foreach inst [[dict get $blocks pauillac_fre] getInsts] {
  if { [[$inst getMaster] getName] == "fre_slice" } {
    incr copies
  }
}
set whole_counts [dict create]
foreach key [dict keys $slice_counts] {
  dict set whole_counts $key [expr {[dict get $top_counts $key] + $copies * [dict get $slice_counts $key]}]
}

# print the table
set report_file [file join [dict get $options --out] vt_share.txt]
file mkdir [file dirname $report_file]
set report [open $report_file w]
set misses 0
set lines [list [format "%-28s %9s %9s %9s %9s %8s" level cells SLVT LVT RVT "SLVT %"]]
foreach {name counts} [list fre_slice $slice_counts "pauillac_fre own cells" $top_counts \
  "whole design ($copies slices)" $whole_counts] {
  set share [expr {[dict get $counts cells] ? double([dict get $counts SL]) / [dict get $counts cells] : 0.0}]
  lappend lines [format "%-28s %9d %9d %9d %9d %8.1f" $name [dict get $counts cells] [dict get $counts SL] \
    [dict get $counts L] [dict get $counts R] [expr {100.0 * $share}]]
  if { [dict get $counts cells] == 0 || $share > $limit } {
    incr misses
  }
  if { [dict get $counts other] } {
    lappend lines "  $name has [dict get $counts other] cells of no known flavour"
  }
}
lappend lines "Standard cells with a signal pin; taps, fill, decap and macros are not counted."
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

if { $misses } {
  puts "FAIL: SLVT share over [expr {round(100 * $limit)}]% at $misses of 3 levels"
  exit 1
}
puts "PASS: SLVT share at most [expr {round(100 * $limit)}]% at every level"
