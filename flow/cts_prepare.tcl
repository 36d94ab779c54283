# Clock tree preparation

source $::env(FLOW_DIR)/far_legalize.tcl

# estimate clock wires on M5, whose resistance is far below the platform's figure
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins come off the net here, and
# cts_finish.tcl hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fake* [[$inst getMaster] getName]] } {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { [regexp {^[rw]?clk$} [[$pin getMTerm] getName]] && $net != "NULL" } {
      lappend ::sram_clock_pins [list $pin [$net getName]]
      $pin disconnect
    }
  }
}
utl::info FLW 761 "Took [llength $::sram_clock_pins] SRAM clock pins off the tree."

# Hardened blocks bring a clock insertion delay of their own (about 570 ps
# for the slice at the slow corner), and the tree builder balanced the top's
# registers to it with chains of delay buffers below the clock gates: 1.47 ns
# of latency at the registers against 1.18 ns at the gates, so every gate's
# enable missed by up to 378 ps. The blocks named in CTS_BLOCK_MASTERS come
# off the tree here, and cts_finish.tcl gives them a trunk of their own and
# delays the root of the top's own tree to meet them.
set ::block_clock_pins {}
if { [info exists ::env(CTS_BLOCK_MASTERS)] } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [lsearch -exact $::env(CTS_BLOCK_MASTERS) [[$inst getMaster] getName]] < 0 } {
      continue
    }
    set pin [$inst findITerm clk]
    if { $pin != "NULL" && [$pin getNet] != "NULL" } {
      lappend ::block_clock_pins [list $pin [[$pin getNet] getName]]
      $pin disconnect
    }
  }
  utl::info FLW 762 "Took [llength $::block_clock_pins] block clock pins off the tree."
}
