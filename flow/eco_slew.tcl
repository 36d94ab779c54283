# Slew repair on the slice after its ECO's full re-route

# The ECO repairs slew on the first route's extraction, and its full
# re-route then changes every wire. On run slice-r6 the re-route took a net
# of 118 loads from 266 to 317 ps of slew at SS, which sign-off read as
# 326 ps at FF against the limit of 320 ps. This stage reads the re-routed
# slice's extraction, repairs the nets whose slew is within ECO_SLEW_MARGIN
# percent of the limit, and routes only the nets that the repair touched, so
# that every other wire and its timing stay as they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_4_eco.spef

# Return the number of input pin edges whose slew in some corner is within
# the margin of the cells' limit, ECO_SLEW_LIMIT (ps).
proc pins_near_limit { margin } {
  set count 0
  set bound [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $margin / 100.0)}]
  foreach corner $::env(CORNERS) {
    set scenes [list [sta::find_scene $corner]]
    foreach pin [get_pins -hierarchical */*] {
      if { [get_property $pin direction] != "input" } {
        continue
      }
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set slew [$vertex slew_scenes_string $edge $scenes max 0 3]
          if { $slew > $bound } {
            incr count
          }
        }
      }
    }
  }
  return $count
}

proc report_stage { stage } {
  set hold {}
  foreach corner $::env(CORNERS) {
    lappend hold "$corner [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]"
  }
  utl::info FLW 950 [format "Slew repair %s: setup %.1f ps at slow, hold %s ps, %d slew violations, %d pin edges within %s%% of their slew limit." \
    $stage [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] [join $hold ", "] \
    [sta::max_slew_violation_count] [pins_near_limit $::env(ECO_SLEW_MARGIN)] $::env(ECO_SLEW_MARGIN)]
}
report_stage "before"

# remember the placement and the connections
remove_fillers
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins { net } {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $names]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set before_pins [$net getName] [net_pins $net]
  }
}

# repair, legalize the new and changed cells alone, and route their nets
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { ![dict exists $before_masters $name] || [dict get $before_masters $name] != $now } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $before_pins $name] || [dict get $before_pins $name] != [net_pins $net] } {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 951 "Slew repair: [llength $changed] cells new or changed, [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental

if { [dict size $touched] > 0 } {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_slew_drc.rpt -verbose 1]
  if { [info exists ::env(OR_SEED)] } {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  check_antennas -report_file $::env(REPORTS_DIR)/5_5_slew_antennas.log
  set violations 0
  if { [file exists $::env(REPORTS_DIR)/5_5_slew_drc.rpt] } {
    set report [open $::env(REPORTS_DIR)/5_5_slew_drc.rpt]
    set violations [regexp -all {violation type} [read $report]]
    close $report
  }
  if { $violations > 0 || ![design_is_routed] } {
    design_is_routed -verbose
    orfs_write_db $::env(RESULTS_DIR)/5_5_slew-failed.odb
    utl::error FLW 952 "Slew repair's detailed route left $violations violations or open nets."
  }
}

# fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_5_slew.odb

# judge the result on its own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_slew.spef
read_spef $::env(RESULTS_DIR)/5_5_slew.spef
report_stage "after routing"
report_check_types -max_slew -max_capacitance -violators
