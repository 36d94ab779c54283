# Clock tree completion

set block [ord::get_db_block]

# Return the nets below a clock net that drive register clock pins.
proc leaf_nets { net } {
  set leaves {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending current]
    set is_leaf 0
    foreach pin [$current getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      set inst [$pin getInst]
      if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } else {
        set is_leaf 1
      }
    }
    if { $is_leaf } {
      lappend leaves $current
    }
  }
  return $leaves
}

# hang each SRAM clock pin on the nearest leaf of its own clock's tree
foreach item $::sram_clock_pins {
  lassign $item pin net_name
  set pin_box [$pin getBBox]
  set best ""
  set best_distance 0
  set root [$block findNet $net_name]
  if { $root == "NULL" } {
    utl::error FLW 772 "Clock net $net_name of [[$pin getInst] getName] is gone after the tree."
  }
  foreach leaf [leaf_nets $root] {
    set driver ""
    foreach candidate [$leaf getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "" } {
      continue
    }
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if { $best == "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best == "" } {
    set best $root
  }
  $pin connect $best
}
utl::info FLW 771 "Hung [llength $::sram_clock_pins] SRAM clock pins on register leaves."

# Port budgets count from the built tree's mean arrival, so the committed
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# free the hold buffers
# The platform bars every xp cell, the HB delay cells with them. Port paths
# with a zero hold budget need 70 to 100 ps each, which takes a handful of
# BUFx2 cells or one or two HB cells.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
if { ![env_var_equals SKIP_CTS_FINISH_REPAIR 1] } {
  repair_timing_helper
}
detailed_placement
global_connect
