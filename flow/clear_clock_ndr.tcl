# Clock wire rules

# Global routing drops the tree's double-spacing rule from one congested clock
# net at a time, each followed by a new round of overflow iterations, which
# took hours over the slice's SRAM rows. Clock nets route at the default
# spacing instead.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule "NULL"
    incr cleared
  }
}
utl::info FLW 781 "Cleared the non-default rule from $cleared clock nets."
