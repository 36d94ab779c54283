# After global placement

# stitch the scan chains by location
source $::env(SCAN_STITCH_TCL)

# hand the channel cells back to the legalizer
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] != "FIRM" || [[$inst getMaster] getType] != "CORE" || [$inst getFirstOutput] == "NULL" } {
    continue
  }
  $inst setPlacementStatus PLACED
  incr released
}
utl::info FLW 786 "Released $released channel cells to the legalizer."

# lift the channels' soft blockages, so that repair may buffer there
set lifted 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage isSoft] } {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
utl::info FLW 793 "Lifted $lifted soft blockages from the channels."
