# Scan chain trace

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set design [$block getName]
set out_dir $::env(SCAN_OUT_DIR)
set failures 0

proc fail { message } {
  puts "scan trace: FAIL: $message"
  incr ::failures
}

proc is_scan_flop { master } {
  return [expr {[$master findMTerm SI] != "NULL"}]
}

proc is_buffer { master } {
  return [regexp {^(BUF|HB[0-9])} [$master getName]]
}

proc is_inverter { master } {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

proc input_pin_net { inst name } {
  set pin [$inst findITerm $name]
  if { $pin == "NULL" } {
    return "NULL"
  }
  return [$pin getNet]
}

# Return the input port on a net, or the driving pin as "pin ITERM".
proc net_source { net } {
  foreach port [$net getBTerms] {
    if { [$port getIoType] == "INPUT" } {
      return [list port [$port getName]]
    }
  }
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return [list pin $pin]
    }
  }
  return {}
}

# Return the input port that reaches a net through buffers.
proc buffered_port { net } {
  upvar #0 buffered_port_of known
  if { $net == "NULL" } {
    return ""
  }
  if { ![info exists known($net)] } {
    set known($net) ""
    set source [net_source $net]
    if { [lindex $source 0] == "port" } {
      set known($net) [lindex $source 1]
    } elseif { [lindex $source 0] == "pin" } {
      set inst [[lindex $source 1] getInst]
      if { [is_buffer [$inst getMaster]] } {
        set known($net) [buffered_port [input_pin_net $inst A]]
      }
    }
  }
  return $known($net)
}

# read the chain tables of hardened blocks
set block_chains [dict create]
foreach entry $::env(SCAN_BLOCK_TABLES) {
  lassign [split $entry =] master_name table
  set file [open $table]
  foreach line [split [read $file] "\n"] {
    if { [lindex $line 0] == "chain" } {
      dict set block_chains $master_name [lindex $line 1] [list [lindex $line 3] [lindex $line 5] [lindex $line 7]]
    }
  }
  close $file
  puts "scan trace: read [llength [dict keys [dict get $block_chains $master_name]]] chains of $master_name"
}

# find the scan ports
set chain_count 0
foreach port [$block getBTerms] {
  if { [regexp {^scan_out\[([0-9]+)\]$} [$port getName] -> index] } {
    set chain_count [expr {max($chain_count, $index + 1)}]
  }
}
if { $chain_count == 0 } {
  fail "$design has no scan_out port"
}

