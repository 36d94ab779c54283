# Hold repair in rounds

# repair_timing -hold inserts one buffer an iteration and updates timing
# after each, about 3 s an iteration on the top: after the tree of run
# top-t11 it had 4,323 endpoints to fix and stood at -26.7 ps after 2,000
# iterations (1 h 44 min). This script picks one delay cell for every
# failing endpoint from one timing update, inserts them all at their
# endpoints, legalizes, and repeats until no endpoint is left under the
# margin. It reads the setup slack at each endpoint before it inserts, and
# takes only a cell whose slow-corner delay that slack can carry.
#
# A caller may set hold_parasitics to global_routing, for a design whose
# nets are globally routed: each round then routes the changed nets again
# (global_route -end_incremental) and times the design on those routes.
# With hold_parasitics set to nets, the other nets keep the parasitics that
# the caller gave them (a global-route ECO's), and each round estimates the
# two nets of each inserted cell from their placement.
# The cells and their nets are named hold_cell_N and hold_net_N, N above
# every such name in the design, so that a later stage's rounds add to an
# earlier's.
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
set hold_setup_margin 5.0
set hold_block [ord::get_db_block]
if { ![info exists hold_parasitics] } {
  set hold_parasitics placement
}
# A caller may repair hold at the slow corner too (hold_corners).
if { ![info exists hold_corners] } {
  set hold_corners fast
}
if { $hold_parasitics ni {placement global_routing nets} } {
  utl::error FLW 810 "hold_parasitics is $hold_parasitics; it takes placement, global_routing or nets."
}

# delay cells with their fast and slow delays (ps)
# Read from the platform's FF and SS libraries at the smallest input slew
# and the third load point, rounded.
set hold_cells {
  HB4xp67_ASAP7_75t_R 40 82
  HB3xp67_ASAP7_75t_R 31 65
  HB2xp67_ASAP7_75t_R 23 48
  HB1xp67_ASAP7_75t_R 15 33
}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

set hold_serial 0
foreach hold_inst [$hold_block getInsts] {
  if { [regexp {^hold_cell_([0-9]+)$} [$hold_inst getName] - hold_index] && $hold_index >= $hold_serial } {
    set hold_serial [expr {$hold_index + 1}]
  }
}
foreach hold_net [$hold_block getNets] {
  if { [regexp {^hold_net_([0-9]+)$} [$hold_net getName] - hold_index] && $hold_index >= $hold_serial } {
    set hold_serial [expr {$hold_index + 1}]
  }
}
set hold_first $hold_serial
if { $hold_parasitics == "global_routing" } {
  global_route -start_incremental
}
for { set round 1 } { $round <= 8 } { incr round } {
  # read the failing endpoints
  # A later path search frees these paths, so only pins and slacks are kept.
  set endpoints [dict create]
  foreach corner $hold_corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $hold_margin] {
      set pin [get_property $path endpoint]
      if { [get_property $pin is_port] } {
        continue
      }
      set name [get_full_name $pin]
      if { ![dict exists $endpoints $name] } {
        dict set endpoints $name [dict create pin $pin fast "" slow ""]
      }
      dict set endpoints $name $corner [expr {$hold_margin - [get_property $path slack]}]
    }
  }

  # choose a cell for each
  # Every choice is made before the first insertion, which would start a
  # new timing update at the next slack query.
  set choices {}
  set blocked 0
  dict for {endpoint need} $endpoints {
    set pin [dict get $need pin]
    set need_fast [dict get $need fast]
    set need_slow [dict get $need slow]
    set room [get_property $pin slack_max]
    if { $room eq "" || $room eq "INF" } {
      set room 1e6
    }
    set room [expr {$room - $hold_setup_margin}]
    set choice ""
    foreach {name fast slow} $hold_cells {
      if { $slow > $room } {
        continue
      }
      set choice $name
      if { ($need_fast ne "" && $fast <= $need_fast) || ($need_slow ne "" && $slow <= $need_slow) } {
        break
      }
    }
    if { $choice eq "" } {
      incr blocked
      continue
    }
    lappend choices [sta::sta_to_db_pin $pin] $choice
  }

  # insert each cell at its endpoint
  set inserted 0
  set round_first $hold_serial
  foreach {iterm choice} $choices {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set box [$iterm getBBox]
    set cell [odb::dbInst_create $hold_block [[ord::get_db] findMaster $choice] hold_cell_$hold_serial]
    $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $hold_block hold_net_$hold_serial]
    $iterm disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $iterm connect $output
    incr hold_serial
    incr inserted
  }
  utl::info FLW 808 "Hold round $round: [dict size $endpoints] endpoints under $hold_margin ps at the [join $hold_corners { and }] corner, $inserted delay cells in, $blocked left for lack of setup slack."
  if { $inserted == 0 } {
    break
  }

  # legalize and time again
  detailed_placement
  if { $hold_parasitics == "global_routing" } {
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental
  } elseif { $hold_parasitics == "nets" } {
    for { set index $round_first } { $index < $hold_serial } { incr index } {
      foreach pin_name {A Y} {
        est::estimate_parasitic_net [get_nets -of_objects [get_pins hold_cell_$index/$pin_name]]
      }
    }
  } else {
    estimate_parasitics -placement
  }
}
if { $hold_parasitics == "global_routing" } {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
utl::info FLW 809 "Hold repair inserted [expr {$hold_serial - $hold_first}] delay cells."
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_tns
