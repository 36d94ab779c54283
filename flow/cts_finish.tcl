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

# Return the instance that drives a net, or "".
proc net_driver { net } {
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return [$pin getInst]
    }
  }
  return ""
}

# give each SRAM clock pin a buffer of its own on its clock's tree
# Hung directly on the nearest register leaf, an SRAM clock pin loaded that
# leaf and added the wire to the pin: the slice's SRAMs were clocked 126 ps
# after the registers that write them (356 against 230 ps at the fast
# corner), and hold repair needed 2,656 buffers on their inputs. Each pin now
# gets a buffer beside it, fed from the net two levels above the nearest
# leaf, so that it is clocked with the registers and its wire is driven by
# a buffer of the tree.
set sram_buffers 0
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
    set driver [net_driver $leaf]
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
    $pin connect $root
    continue
  }

  # climb two levels of the tree's buffers, and stop below a gate or the root
  # A net driven by a clock gate is never taken. On run slice-s2 three SRAMs
  # of the north row climbed onto the root gate's own net, whose ICGx1 then
  # drove 25 fF over 100 um at a slew of 405 ps, and the whole tree below it
  # was late.
  set source $best
  set master [[net_driver $best] getMaster]
  for { set level 0 } { $level < 2 } { incr level } {
    set driver [net_driver $source]
    if { $driver == "" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
      break
    }
    set input [$driver findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      break
    }
    set above_driver [net_driver [$input getNet]]
    if { $above_driver == "" || ![regexp {^BUF} [[$above_driver getMaster] getName]] } {
      break
    }
    set source [$input getNet]
  }
  if { ![regexp {^BUF} [$master getName]] } {
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  }

  # the buffer stands at the pin, and the legalizer moves it into a row
  set name [regsub -all {[^A-Za-z0-9_]} "[[$pin getInst] getName]_[[$pin getMTerm] getName]" _]
  set buffer [odb::dbInst_create $block $master sram_clkbuf_$name]
  set net [odb::dbNet_create $block sram_clknet_$name]
  $net setSigType CLOCK
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin_box yMin] - [$master getHeight], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  incr sram_buffers
}
utl::info FLW 771 "Gave [llength $::sram_clock_pins] SRAM clock pins $sram_buffers buffers of their own on the register tree."
detailed_placement