# Follow each chain back from scan_out to scan_in. A hardened block counts
# with the length and inversions that its own trace found.
array set chain_of {}
set broken_chains 0
set lengths {}
set inverts {}
set table [open $out_dir/chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set length 0
  set inversions 0
  set head ""
  set broken ""
  set gated 0
  set stored 0
  while { $broken == "" } {
    if { $net == "NULL" } {
      set broken "an unconnected pin"
      break
    }
    set source [net_source $net]
    if { $source == {} } {
      set broken "undriven net [$net getName]"
      break
    }
    if { [lindex $source 0] == "port" } {
      set head [lindex $source 1]
      break
    }
    set pin [lindex $source 1]
    set inst [$pin getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    if { ![is_scan_flop $master] } {
      set name "$name/[[$pin getMTerm] getName]"
    }
    if { [info exists chain_of($name)] } {
      set broken "$name, already on chain $chain_of($name)"
      break
    }
    set chain_of($name) $chain
    if { [is_scan_flop $master] } {
      set stored 1
      incr length
      if { [[$pin getMTerm] getName] == "QN" } {
        incr inversions
      }
      set net [input_pin_net $inst SI]
    } elseif { [dict exists $block_chains [$master getName]] } {
      set output [[$pin getMTerm] getName]
      if { ![regexp {^scan_out\[([0-9]+)\]$} $output -> inner] ||
           ![dict exists $block_chains [$master getName] $inner] } {
        set broken "$name, which is not a traced chain of [$master getName]"
        break
      }
      lassign [dict get $block_chains [$master getName] $inner] inner_length inner_inversions inner_gated
      if { !$stored } {
        set gated [expr {$inner_gated == 1}]
      }
      set stored 1
      incr length $inner_length
      incr inversions $inner_inversions
      set net [input_pin_net $inst "scan_in\[$inner\]"]
    } elseif { [is_buffer $master] } {
      set net [input_pin_net $inst A]
    } elseif { [is_inverter $master] } {
      incr inversions
      set net [input_pin_net $inst A]
    } elseif { [string match AND2* [$master getName]] && [buffered_port [input_pin_net $inst B]] == "scan_en" } {
      # the gate that holds scan_out at 0 in functional mode
      if { !$stored } {
        set gated 1
      }
      set net [input_pin_net $inst A]
    } else {
      set broken "$name ([$master getName]), which is not a scan flop, buffer, inverter or scan_en gate"
    }
  }

  if { $broken != "" } {
    fail "chain $chain stops at $broken after $length flops"
    incr broken_chains
  } elseif { $head != "scan_in\[$chain\]" } {
    fail "chain $chain begins at port $head"
    incr broken_chains
  } else {
    puts "scan trace: chain $chain: $length flops, $inversions inversions, [expr {$gated ? {held at 0} : {not held}}] in functional mode"
    puts $table "chain $chain length $length inversions $inversions gated $gated"
  }

  # The functional constraints hold every scan_out at 0, which rests on this.
  if { $broken == "" && !$gated } {
    fail "chain $chain: scan_out\[$chain\] is not held at 0 while scan_en is low"
  }
  lappend lengths $length
  lappend inverts "1'b[expr {$inversions % 2}]"
}
close $table

# every scan flop must lie on a chain
set flop_count 0
set unchained {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop [$inst getMaster]] } {
    continue
  }
  incr flop_count
  if { ![info exists chain_of([$inst getName])] } {
    lappend unchained [$inst getName]
  }
}
if { [llength $unchained] > 0 } {
  fail "[llength $unchained] of $flop_count scan flops are on no chain, such as [lrange $unchained 0 2]"
}
puts "scan trace: $design has $flop_count scan flops and $chain_count chains"

# The functional constraints take no setup check into a block's scan_in,
# which rests on every scan_in reaching scan inputs alone, through buffers
# and inverters.
proc scan_loads { net } {
  set found {}
  foreach pin [$net getITerms] {
    if { ![$pin isInputSignal] } {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    set name [[$pin getMTerm] getName]
    if { [is_buffer $master] || [is_inverter $master] } {
      set output [[$inst getFirstOutput] getNet]
      if { $output != "NULL" } {
        lappend found {*}[scan_loads $output]
      }
    } elseif { ([is_scan_flop $master] && $name == "SI") ||
               ([dict exists $::block_chains [$master getName]] && [string match scan_in* $name]) } {
      continue
    } else {
      lappend found "[$inst getName]/$name"
    }
  }
  return $found
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    continue
  }
  set others [scan_loads [$port getNet]]
  if { [llength $others] > 0 } {
    fail "scan_in\[$chain\] also reaches [llength $others] pins that are not scan inputs, such as [lrange $others 0 2]"
  }
}

# Every scan flop, clock gate and hardened block must take scan_en, because a
# gate whose functional enable happens to be high would hide a missing one
# from the shift.
set unenabled {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [is_scan_flop $master] || [string match ICG* [$master getName]] } {
    set net [input_pin_net $inst SE]
  } elseif { [dict exists $block_chains [$master getName]] } {
    set net [input_pin_net $inst scan_en]
  } else {
    continue
  }
  if { $net == "NULL" || [buffered_port $net] != "scan_en" } {
    lappend unenabled [$inst getName]
  }
}
if { [llength $unenabled] > 0 } {
  fail "[llength $unenabled] scan flops, clock gates or blocks do not take scan_en, such as [lrange $unenabled 0 2]"
}

