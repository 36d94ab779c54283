# Damaged slice for the floorplan check

# Applied to the placed slice in memory, these edits must each fail the check.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# turn a mirrored SRAM so that its pins face away from its channel
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" && [$inst getOrient] == "MY" } {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "Turned [$inst getName] to R0"
    break
  }
}

# add a pin for rb_ack on the west edge
set port [$block findBTerm rb_ack]
set pin [odb::dbBPin_create $port]
set layer [[[ord::get_db] getTech] findLayer M4]
odb::dbBox_create $pin $layer 0 [expr {85 * $dbu}] [expr {$dbu / 10}] [expr {85 * $dbu + 24}]
puts "Added a west pin for rb_ack"

# open one chain link
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(SCAN_FLOP) && [[$inst findITerm SI] getNet] != "NULL" } {
    [$inst findITerm SI] disconnect
    puts "Opened the chain at [$inst getName]/SI"
    break
  }
}
