# Clock tree preparation

source $::env(FLOW_DIR)/far_legalize.tcl

# estimate clock wires on M5, whose resistance is far below the platform's figure
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins come off the net here, and
# cts_finish.tcl hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fake* [[$inst getMaster] getName]] } {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { [regexp {^[rw]?clk$} [[$pin getMTerm] getName]] && $net != "NULL" } {
      lappend ::sram_clock_pins [list $pin [$net getName]]
      $pin disconnect
    }
  }
}
utl::info FLW 761 "Took [llength $::sram_clock_pins] SRAM clock pins off the tree."

# Hardened blocks bring a clock insertion delay of their own (about 570 ps
# for the slice at the slow corner), and the tree builder balanced the top's
# registers to it with chains of delay buffers below the clock gates: 1.47 ns
# of latency at the registers against 1.18 ns at the gates, so every gate's
# enable missed by up to 378 ps. The blocks named in CTS_BLOCK_MASTERS come
# off the tree here, and cts_finish.tcl gives them a trunk of their own and
# delays the root of the top's own tree to meet them.
set ::block_clock_pins {}
if { [info exists ::env(CTS_BLOCK_MASTERS)] } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [lsearch -exact $::env(CTS_BLOCK_MASTERS) [[$inst getMaster] getName]] < 0 } {
      continue
    }
    set pin [$inst findITerm clk]
    if { $pin != "NULL" && [$pin getNet] != "NULL" } {
      lappend ::block_clock_pins [list $pin [[$pin getNet] getName]]
      $pin disconnect
    }
  }
  utl::info FLW 762 "Took [llength $::block_clock_pins] block clock pins off the tree."
}

# clone clock gates for their register groups
# A gate checks its enable at its own clock pin, and the tree builder puts a
# subtree of three or four levels below a gate of about 345 registers, so
# that the gate's clock led its registers' by 140 to 200 ps (300 ps at the
# slow corner's early derate). The enables that come from ports missed setup
# by up to 221.6 ps there after the tree: dgram_tready at the egress skid
# entries, frag_tvalid at the ingress port register, desc_valid at the
# descriptor port (runs top-t8n, top-t10). With CTS_GATE_CLONE_SINKS set,
# every gate with more sinks is cloned until each copy drives at most that
# many, its sinks split by place (halves across the longer side, again and
# again), and each copy stands at its group's centre. The copies share the
# gate's enable and test enable.
proc ::split_sinks { sinks limit } {
  if { [llength $sinks] <= $limit } {
    return [list $sinks]
  }
  set xs [lmap item $sinks {lindex $item 0}]
  set ys [lmap item $sinks {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [::split_sinks [lrange $sorted $half end] $limit]]
}
if { [info exists ::env(CTS_GATE_CLONE_SINKS)] && $::env(CTS_GATE_CLONE_SINKS) > 0 } {
  set block [ord::get_db_block]
  set limit $::env(CTS_GATE_CLONE_SINKS)
  set gates 0
  set clones 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![string match ICG* [$master getName]] } {
      continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if { $net == "NULL" } {
      continue
    }
    set sinks {}
    foreach pin [$net getITerms] {
      if { [$pin isInputSignal] } {
        lassign [$pin getAvgXY] found x y
        if { !$found } {
          set box [[$pin getInst] getBBox]
          set x [$box xMin]
          set y [$box yMin]
        }
        lappend sinks [list $x $y $pin]
      }
    }
    if { [llength $sinks] <= $limit } {
      continue
    }
    set groups [::split_sinks $sinks $limit]
    set name [$inst getName]
    set index 0
    foreach group $groups {
      set xs [lmap item $group {lindex $item 0}]
      set ys [lmap item $group {lindex $item 1}]
      set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
      set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
      if { $index == 0 } {
        # the gate itself keeps the first group and its net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      } else {
        set clone [odb::dbInst_create $block $master "${name}_clone_$index"]
        foreach term {CLK ENA SE} {
          set source [[$inst findITerm $term] getNet]
          if { $source != "NULL" } {
            [$clone findITerm $term] connect $source
          }
        }
        set clone_net [odb::dbNet_create $block "[$net getName]_clone_$index"]
        $clone_net setSigType [$net getSigType]
        [$clone findITerm GCLK] connect $clone_net
        foreach item $group {
          set pin [lindex $item 2]
          $pin disconnect
          $pin connect $clone_net
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr clones
      }
      incr index
    }
    incr gates
  }
  # The copies' enables then spread over their groups, unbuffered: after the
  # tree of run top-t10c the ingress launch gate's 32 copies missed by up to
  # 495.2 ps on their enable net alone. The design is repaired for slew,
  # capacitance and fanout once more before the tree.
  if { $clones > 0 } {
    detailed_placement
    estimate_parasitics -placement
    repair_design
    detailed_placement
  }
  utl::info FLW 807 "Cloned $gates clock gates into $clones more copies, at most $limit sinks each."
}
