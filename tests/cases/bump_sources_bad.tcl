# Top without its VSS M9 straps

# Applied in memory to the top that bump_sources.tcl has read.
set removed 0
foreach wire [[$block findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if { ![$box isVia] && [[$box getTechLayer] getName] == "M9" } {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "Removed $removed VSS straps on M9"
