# Nets that pass over each slice of the top

# Counts, for a placed or routed database of the top, the nets whose pins lie
# on both sides of each fre_slice instance (a slice pin counts at its own x).
# Over a slice the top has M6 alone for horizontal wires, so these counts are
# the demand on it. Each net is also counted at every slice's centre-facing
# edge that it crosses, by the routing band it belongs to: north for the
# ingress bus (slice pins ing_*), south for the egress collection (slice pins
# eg_* and the egress unit's own nets), control for the rest.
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
    set inner [expr {[$inst getOrient] == "R0" ? [$box xMax] : [$box xMin]}]
    lappend slices [list [$inst getName] [$box xMin] [$box xMax] $inner]
  }
}
if { [llength $slices] == 0 } {
  puts "FAIL: slice crossings: no fre_slice instance in $::env(ODB)"
  exit 1
}
set slices [lsort -index 1 -integer $slices]

# Join the nets that repeaters split, so that each piece takes the band of
# the whole net.
proc family { net } {
  global parent
  set root $net
  while { [dict exists $parent $root] } {
    set root [dict get $parent $root]
  }
  return $root
}
set parent [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
    continue
  }
  set ends {}
  foreach pin [$inst getITerms] {
    if { [$pin getSigType] == "SIGNAL" && [$pin getNet] != "NULL" } {
      lappend ends [[$pin getNet] getName]
    }
  }
  if { [llength $ends] == 2 } {
    set first [family [lindex $ends 0]]
    set second [family [lindex $ends 1]]
    if { $first != $second } {
      dict set parent $second $first
    }
  }
}
set family_band [dict create]
foreach net [$block getNets] {
  set band [expr {[string match u_egress* [$net getName]] ? "south" : ""}]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if { [[$inst getMaster] getName] == "fre_slice" } {
      set pin_name [[$pin getMTerm] getName]
      if { [regexp {^ing_(valid|data|keep|last|first|user|entry)} $pin_name] } {
        set band north
      } elseif { [regexp {^eg_(valid|data|keep|last|user)} $pin_name] } {
        set band south
      }
    } elseif { [string match u_egress* [$inst getName]] && ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      set band south
    }
  }
  if { $band != "" } {
    dict set family_band [family [$net getName]] $band
  }
}

set counts [dict create]
set bands [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set xs {}
  set root [family [$net getName]]
  set band [expr {[dict exists $family_band $root] ? [dict get $family_band $root] : "control"}]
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
    lassign $slice name left right inner
    if { $low < $left && $high > $right } {
      dict incr counts $name
    }
    if { $low < $inner && $high > $inner } {
      dict incr bands "$name $band"
    }
  }
}
foreach slice $slices {
  set name [lindex $slice 0]
  puts "slice crossings: $name [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}] nets"
}
foreach slice $slices {
  set name [lindex $slice 0]
  set line "band crossings: $name centre-facing edge"
  foreach band {north south control} {
    append line " $band [expr {[dict exists $bands "$name $band"] ? [dict get $bands "$name $band"] : 0}]"
  }
  puts $line
}
