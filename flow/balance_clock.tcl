# Clock tree balancing after the tree
#
# Sourced by cts_finish.tcl once the SRAM clock buffers stand and the
# parasitics are estimated. Two corrections, each measured with the timer:
#
# Each register is compared with the median of its own clock.
#
# 1. The tree builder levels the registers that hang directly on a gated
#    clock against the gates' subtrees with chains of delay buffers
#    (delaybuf_*). On the slice it overshot: the 598 registers under the root
#    gate alone came out 58 ps after the median register at the tree stage and
#    54 ps after it in the routed slice at the fast corner (346 against 292
#    ps), so that scan-in paths into them missed hold by up to 81 ps at 6,259
#    endpoints, and the port registers among them broke the port skew limit
#    (69.9 ps against 50). Each chain loses as many buffers from its end as
#    bring the mean arrival of the registers below it to the median.
# 2. An SRAM clock buffer hangs two levels above the nearest register leaf
#    (cts_finish.tcl), which left the SRAMs between 47 ps before and 31 ps
#    after the median register at the fast corner. Each SRAM that is early
#    gets delay buffers in front of its clock buffer, and each that is late
#    moves its clock buffer one level up the tree, until it lies within half
#    a stage of the median.

proc balance_is_buffer { master_name } {
  return [regexp {^(BUF|INV)} $master_name]
}

# register clock pins and their arrivals, by instance name (the timer's names
# have no escapes)
proc balance_arrivals { } {
  set arrivals [dict create]
  set blocks {}
  if { [info exists ::env(CTS_BLOCK_MASTERS)] } {
    set blocks $::env(CTS_BLOCK_MASTERS)
  }
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { [string match ICG* $master] || [lsearch -exact $blocks $master] >= 0 } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" || $arrival == "INF" || $arrival == "-INF" } {
      continue
    }
    set clocks [get_property $pin clocks]
    if { [llength $clocks] != 1 } {
      continue
    }
    dict set arrivals [get_full_name $cell] [list $arrival [get_full_name $clocks]]
  }
  return $arrivals
}

# the median arrival of each clock's registers
proc balance_medians { arrivals } {
  set by_clock [dict create]
  dict for {name entry} $arrivals {
    dict lappend by_clock [lindex $entry 1] [lindex $entry 0]
  }
  set medians [dict create]
  dict for {clock values} $by_clock {
    dict set medians $clock [balance_median $values]
  }
  return $medians
}

proc balance_median { values } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc balance_mean { values } {
  if { [llength $values] == 0 } {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# the sinks below a clock net: through buffers, inverters and clock gates
proc balance_sinks { net } {
  set sinks {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending current]
    foreach pin [$current getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if { [balance_is_buffer $master] || [string match ICG* $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks [string map {\\ {}} [$inst getName]]
      }
    }
  }
  return $sinks
}

proc balance_net_driver { net } {
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return [$pin getInst]
    }
  }
  return ""
}

proc balance_pin_arrival { inst pin_name } {
  # a database name escapes its brackets, as a pattern needs
  set pin [get_pins -quiet "[$inst getName]/$pin_name"]
  if { $pin == "" } {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" || $arrival == "INF" || $arrival == "-INF" } {
    return ""
  }
  return $arrival
}

