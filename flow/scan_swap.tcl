# Scan flop swap

# ASAP7 has no working scan_replace, so every DFFHQN flop is rebuilt as the
# scan flop by hand. Synchronizer and reset-synchronizer stages keep their
# plain flops and stay off the chains.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
if { $scan_master == "NULL" } {
  utl::error FLW 1 "Scan flop $::env(SCAN_FLOP) is not in the libraries."
}

# find the scan enable
set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" || [$scan_enable_port getNet] == "NULL" } {
  utl::error FLW 2 "Port scan_en is missing or unconnected."
}
set scan_enable [$scan_enable_port getNet]

# collect the flops to swap
# Synthesis names each register after the wire that it drives, so the
# second stage of fre_sync goes by the wrapper's output (sync_out).
set synchronizer {\.(sync_stage[12]_q|sync_out|rst_stage[12]_q|rst_n)(\[[0-9]+\])?\$}
set flops {}
set kept 0
foreach inst [$block getInsts] {
  if { ![string match DFFHQN* [[$inst getMaster] getName]] } {
    continue
  }
  if { [regexp $synchronizer [$inst getName]] } {
    incr kept
    continue
  }
  lappend flops $inst
}

# rebuild each flop with the same name and nets
foreach inst $flops {
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
}

utl::info FLW 3 "Swapped [llength $flops] flops to $::env(SCAN_FLOP), kept $kept synchronizer flops."
