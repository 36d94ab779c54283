# Scan chain stitching

# Chains are stitched by location after global placement. SCAN_CHAINS gives
# each clock port its chain numbers (core_clk:0,1,2 apb_pclk:3), so that no
# chain mixes two clocks. A chain inverts at every stage, because the scan flop
# has only QN.
set block [ord::get_db_block]
set row_pitch [expr {3 * [$block getDbUnitsPerMicron]}]

# Return the clock port that reaches a net through buffers, inverters and clock gates.
proc clock_source { net } {
  upvar #0 scan_clock_source_of clock_source_of
  if { [info exists clock_source_of($net)] } {
    return $clock_source_of($net)
  }
  set source ""
  foreach port [$net getBTerms] {
    if { [$port getIoType] == "INPUT" } {
      set source [$port getName]
    }
  }
  if { $source == "" } {
    foreach pin [$net getITerms] {
      if { ![$pin isOutputSignal] } {
        continue
      }
      set driver [$pin getInst]
      set inputs {}
      foreach input [$driver getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          lappend inputs $input
        }
      }
      if { [string match ICG* [[$driver getMaster] getName]] } {
        set inputs [$driver findITerm CLK]
      }
      if { [llength $inputs] == 1 } {
        set source [clock_source [[lindex $inputs 0] getNet]]
      }
    }
  }
  set clock_source_of($net) $source
  return $source
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_tie { inst } {
  return [string match TIE* [[$inst getMaster] getName]]
}

proc output_driver { net } {
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return $pin
    }
  }
  return "NULL"
}

# Name a port's buffer without brackets: a flat name such as
# "scan_in[0]_buffered" does not survive the round trip through SPEF, and
# sign-off found such nets without parasitics.
proc plain_name { port_name } {
  return [regsub -all {\[([0-9]+)\]} $port_name {_\1}]
}

# Place a new buffer on a port's pin, inside the core.
proc place_at_port { inst port } {
  set core [[ord::get_db_block] getCoreArea]
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Return the net that carries a scan input into the core, behind a port buffer.
proc scan_input_net { port_name } {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if { [is_buffer $inst] && [[$inst findITerm Y] getNet] != "NULL" } {
      return [[$inst findITerm Y] getNet]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "[plain_name $port_name]_buffer"]
  set buffered [odb::dbNet_create $block "[plain_name $port_name]_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  place_at_port $buffer $port
  return $buffered
}

# Drive a scan output port from a net, gated by scan_en, replacing the tie
# that RTL left on it.
proc drive_scan_output { port_name source } {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set driver [output_driver $net]
  if { $driver != "NULL" && [is_buffer [$driver getInst]] } {
    set buffer [$driver getInst]
    set old [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
  } else {
    if { $driver != "NULL" } {
      $driver disconnect
    }
    set old $net
    set buffer [odb::dbInst_create $block $buffer_master "[plain_name $port_name]_buffer"]
    [$buffer findITerm Y] connect $net
    place_at_port $buffer $port
  }
  # In functional mode scan_out stays 0 (Interface, Scan): the chain's end
  # reaches the port through an AND gate with scan_en.
  set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  set scan_en_net [[$block findBTerm scan_en] getNet]
  set gate [odb::dbInst_create $block $gate_master "[plain_name $port_name]_gate"]
  set gated [odb::dbNet_create $block "[plain_name $port_name]_gated"]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $scan_en_net
  [$gate findITerm Y] connect $gated
  place_at_port $gate $port
  [$buffer findITerm A] connect $gated

  # remove a tie cell that now drives nothing
  if { $old != "NULL" && $old != $net } {
    set tie [output_driver $old]
    if { $tie != "NULL" && [is_tie [$tie getInst]] && [llength [$old getITerms]] == 1 } {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $old
    }
  }
}

# group the scan flops by clock port
set flops_of [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(SCAN_FLOP) } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend flops_of [clock_source $clock_net] $inst
}

# stitch the chains of each clock
set stitched 0
foreach domain $::env(SCAN_CHAINS) {
  lassign [split $domain :] clock chain_list
  set chains [split $chain_list ,]
  if { ![dict exists $flops_of $clock] } {
    utl::error FLW 711 "No scan flop is clocked from $clock."
  }
  set flops [dict get $flops_of $clock]
  dict unset flops_of $clock

  # split along the longer side of the flops' spread
  set xs {}
  set ys {}
  set located {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
    lappend located [list $inst $x $y]
  }
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set along [expr {$x_span >= $y_span ? 1 : 2}]
  set across [expr {3 - $along}]
  set located [lsort -integer -index $along $located]
  set count [llength $located]

  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $count / [llength $chains]}]
    set last [expr {($index + 1) * $count / [llength $chains] - 1}]
    set group [lrange $located $first $last]

    # order the group as a serpentine of 3 um rows
    set rows [dict create]
    foreach item $group {
      dict lappend rows [expr {[lindex $item $along] / $row_pitch}] $item
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set items [lsort -integer -index $across [dict get $rows $row]]
      if { !$forward } {
        set items [lreverse $items]
      }
      lappend order {*}$items
      set forward [expr {!$forward}]
    }

    # connect scan_in, each QN to the next SI, and the last QN to scan_out
    set previous [scan_input_net "scan_in\[$chain\]"]
    foreach item $order {
      set inst [lindex $item 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if { [$output getNet] == "NULL" } {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
    }
    drive_scan_output "scan_out\[$chain\]" $previous
    utl::info FLW 712 "Chain $chain on $clock: [llength $order] flops."
    incr stitched [llength $order]
  }
}

if { [dict size $flops_of] > 0 } {
  utl::error FLW 713 "Scan flops on clocks without chains: [dict keys $flops_of]."
}
utl::info FLW 714 "Stitched $stitched scan flops."