# take a buffer out and hand its loads to its input net
proc balance_bypass { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach pin [$output getITerms] {
    if { [$pin getInst] == $inst } {
      continue
    }
    $pin disconnect
    $pin connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The corrections run in a procedure of their own, since the flow sources its
# hooks inside a procedure, whose variables they would otherwise overwrite.
proc balance_clock_tree { } {
  set balance_block [ord::get_db_block]
  # The delay buffers by the SRAM clock pins were BUFx24, and sign-off's
  # static IR found its worst drops at them, at the ends of the SRAM access
  # channels (runs: Balanced clock tree); they only need to drive the clock
  # buffer beside them.
  set balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

  # 1. the tree builder's delay chains
  set chains {}
  foreach inst [$balance_block getInsts] {
    if { ![string match delaybuf_* [$inst getName]] } {
      continue
    }
    set driver [balance_net_driver [[$inst findITerm A] getNet]]
    if { $driver != "" && [string match delaybuf_* [$driver getName]] } {
      continue
    }
    set chain [list $inst]
    set current $inst
    while { 1 } {
      set next ""
      foreach pin [[[$current findITerm Y] getNet] getITerms] {
        if { [$pin isInputSignal] && [string match delaybuf_* [[$pin getInst] getName]] } {
          set next [$pin getInst]
        }
      }
      if { $next == "" } {
        break
      }
      lappend chain $next
      set current $next
    }
    lappend chains $chain
  }

  set removed 0
  set arrivals [balance_arrivals]
  set medians [balance_medians $arrivals]
  foreach chain $chains {
    set head [lindex $chain 0]
    set tail [lindex $chain end]
    set below {}
    set clock ""
    foreach sink [balance_sinks [[$head findITerm Y] getNet]] {
      if { [dict exists $arrivals $sink] } {
        lassign [dict get $arrivals $sink] arrival clock
        lappend below $arrival
      }
    }
    if { $clock == "" } {
      continue
    }
    set median [dict get $medians $clock]
    set mean [balance_mean $below]
    set start [balance_pin_arrival $head A]
    set end [balance_pin_arrival $tail Y]
    if { $mean == "" || $start == "" || $end == "" } {
      continue
    }
    set stage [expr {($end - $start) / [llength $chain]}]
    set excess [expr {$mean - $median}]
    set count [expr {min([llength $chain], max(0, int(round($excess / $stage))))}]
    utl::info FLW 801 [format "Delay chain %s: %d buffers of %.1f ps, %d registers at %.1f ps against the median %.1f ps; %d taken out." \
      [$head getName] [llength $chain] $stage [llength $below] $mean $median $count]
    for { set index 0 } { $index < $count } { incr index } {
      balance_bypass [lindex $chain end-$index]
      incr removed
    }
    if { $count > 0 } {
      estimate_parasitics -placement
      set arrivals [balance_arrivals]
      set medians [balance_medians $arrivals]
    }
  }

  # 2. the SRAM clock buffers
  set sram_delays 0
  set sram_climbs 0
  for { set round 0 } { $round < 6 } { incr round } {
    set medians [balance_medians [balance_arrivals]]
    set changed 0
    foreach buffer [$balance_block getInsts] {
      if { ![string match sram_clkbuf_* [$buffer getName]] } {
        continue
      }
      set output [[$buffer findITerm Y] getNet]
      set sram ""
      foreach pin [$output getITerms] {
        if { [$pin isInputSignal] } {
          set sram $pin
        }
      }
      if { $sram == "" } {
        continue
      }
      set arrival [balance_pin_arrival [$sram getInst] [[$sram getMTerm] getName]]
      set clocks [get_property [get_pins -quiet "[[$sram getInst] getName]/[[$sram getMTerm] getName]"] clocks]
      if { [llength $clocks] != 1 || ![dict exists $medians [get_full_name $clocks]] } {
        continue
      }
      set median [dict get $medians [get_full_name $clocks]]
      set start [balance_pin_arrival $buffer A]
      set end [balance_pin_arrival $buffer Y]
      if { $arrival == "" || $start == "" || $end == "" } {
        continue
      }
      set stage [expr {max(10.0, $end - $start)}]
      set early [expr {$median - $arrival}]
      set input [[$buffer findITerm A] getNet]
      if { $early > $stage / 2 } {
        # one delay buffer beside the clock buffer
        set suffix [string range [$buffer getName] [string length sram_clkbuf_] end]
        set delay [odb::dbInst_create $balance_block $balance_master sram_clkdly_${suffix}_$round]
        set net [odb::dbNet_create $balance_block sram_clkdly_net_${suffix}_$round]
        $net setSigType CLOCK
        set location [$buffer getLocation]
        $delay setLocation [lindex $location 0] [lindex $location 1]
        $delay setPlacementStatus PLACED
        [$buffer findITerm A] disconnect
        [$delay findITerm A] connect $input
        [$delay findITerm Y] connect $net
        [$buffer findITerm A] connect $net
        incr sram_delays
        incr changed
      } elseif { -$early > $stage / 2 } {
        set driver [balance_net_driver $input]
        if { $driver == "" || ![balance_is_buffer [[$driver getMaster] getName]] } {
          continue
        }
        if { [string match sram_clkdly_* [$driver getName]] } {
          # a delay buffer of an earlier round comes out again
          balance_bypass $driver
        } else {
          set above [[$driver findITerm A] getNet]
          if { $above == "NULL" } {
            continue
          }

          # stay off a net that a clock gate or a port drives
          set above_driver [balance_net_driver $above]
          if { $above_driver == "" || ![balance_is_buffer [[$above_driver getMaster] getName]] } {
            continue
          }
          [$buffer findITerm A] disconnect
          [$buffer findITerm A] connect $above
        }
        incr sram_climbs
        incr changed
      }
    }
    if { $changed == 0 } {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }

  # what came of it
  set by_clock [dict create]
  dict for {name entry} [balance_arrivals] {
    dict lappend by_clock [lindex $entry 1] [lindex $entry 0]
  }
  utl::info FLW 802 "Balanced the tree: $removed delay buffers out, $sram_delays SRAM delay buffers in, $sram_climbs SRAM moves up."
  dict for {clock values} $by_clock {
    set values [lsort -real $values]
    set count [llength $values]
    utl::info FLW 804 [format "Clock %s: %d registers from %.1f to %.1f ps, median %.1f ps, 10th and 90th percentiles %.1f and %.1f ps." \
      $clock $count [lindex $values 0] [lindex $values end] [balance_median $values] \
      [lindex $values [expr {$count / 10}]] [lindex $values [expr {$count * 9 / 10}]]]
  }
  foreach buffer [$balance_block getInsts] {
    if { [string match sram_clkbuf_* [$buffer getName]] } {
      foreach pin [[[$buffer findITerm Y] getNet] getITerms] {
        if { [$pin isInputSignal] } {
          utl::info FLW 803 [format "SRAM clock %s/%s at %.1f ps." [[$pin getInst] getName] [[$pin getMTerm] getName] \
            [balance_pin_arrival [$pin getInst] [[$pin getMTerm] getName]]]
        }
      }
    }
  }
}

balance_clock_tree