# Port budgets count from the built tree's mean arrival, so the committed
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# level the tree builder's delay chains and the SRAM clock pins with the
# registers (balance_clock.tcl)
source $::env(FLOW_DIR)/balance_clock.tcl
# the port budgets follow the new mean arrival
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# clock the hardened blocks
# The blocks' clock pins (CTS_BLOCK_MASTERS, taken off in cts_prepare.tcl)
# get a trunk of their own from the clock port, which the tree builder
# balances among them. The top's own tree, gates and registers together, then
# starts after a chain of buffers at the port, long enough that its registers
# are clocked with the blocks' registers: the blocks' pins plus their
# insertion delay from their slow view.
proc pin_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" || $arrival == "INF" || $arrival == "-INF" } {
    return ""
  }
  return $arrival
}
proc mean_arrival { pins } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [pin_arrival $pin]
    if { $arrival != "" } {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 775 "No clock arrival on [llength $pins] pins."
  }
  return [expr {$sum / $count}]
}
proc block_insertion { master_name } {
  foreach lib_file $::env(SLOW_LIB_FILES) {
    if { [file tail $lib_file] != "${master_name}_slow.lib" } {
      continue
    }
    set file [open $lib_file]
    set text [read $file]
    close $file
    if { [regexp {timing_type : max_clock_tree_path;[^v]*values\("([0-9.]+)"\)} $text -> value] } {
      return $value
    }
  }
  utl::error FLW 776 "No slow view with a max_clock_tree_path arc for $master_name."
}
proc top_register_clock_pins { } {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { [string match ICG* $master] || [string match fake* $master]
         || [lsearch -exact $::env(CTS_BLOCK_MASTERS) $master] >= 0 } {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

if { [llength $::block_clock_pins] > 0 } {
  set port_net [$block findNet [lindex $::block_clock_pins 0 1]]
  set port [$block findBTerm [$port_net getName]]
  set core [$block getCoreArea]
  set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set port_box [$port getBBox]
  set anchor_x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set anchor_y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]

  # the blocks' trunk
  # A buffer at the port feeds a chain of repeaters west and one east, one
  # repeater beside each block's clock pin in order of distance, and each
  # block then takes a chain of its own that brings it level with the latest.
  set trunk_root [odb::dbInst_create $block $buffer_master block_clk_root]
  set trunk [odb::dbNet_create $block block_clk_trunk]
  $trunk setSigType CLOCK
  $trunk_root setLocation $anchor_x $anchor_y
  $trunk_root setPlacementStatus PLACED
  [$trunk_root findITerm A] connect $port_net
  [$trunk_root findITerm Y] connect $trunk
  set sides [dict create west {} east {}]
  foreach item $::block_clock_pins {
    set pin [lindex $item 0]
    set box [$pin getBBox]
    set distance [expr {abs([$box xMin] - $anchor_x)}]
    set side [expr {[$box xMin] < $anchor_x ? "west" : "east"}]
    dict lappend sides $side [list $distance $pin]
  }
  # CTS_BLOCK_TRUNK_Y (um) sets the height of the repeaters, so that the
  # trunk runs where the top's M6 has room, and each block's own chain
  # stands at its pin. At the slices' clock pins (y = 63.9 um, in the band
  # of the egress collection) the hop from slice 1 to slice 0 took 381 um
  # of global route, 255 um of it on M5 in search of M6, and 263.8 ps
  # (runs: Read-back chains in the channels).
  set trunk_y ""
  if { [info exists ::env(CTS_BLOCK_TRUNK_Y)] && $::env(CTS_BLOCK_TRUNK_Y) != "" } {
    set trunk_y [expr {round($::env(CTS_BLOCK_TRUNK_Y) * [$block getDbUnitsPerMicron])}]
  }
  set repeaters 0
  set block_nets {}
  foreach side {west east} {
    set previous $trunk
    foreach entry [lsort -real -index 0 [dict get $sides $side]] {
      set pin [lindex $entry 1]
      set box [$pin getBBox]
      set name [regsub -all {[^A-Za-z0-9_]} [[$pin getInst] getName] _]
      set repeater [odb::dbInst_create $block $buffer_master block_clk_rep_$name]
      set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
      $repeater setLocation $x [expr {$trunk_y == "" ? [$box yMin] : $trunk_y}]
      $repeater setPlacementStatus PLACED
      set tap [odb::dbNet_create $block block_clk_tap_$name]
      $tap setSigType CLOCK
      [$repeater findITerm A] connect $previous
      [$repeater findITerm Y] connect $tap
      $pin connect $tap
      lappend block_nets [list $pin $tap $name]
      set previous $tap
      incr repeaters
    }
  }
  detailed_placement
  utl::info FLW 779 "Built the blocks' clock trunk with $repeaters repeaters."

  # bring every block level with the latest one
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  estimate_parasitics -placement
  set latest 0.0
  set arrivals {}
  foreach item $block_nets {
    set arrival [pin_arrival [get_pins "[[[lindex $item 0] getInst] getName]/clk"]]
    set latest [expr {max($latest, $arrival)}]
    lappend arrivals $arrival
  }
  set level_buffers 0
  foreach item $block_nets arrival $arrivals {
    lassign $item pin tap name
    set stages [expr {int(round(($latest - $arrival) / 25.0))}]
    set box [$pin getBBox]
    set previous $tap
    for { set stage 1 } { $stage <= $stages } { incr stage } {
      $pin disconnect
      set buffer [odb::dbInst_create $block $buffer_master block_clk_level_${name}_$stage]
      $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] [$box yMin]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block block_clk_level_net_${name}_$stage]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $output
      $pin connect $output
      set previous $output
      incr level_buffers
    }
  }
  detailed_placement
  utl::info FLW 780 "Levelled the blocks' clock pins with $level_buffers buffers."

  # the blocks' registers against the top's
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  estimate_parasitics -placement
  set block_pins [lmap item $::block_clock_pins {get_pins "[[[lindex $item 0] getInst] getName]/clk"}]
  set insertion [block_insertion [[[[lindex $::block_clock_pins 0 0] getInst] getMaster] getName]]
  set register_pins [top_register_clock_pins]
  set block_arrival [expr {[mean_arrival $block_pins] + $insertion}]
  set register_arrival [mean_arrival $register_pins]
  utl::info FLW 777 [format "Block registers at %.1f ps (pins plus %.1f ps inside), the top's %d registers at %.1f ps." \
    $block_arrival $insertion [llength $register_pins] $register_arrival]

  # delay the top's own tree by a chain of buffers at the port
  set chain_step 25.0
  set stages [expr {int(round(($block_arrival - $register_arrival) / $chain_step))}]
  if { $stages > 0 } {
    set top_net [odb::dbNet_create $block core_clk_top]
    $top_net setSigType CLOCK
    foreach load [$port_net getITerms] {
      if { [$load getInst] != $trunk_root && [$load isInputSignal] } {
        $load disconnect
        $load connect $top_net
      }
    }
    set previous $port_net
    for { set stage 1 } { $stage <= $stages } { incr stage } {
      set buffer [odb::dbInst_create $block $buffer_master top_clk_delay_$stage]
      $buffer setLocation $anchor_x $anchor_y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      if { $stage == $stages } {
        set output $top_net
      } else {
        set output [odb::dbNet_create $block top_clk_delay_net_$stage]
        $output setSigType CLOCK
      }
      [$buffer findITerm Y] connect $output
      set previous $output
    }
    detailed_placement
    read_sdc $::env(FLOW_SDC_FILE)
    estimate_parasitics -placement
    set register_arrival [mean_arrival [top_register_clock_pins]]
    set block_arrival [expr {[mean_arrival $block_pins] + $insertion}]
  }
  utl::info FLW 778 [format "Delayed the top's tree by %d buffers: block registers at %.1f ps, the top's at %.1f ps." \
    $stages $block_arrival $register_arrival]

  # delay the blocks' trunk when the top's tree is the later one
  # The top's registers ended 13 to 51 ps after the slices' in the first
  # pass, which every path from a slice into the top lost from hold.
  set stages [expr {int(round(($register_arrival - $block_arrival) / $chain_step))}]
  if { $stages > 0 } {
    foreach item $block_nets {
      lassign $item pin tap name
      set box [$pin getBBox]
      for { set stage 1 } { $stage <= $stages } { incr stage } {
        set previous [$pin getNet]
        $pin disconnect
        set buffer [odb::dbInst_create $block $buffer_master block_clk_late_${name}_$stage]
        $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] [$box yMin]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block block_clk_late_net_${name}_$stage]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $output
        $pin connect $output
      }
    }
    detailed_placement
    read_sdc $::env(FLOW_SDC_FILE)
    estimate_parasitics -placement
    set register_arrival [mean_arrival [top_register_clock_pins]]
    set block_arrival [expr {[mean_arrival $block_pins] + $insertion}]
    utl::info FLW 781 [format "Delayed the blocks' trunk by %d buffers: block registers at %.1f ps, the top's at %.1f ps." \
      $stages $block_arrival $register_arrival]
  }
}