# Return the input port that clocks a net, through buffers, inverters and clock gates.
proc clock_port { net } {
  upvar #0 clock_port_of known
  if { [info exists known($net)] } {
    return $known($net)
  }
  set known($net) ""
  set source [net_source $net]
  if { [lindex $source 0] == "port" } {
    set known($net) [lindex $source 1]
  } elseif { [lindex $source 0] == "pin" } {
    set inst [[lindex $source 1] getInst]
    set master [$inst getMaster]
    set input "NULL"
    if { [string match ICG* [$master getName]] } {
      set input [input_pin_net $inst CLK]
    } elseif { [is_buffer $master] || [is_inverter $master] } {
      set input [input_pin_net $inst A]
    }
    if { $input != "NULL" } {
      set known($net) [clock_port $input]
    }
  }
  return $known($net)
}

# find the clock ports of the scan flops and the hardened blocks
set clock_ports {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [is_scan_flop $master] } {
    set net [input_pin_net $inst CLK]
  } elseif { [dict exists $block_chains [$master getName]] } {
    set net [input_pin_net $inst clk]
  } else {
    continue
  }
  set port ""
  if { $net != "NULL" } {
    set port [clock_port $net]
  }
  if { $port == "" } {
    fail "the clock of [$inst getName] comes from no input port"
    break
  }
  if { [lsearch $clock_ports $port] < 0 } {
    lappend clock_ports $port
  }
}
puts "scan trace: clock ports $clock_ports"

# group the ports into vectors
set widths [dict create]
set directions [dict create]
foreach port [$block getBTerms] {
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$port getName]
  set index 0
  regexp {^(.*)\[([0-9]+)\]$} $name -> name index
  if { ![dict exists $widths $name] || [dict get $widths $name] < $index + 1 } {
    dict set widths $name [expr {$index + 1}]
  }
  dict set directions $name [$port getIoType]
}

# Connect the clocks to the shift clock, hold scan_en, test_mode and the
# active-low resets at 1, drive scan_in from the testbench and every other input at 0.
set include [open $out_dir/scan_chains.svh w]
puts $include "localparam string DESIGN = \"$design\";"
puts $include "localparam int CHAINS = $chain_count;"
puts $include "localparam int MAX_LENGTH = [tcl::mathfunc::max 1 {*}$lengths];"
puts $include "localparam int LENGTHS \[CHAINS\] = '{[join $lengths {, }]};"
puts $include "localparam bit INVERTS \[CHAINS\] = '{[join $inverts {, }]};"
close $include

set include [open $out_dir/scan_dut.svh w]
puts $include "$design dut ("
set connections {}
foreach name [lsort [dict keys $widths]] {
  set width [dict get $widths $name]
  if { [dict get $directions $name] != "INPUT" } {
    if { $name == "scan_out" } {
      lappend connections "  .scan_out (chain_out)"
    } else {
      lappend connections "  .$name ()"
    }
  } elseif { [lsearch $clock_ports $name] >= 0 } {
    lappend connections "  .$name (shift_clk)"
  } elseif { $name == "scan_in" } {
    lappend connections "  .scan_in (chain_in)"
  } elseif { $name in {scan_en test_mode} || [regexp {(rst_n|presetn)$} $name] } {
    lappend connections "  .$name ($width'b1)"
  } else {
    lappend connections "  .$name ($width'b0)"
  }
}
puts $include [join $connections ",\n"]
puts $include ");"
close $include

# write the netlist
write_verilog $out_dir/netlist.v
puts "scan trace: wrote the netlist of $design"

# A fault off the chains' path still lets the shift run, so it exits with 2.
if { $failures > 0 } {
  puts "scan trace: $design FAILED with $failures faults"
  exit [expr {$broken_chains > 0 ? 1 : 2}]
}
puts "scan trace: $design traced"
exit 0
