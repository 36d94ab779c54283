# Standard-cell power ratios against full load
# Usage: tclsh power_ratios.tcl SUMMARY, whose lines read RUN TOTAL_W MACRO_W

set limits {idle 15.0 load25 45.0}

set file [open [lindex $argv 0]]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 3} {
    lassign $line run total macro
    set cells($run) [expr {$total - $macro}]
    set totals($run) $total
    set macros($run) $macro
  }
}
close $file

if {![info exists cells(workload)]} {
  puts "power: FAIL no workload figure"
  exit 1
}

# print each load and judge the two ratios
puts [format "power: %-8s %12s %12s %12s %10s %8s" run "total mW" "macros mW" "cells mW" "of full" limit]
set failed 0
foreach run {workload idle load25} {
  if {![info exists cells($run)]} {
    puts "power: FAIL no $run figure"
    set failed 1
    continue
  }
  set share [expr {100.0 * $cells($run) / $cells(workload)}]
  set limit [expr {[dict exists $limits $run] ? [dict get $limits $run] : ""}]
  puts [format "power: %-8s %12.3f %12.3f %12.3f %9.1f%% %8s" $run [expr {$totals($run) * 1e3}] \
          [expr {$macros($run) * 1e3}] [expr {$cells($run) * 1e3}] $share [expr {$limit eq "" ? "" : "$limit%"}]]
  puts [format "FIGURE cell_power_%s_mw %.3f" $run [expr {$cells($run) * 1e3}]]
  if {$limit ne ""} {
    puts [format "FIGURE cell_power_%s_percent %.1f" $run $share]
    if {$share > $limit} {
      puts [format "power: FAIL %s standard-cell power is %.1f%% of full load, over %.0f%%" $run $share $limit]
      set failed 1
    }
  }
}
if {$failed} {
  exit 1
}
puts "power: PASS idle and 25% load standard-cell power within their shares of full load"
