# Damaged scan netlists

# SCAN_CASE names the damage, applied to a copy of SCAN_DB written to SCAN_COPY.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc scan_flops { block } {
  set flops {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] findMTerm SI] != "NULL" } {
      lappend flops $inst
    }
  }
  return $flops
}

# Return a new net driven low by a tie cell.
proc tie_low_net { block } {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_tie_low]
  set net [odb::dbNet_create $block case_tie_low_net]
  [$tie findITerm L] connect $net
  return $net
}

# Return the clock gate that drives the most pins.
proc busiest_gate { block } {
  set most 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set count [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    if { $count > $most } {
      set most $count
      set gate $inst
    }
  }
  return $gate
}

switch $::env(SCAN_CASE) {
  swap_scan_inputs {
    # swap the scan inputs of two flops that follow each other on a chain
    foreach flop [scan_flops $block] {
      set source [[$flop findITerm SI] getNet]
      foreach pin [$source getITerms] {
        if { [[$pin getMTerm] getName] == "QN" } {
          set previous [$pin getInst]
        }
      }
      if { [info exists previous] } {
        break
      }
    }
    set previous_source [[$previous findITerm SI] getNet]
    [$flop findITerm SI] disconnect
    [$previous findITerm SI] disconnect
    [$flop findITerm SI] connect $previous_source
    [$previous findITerm SI] connect $source
    puts "case: swapped the scan inputs of [$previous getName] and [$flop getName]"
  }
  flop_enable_low {
    # hold one scan flop's scan enable low
    set flop [lindex [scan_flops $block] 100]
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect [tie_low_net $block]
    puts "case: tied the scan enable of [$flop getName] low"
  }
  scan_out_gate_low {
    # hold the scan_en input of the gate in front of scan_out[0] low, so that
    # the port stays 0 in shift too
    set gate [$block findInst scan_out_0_gate]
    if { $gate == "NULL" } {
      puts "case: no scan_out_0_gate in the database"
      exit 1
    }
    [$gate findITerm B] disconnect
    [$gate findITerm B] connect [tie_low_net $block]
    puts "case: tied the scan_en input of [$gate getName] low"
  }
  scan_out_ungated {
    # Drive scan_out[0] through a buffer in place of its scan_en gate. The
    # chain still shifts, but the port follows the chain in functional mode.
    set gate [$block findInst scan_out_0_gate]
    if { $gate == "NULL" } {
      puts "case: no scan_out_0_gate in the database"
      exit 1
    }
    set input [[$gate findITerm A] getNet]
    set output [[$gate findITerm Y] getNet]
    set location [$gate getLocation]
    odb::dbInst_destroy $gate
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] case_scan_out_buffer]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    puts "case: replaced scan_out_0_gate with a buffer"
  }
  scan_in_functional_load {
    # Feed one scan flop's functional input from scan_in[1]. The shift still
    # works, but the port now reaches a register in functional mode.
    set flop [lindex [scan_flops $block] 200]
    set port_net [[$block findBTerm "scan_in\[1\]"] getNet]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $port_net
    puts "case: fed the D input of [$flop getName] from scan_in\[1\]"
  }
  gate_test_enable_low {
    # hold the test enable of the clock gate with the most loads low
    set gate [busiest_gate $block]
    [$gate findITerm SE] disconnect
    [$gate findITerm SE] connect [tie_low_net $block]
    puts "case: tied the test enable of [$gate getName] low"
  }
  gate_closed {
    # Tie both enables of the clock gate with the most loads low. Its flops
    # then miss every shift clock, whatever state the functional enable is in.
    set gate [busiest_gate $block]
    set low [tie_low_net $block]
    foreach pin {ENA SE} {
      [$gate findITerm $pin] disconnect
      [$gate findITerm $pin] connect $low
    }
    puts "case: closed [$gate getName]"
  }
  default {
    puts "case: unknown case $::env(SCAN_CASE)"
    exit 1
  }
}

write_db $::env(SCAN_COPY)
exit 0
