# Nets that pass over each slice of the top

# Counts, for a placed or routed database of the top, the nets whose pins lie
# on both sides of each fre_slice instance (a slice pin counts at its own x).
# Over a slice the top has M6 alone for horizontal wires, so these counts are
# the demand on it.
#   ODB=DATABASE openroad -exit -no_init -no_splash scripts/slice_crossings.tcl
if { ![info exists ::env(ODB)] || ![file readable $::env(ODB)] } {
  puts "FAIL: slice crossings: ODB names no readable database"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fre_slice" } {
    set box [$inst getBBox]
    lappend slices [list [$inst getName] [$box xMin] [$box xMax]]
  }
}
if { [llength $slices] == 0 } {
  puts "FAIL: slice crossings: no fre_slice instance in $::env(ODB)"
  exit 1
}
set slices [lsort -index 1 -integer $slices]
set counts [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set xs {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if { [[$inst getMaster] getName] == "fre_slice" } {
      lappend xs [[$pin getBBox] xMin]
    } else {
      lappend xs [[$inst getBBox] xMin]
    }
  }
  foreach port [$net getBTerms] {
    lappend xs [[$port getBBox] xMin]
  }
  if { [llength $xs] < 2 } {
    continue
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  foreach slice $slices {
    lassign $slice name left right
    if { $low < $left && $high > $right } {
      dict incr counts $name
    }
  }
}
foreach slice $slices {
  set name [lindex $slice 0]
  puts "slice crossings: $name [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}] nets"
}
