# Top with a crowded channel

# Applied in memory to the top that utilization.tcl has read.
set block [dict get $blocks pauillac_fre]
set database [[$block getChip] getDb]
set master [$database findMaster DFFHQNx1_ASAP7_75t_R]

# fill the channel west of the first slice with flops
set core [$block getCoreArea]
set x [expr {[$core xMin] + 5 * [$block getDbUnitsPerMicron] - [$master getWidth] / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
for {set index 0} {$index < 5000} {incr index} {
  set inst [odb::dbInst_create $block $master "crowd_$index"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "Added 5000 flops in the west channel"
