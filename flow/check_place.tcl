# Placed design gate

# A placed block passes only with every endpoint constrained, every name in
# the committed SDC found, every macro legal and every supply pin on the grid.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures {}

# read the committed constraints and keep what the reader says
puts "Reading $::env(SDC_FILE)"
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set reader_output [utl::teeStringEnd]
foreach line [split $reader_output "\n"] {
  if { [regexp {not found} $line] } {
    lappend failures "SDC name matches nothing: $line"
  }
}

# check for unconstrained endpoints and missing constraints
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set setup_output [utl::teeStringEnd]
foreach line [split $setup_output "\n"] {
  if { [regexp {^Warning: } $line] } {
    lappend failures "check_setup: $line"
  }
}

# check the macros against the core, the grid and each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] != "FIRM" } {
    lappend failures "Macro $name is [$inst getPlacementStatus], not fixed."
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "Macro $name lies outside the core."
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend failures "Macro $name is off the manufacturing grid."
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "Macro $name overlaps [$other getName]."
    }
  }
  lappend macros $inst
}
puts "Checked [llength $macros] macros."

# check standard-cell legality
set placement_violations [check_placement -verbose]
if { $placement_violations > 0 } {
  lappend failures "check_placement found $placement_violations violations."
}

# check that every supply pin is on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$pin getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr unconnected
      if { $unconnected <= 10 } {
        lappend failures "Supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net."
      }
    }
  }
}
if { $unconnected > 10 } {
  lappend failures "[expr {$unconnected - 10}] more supply pins are unconnected."
}

# check that each grid reaches all its pins
foreach net_name {VDD VSS} {
  utl::teeStringBegin
  set grid_error [catch { check_power_grid -net $net_name } message]
  set grid_output [utl::teeStringEnd]
  if { $grid_error } {
    lappend failures "check_power_grid $net_name: $message"
  }
  foreach line [split $grid_output "\n"] {
    if { [regexp {WARNING PSM} $line] } {
      lappend failures "check_power_grid $net_name: $line"
    }
  }
}

# report and set the exit code
if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "Placed design check of [$block getName]: [llength $failures] failures."
  exit 1
}
puts "Placed design check of [$block getName]: passed."