# clock chosen registers late
# CTS_LATE_REGISTERS names instance patterns and then a delay in ps. Each
# leaf net that clocks such registers gets a chain of buffers in front of
# them, so that they capture later than the tree would have them.
if { [info exists ::env(CTS_LATE_REGISTERS)] } {
  set late_patterns [lrange $::env(CTS_LATE_REGISTERS) 0 end-1]
  set late_ps [lindex $::env(CTS_LATE_REGISTERS) end]
  set late_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set core [$block getCoreArea]
  set late_pins [dict create]
  foreach inst [$block getInsts] {
    set matched 0
    foreach late_pattern $late_patterns {
      if { [string match $late_pattern [$inst getName]] } {
        set matched 1
      }
    }
    if { !$matched } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] == "CLK" && [$iterm getNet] != "NULL" } {
        dict lappend late_pins [[$iterm getNet] getName] $iterm
      }
    }
  }
  if { [dict size $late_pins] == 0 } {
    utl::error FLW 805 "No register clock pin matches $late_patterns."
  }

  # build every chain to the delay at about 25 ps a stage
  set late_timer_pins [get_pins -of_objects [get_cells -hierarchical $late_patterns] -filter "lib_pin_name==CLK"]
  set before [mean_arrival $late_timer_pins]
  set stages [expr {max(1, int(round($late_ps / 25.0)))}]
  set late_buffers 0
  set index 0
  dict for {net_name iterms} $late_pins {
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    set x [expr {min(max($x / [llength $iterms], [$core xMin]), [$core xMax] - [$late_master getWidth])}]
    set y [expr {min(max($y / [llength $iterms], [$core yMin]), [$core yMax] - [$late_master getHeight])}]
    set previous [$block findNet $net_name]
    for { set stage 1 } { $stage <= $stages } { incr stage } {
      set buffer [odb::dbInst_create $block $late_master late_clk_${index}_$stage]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block late_clk_net_${index}_$stage]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $output
      set previous $output
      incr late_buffers
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $previous
    }
    incr index
  }
  detailed_placement
  read_sdc $::env(FLOW_SDC_FILE)
  estimate_parasitics -placement
  set after [mean_arrival $late_timer_pins]
  utl::info FLW 806 [format "Clocked %d registers of %s late on %d nets with %d buffers: mean arrival %.1f ps, was %.1f ps." \
    [llength $late_timer_pins] [join $late_patterns ", "] [dict size $late_pins] $late_buffers $after $before]
}

