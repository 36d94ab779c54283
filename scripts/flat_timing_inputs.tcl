# Netlist and placement parasitics of one level

# Run in openroad by flat_timing.tcl for a level given as a database. The
# netlist leaves out physical-only cells, as sign-off's own export does. The
# parasitics are estimated from placement, because a placed database has no
# routing to extract.
set database $::env(FLAT_DB)
set netlist $::env(FLAT_NETLIST)
set spef $::env(FLAT_SPEF)

# read the slow corner and the database
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
puts "flat timing inputs: reading $database"
read_db $database
set block [ord::get_db_block]

# find physical-only masters
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if { [$pin getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}

# write the netlist
puts "flat timing inputs: writing $netlist"
write_verilog -remove_cells $physical $netlist

# estimate and write parasitics
puts "flat timing inputs: estimating parasitics of [$block getName] into $spef"
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $spef
puts "flat timing inputs: done"
