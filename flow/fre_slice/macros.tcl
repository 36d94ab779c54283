# Slice SRAM placement

# The eight banks stand in a north row and a south row of four, flush with
# the core. Each row holds two pairs whose pin edges face a
# 10 um access channel, and the pairs stand back to back. fakeram pins lie on
# the west edge in R0, so the west macro of a pair is mirrored (MY).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round(10.0 * $dbu)}]

# find the banks
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
if { [llength $banks] != 8 } {
  utl::error FLW 721 "Expected 8 fakeram_256x64 banks, found [llength $banks]."
}

# centre the rows across the core
# Rows start on the 0.054 um site grid, and each macro's lower edge sits on
# the 0.048 um M4 pitch so that its pins meet the tracks.
set master [[lindex $banks 0 1] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set site [expr {round(0.054 * $dbu)}]
set pitch [expr {round(0.048 * $dbu)}]
set row_width [expr {4 * $width + 2 * $channel}]
set row_left [expr {([$core xMin] + [$core xMax] - $row_width) / 2 / $site * $site}]
set north [expr {([$core yMax] - $height) / $pitch * $pitch}]
set south [expr {([$core yMin] + $pitch - 1) / $pitch * $pitch}]
set rows [list $north $south]

# place banks 0 to 3 north and 4 to 7 south, west to east
foreach bank $banks position {0 1 2 3 4 5 6 7} {
  set inst [lindex $bank 1]
  set row [expr {$position / 4}]
  set pair [expr {($position % 4) / 2}]
  set side [expr {$position % 2}]
  set x [expr {$row_left + $pair * (2 * $width + $channel) + $side * ($width + $channel)}]
  set y [lindex $rows $row]
  set orientation [expr {$side == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# keep logic out of the SRAM rows
# M2 and M4, the only horizontal layers below M6, are blocked over the banks,
# so a cell in a row's access channel or in its 1 um side strips can reach
# the rest of the slice only along the channel. In the first routed pass the
# placer filled both, and global routing ran their nets across the banks at
# zero capacity (1,076 overflow). The side strips get hard blockages and the
# access channels soft ones, which keep the placer out and still take the
# hold buffers of the SRAM inputs that repair puts there.
set row_right [expr {$row_left + $row_width}]
foreach y $rows {
  set top [expr {$y + $height}]
  odb::dbBlockage_create $block [$core xMin] $y $row_left $top
  odb::dbBlockage_create $block $row_right $y [$core xMax] $top
  foreach pair {0 1} {
    set channel_left [expr {$row_left + $pair * (2 * $width + $channel) + $width}]
    set access [odb::dbBlockage_create $block $channel_left $y [expr {$channel_left + $channel}] $top]
    $access setSoft
  }
}
utl::info FLW 722 "Blocked the side strips and the access channels of both SRAM rows."