# free the hold buffers
# The platform bars every xp cell, the HB delay cells with them. Port paths
# with a zero hold budget need 70 to 100 ps each, which takes a handful of
# BUFx2 cells or one or two HB cells.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
if { [env_var_equals SKIP_CTS_FINISH_REPAIR 1] } {
  # no repair at this stage
} elseif { [info exists ::env(CTS_HOLD_MAX_BUFFER_PERCENT)] } {
  # Hold repair can stall on a few endpoints and go on inserting buffers that
  # change nothing (it does not stop at -max_iterations), so the number of
  # its buffers is bounded, and the endpoints it leaves are reported.
  if { [info exists ::env(CTS_TNS_END_PERCENT)] } {
    set ::env(TNS_END_PERCENT) $::env(CTS_TNS_END_PERCENT)
  }
  # The tree before its repair is kept, so that a later run can start there.
  write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
  repair_timing_helper -setup
  report_worst_slack -max
  report_tns
  if { [env_var_equals CTS_HOLD_ROUNDS 1] } {
    detailed_placement
    estimate_parasitics -placement
    source $::env(FLOW_DIR)/hold_batch.tcl
  } elseif { [catch {repair_timing_helper -hold -max_buffer_percent $::env(CTS_HOLD_MAX_BUFFER_PERCENT)} message] } {
    # At the bound it stops with RSZ-0060, which keeps the buffers inserted.
    if { ![string match *RSZ-0060* $message] } {
      error $message
    }
    utl::warn FLW 773 "Hold repair stopped at its buffer bound: $message"
  }
  report_checks -path_delay min -corner fast -group_path_count 20 -format end
  report_checks -path_delay min -corner fast -fields {slew cap fanout}
} else {
  repair_timing_helper
}
detailed_placement
global_connect
