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
