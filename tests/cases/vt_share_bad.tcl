# Slice with too many SLVT cells

# Applied in memory to the slice that vt_share.tcl has read.
set block [dict get $blocks fre_slice]
set database [[$block getChip] getDb]

# swap every second RVT cell to its SLVT twin
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regsub {_R$} $name _SL twin_name] || [incr index] % 2 } {
    continue
  }
  set twin [$database findMaster $twin_name]
  if { $twin != "NULL" && [$inst swapMaster $twin] } {
    incr swapped
  }
}
puts "Swapped $swapped cells to SLVT"
