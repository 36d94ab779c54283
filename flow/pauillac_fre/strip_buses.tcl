# Strip buses in the channels

# The top's buses run along the strip over the slices. Left to the global
# placer, the egress stages drifted to the centre, and buffers landed over the
# slices, where the legalizer pushed them up to 100 um away (runs: Slice pins
# over the SRAM rows). Before global placement, this script puts the egress
# collection's OR stages in the channel beside their slice, and cuts every net
# that crosses a channel with a repeater in that channel. The placer keeps
# them where they are (FIRM, which its buffer removal also leaves alone), and
# strip_release.tcl hands them back to the legalizer after global placement.
namespace eval ::strip {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# Each repeater drives about 100 um of M6 to the next channel. BUFx4 of
# RVT took 117 to 177 ps a stage, and the egress collection from slice 0
# missed setup by 45 ps after placement repair (run top-t1e).
set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
# Each egress OR stage drives the link across the next slice, about 100 um
# of M6 and a stage's input. With the repeater beside each stage gone (the
# crossing test below), an OR2x2 drove 65.6 fF in 599 ps with global-route
# parasitics (run top-t8n), so every stage is an OR2x6.
set or_master [[ord::get_db] findMaster OR2x6_ASAP7_75t_L]

proc ::strip::centre_of { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# find the slices from west to east
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fre_slice" } {
    lappend slices [list [[$inst getBBox] xMin] $inst]
  }
}
set slices [lmap item [lsort -integer -index 0 $slices] {lindex $item 1}]
if { [llength $slices] != 8 } {
  utl::error FLW 781 "Expected 8 placed slices, found [llength $slices]."
}
set centre_low [[[lindex $slices 3] getBBox] xMax]
set centre_high [[[lindex $slices 4] getBBox] xMin]
set centre_x [expr {($centre_low + $centre_high) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set ::strip::centre_x $centre_x
set ::strip::centre_y $centre_y
set ::strip::core $core

# find the channels between neighbouring slices of each half
# Each region is known by its middle, and its cells keep 0.5 um from the slices.
set channels {}
set margin [expr {round(0.5 * $dbu)}]
array set ::strip::region {}
foreach index {0 1 2 4 5 6} {
  set west [[lindex $slices $index] getBBox]
  set east [[lindex $slices [expr {$index + 1}]] getBBox]
  set middle [expr {([$west xMax] + [$east xMin]) / 2}]
  lappend channels $middle
  set ::strip::region($middle) [list [expr {[$west xMax] + $margin}] [expr {[$east xMin] - $margin}]]
}
set ::strip::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::strip::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::strip::row_count [expr {([$core yMax] - [$core yMin]) / $::strip::row_height}]

# Set a cell at the middle of its region for now, and note the height that
# it serves. A pinned cell keeps that height when the region is spread.
array set ::strip::requests {}
array set ::strip::pinned {}
proc ::strip::fix_cell { inst x y { pinned 0 } } {
  variable requests
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend requests($x) [list $y $inst $pinned]
  if { $pinned } {
    set ::strip::pinned([$inst getName]) 1
  }
}

# keep the top's own logic out of the channels during global placement
# Pulled by the APB ports on the west edge, 1,934 cells of the register block
# and the APB bridge landed in the channel between slices 2 and 3 (run
# top-t2s). strip_release.tcl removes these blockages.
foreach middle [array names ::strip::region] {
  lassign $::strip::region($middle) low high
  set blockage [odb::dbBlockage_create $block $low [$core yMin] $high [$core yMax]]
  $blockage setSoft
}

# Return the height of the slice pins on a net, or "" if it has none.
proc ::strip::slice_pin_height { net } {
  set heights {}
  foreach pin [$net getITerms] {
    if { [[[$pin getInst] getMaster] getName] == "fre_slice" } {
      lappend heights [lindex [::strip::centre_of [$pin getBBox]] 1]
    }
  }
  if { [llength $heights] == 0 } {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
}

# place the egress collection's OR stages
# Stage k of the west chain joins slice k to the stages west of it and stands
# in the channel east of slice k; the east chain is mirrored. The last stage
# of each half stands at the centre's edge.
# Each bit of the collection keeps one height from the first stage to the
# centre, so that its links cross the slices on M6 at that height and never
# climb a channel. With the stages ranked by height among all channel cells,
# the links jogged up to 80 um inside the 10 um channels, whose vertical
# tracks then overflowed (run top-t2s). The heights stand evenly from
# STRIP_EGRESS_LOW to STRIP_EGRESS_HIGH. In linear order bit k takes the k-th
# height, so that a slice's westmost pins met the lowest heights and their
# nets from the pin line to the channel ran up to 134 um; CUGR then filled
# the rows beside the pin line at the channels' mouths and routed about 300
# bus nets through another band (runs top4-pg, top-gs0). In fold order the
# bits whose pins lie farthest from their stage's channel take the heights
# nearest the pin line, so that their pin nets run straight along it, and
# the pins nearest the channel take the heights farthest from it (run
# top-gs2).
foreach name {STRIP_EGRESS_LOW STRIP_EGRESS_HIGH STRIP_EGRESS_ORDER} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 794 "$name is not set."
  }
}
set ::strip::egress_low [expr {[$core yMin] + round($::env(STRIP_EGRESS_LOW) * $dbu)}]
set ::strip::egress_high [expr {[$core yMin] + round($::env(STRIP_EGRESS_HIGH) * $dbu)}]
set ::strip::egress_order $::env(STRIP_EGRESS_ORDER)
set stage_x [dict create]
foreach stage {1 2 3} {
  set west_box [[lindex $slices $stage] getBBox]
  set east_box [[lindex $slices [expr {7 - $stage}]] getBBox]
  if { $stage < 3 } {
    dict set stage_x west $stage [lindex $channels $stage]
    dict set stage_x east $stage [lindex $channels [expr {5 - $stage}]]
  } else {
    set west_x [expr {$centre_low + round(6.0 * $dbu)}]
    set east_x [expr {$centre_high - round(6.0 * $dbu)}]
    set ::strip::region($west_x) [list [expr {$centre_low + round(1.0 * $dbu)}] [expr {$centre_low + round(11.0 * $dbu)}]]
    set ::strip::region($east_x) [list [expr {$centre_high - round(11.0 * $dbu)}] [expr {$centre_high - round(1.0 * $dbu)}]]
    dict set stage_x west $stage $west_x
    dict set stage_x east $stage $east_x
  }
}

# Return the OR stage that drives a link net, rebuilt as OR2 where synthesis
# merged it into a wider OR.
set rebuilt 0
set stages 0
set link_width 0
foreach net [$block getNets] {
  if { [regexp {g_chain\\?\[0\\?\]\.west_link\\?\[([0-9]+)\\?\]} [$net getName] -> bit] } {
    set link_width [expr {max($link_width, $bit + 1)}]
  }
}
if { $link_width == 0 } {
  utl::error FLW 788 "No link net of the egress collection found."
}
# each bit's height, from the distance of its slice pin to the stage
set offsets [dict create]
set pin_line ""
foreach net [$block getNets] {
  if { ![regexp {g_chain\\?\[([0-9]+)\\?\]\.(west|east)_link\\?\[([0-9]+)\\?\]} [$net getName] -> stage side bit] || $stage == 0 } {
    continue
  }
  set own [lindex $slices [expr {$side == "west" ? $stage : 7 - $stage}]]
  foreach pin [$net getITerms] {
    if { ![$pin isOutputSignal] } {
      continue
    }
    foreach input [[$pin getInst] getITerms] {
      if { ![$input isInputSignal] || [$input getNet] == "NULL" } {
        continue
      }
      foreach other [[$input getNet] getITerms] {
        if { [$other getInst] == $own } {
          lassign [::strip::centre_of [$other getBBox]] px py
          set box [$own getBBox]
          set distance [expr {$side == "west" ? [$box xMax] - $px : $px - [$box xMin]}]
          dict set offsets $side $bit $distance
          set pin_line $py
        }
      }
    }
  }
}
array set ::strip::heights {}
foreach side {west east} {
  set candidates {}
  for { set bit 0 } { $bit < $link_width } { incr bit } {
    lappend candidates [expr {$::strip::egress_low + round(($::strip::egress_high - $::strip::egress_low) * ($bit + 0.5) / $link_width)}]
  }
  if { $::strip::egress_order == "linear" } {
    for { set bit 0 } { $bit < $link_width } { incr bit } {
      set ::strip::heights($side,$bit) [lindex $candidates $bit]
    }
  } elseif { $::strip::egress_order == "fold" } {
    if { ![dict exists $offsets $side] || [dict size [dict get $offsets $side]] != $link_width } {
      utl::error FLW 796 "Not every egress bit of the $side chain has a slice pin."
    }
    set ranked [lmap h $candidates {list [expr {abs($h - $pin_line)}] $h}]
    set ranked [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {lindex $item 1}]
    set bits {}
    dict for {bit distance} [dict get $offsets $side] {
      lappend bits [list $distance $bit]
    }
    set bits [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $bits]]
    foreach item $bits h $ranked {
      set ::strip::heights($side,[lindex $item 1]) $h
    }
  } else {
    utl::error FLW 797 "Unknown egress order $::strip::egress_order."
  }
}
utl::info FLW 798 "Egress heights from [expr {double($::strip::egress_low) / $dbu}] to [expr {double($::strip::egress_high) / $dbu}] um in $::strip::egress_order order, pin line at [expr {double($pin_line) / $dbu}] um."

foreach net [$block getNets] {
  if { ![regexp {g_chain\\?\[([0-9]+)\\?\]\.(west|east)_link\\?\[([0-9]+)\\?\]} [$net getName] -> stage side bit] || $stage == 0 } {
    continue
  }
  set driver ""
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      set driver [$pin getInst]
    }
  }
  if { $driver == "" } {
    continue
  }
  set master_name [[$driver getMaster] getName]
  if { ![string match OR* $master_name] } {
    utl::error FLW 782 "The egress link [$net getName] is driven by $master_name, not an OR gate."
  }
  set height $::strip::heights($side,$bit)
  set inputs {}
  foreach pin [$driver getITerms] {
    if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
      lappend inputs [$pin getNet]
    }
  }
  set x [dict get $stage_x $side $stage]

  # An OR3 joins a slice and two links at once, so it becomes a chain of two
  # OR2, each stage beside its own slice.
  if { [llength $inputs] == 3 } {
    set ordered {}
    foreach input $inputs {
      set input_x $centre_x
      foreach pin [$input getITerms] {
        if { [[[$pin getInst] getMaster] getName] == "fre_slice" } {
          set input_x [lindex [::strip::centre_of [$pin getBBox]] 0]
        }
      }
      lappend ordered [list $input_x $input]
    }
    set inputs [lmap item [lsort -integer [expr {$side == "west" ? "-increasing" : "-decreasing"}] -index 0 $ordered] {lindex $item 1}]
    set name [$driver getName]
    odb::dbInst_destroy $driver
    set inner_net [odb::dbNet_create $block "${name}_inner"]
    set first [odb::dbInst_create $block $or_master "${name}_first"]
    set second [odb::dbInst_create $block $or_master "${name}_second"]
    [$first findITerm A] connect [lindex $inputs 0]
    [$first findITerm B] connect [lindex $inputs 1]
    [$first findITerm Y] connect $inner_net
    [$second findITerm A] connect $inner_net
    [$second findITerm B] connect [lindex $inputs 2]
    [$second findITerm Y] connect $net
    ::strip::fix_cell $first [dict get $stage_x $side [expr {max(1, $stage - 1)}]] $height 1
    ::strip::fix_cell $second $x $height 1
    incr rebuilt
    incr stages 2
  } elseif { [llength $inputs] == 2 } {
    $driver swapMaster $or_master
    ::strip::fix_cell $driver $x $height 1
    incr stages
  } else {
    utl::error FLW 783 "The egress link [$net getName] is driven by $master_name with [llength $inputs] inputs."
  }
}
utl::info FLW 784 "Placed $stages egress OR stages in the channels ($rebuilt wider ORs rebuilt as OR2)."

# place the register read-back's OR stages
# The slices' answers to the register block are collected the same way
# (fre_regs, g_answer): stage k of the west chain joins slice k to the
# stages west of it and stands where egress stage k stands, at the height
# of the slice's answer pins. Left to the placer, the OR tree that
# synthesis built put its two gates 380 um apart, west of the register
# block (runs: Read-back chains in the channels).
# Synthesis may build stage k as an OR3 of link k-2 and slices k-1 and k,
# and link k-1 is then gone from the database. Such a stage is rebuilt as
# two OR2, with link k-1 made again between them.
set answer_rebuilt 0
foreach net [$block getNets] {
  if { ![regexp {^(.*g_answer\\?\[)([0-9]+)(\\?\]\.(west|east)_link.*)$} [$net getName] -> prefix stage suffix side] } {
    continue
  }
  set driver ""
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      set driver [$pin getInst]
    }
  }
  if { $driver == "" || ![string match OR3* [[$driver getMaster] getName]] } {
    continue
  }
  set own_index [expr {$side == "west" ? $stage : 7 - $stage}]
  set before_index [expr {$side == "west" ? $stage - 1 : 8 - $stage}]
  set own_input ""
  set before_input ""
  set link_input ""
  foreach pin [$driver getITerms] {
    if { ![$pin isInputSignal] || [$pin getNet] == "NULL" } {
      continue
    }
    set input [$pin getNet]
    set kind link
    foreach other [$input getITerms] {
      if { [$other getInst] == [lindex $slices $own_index] } {
        set kind own
      } elseif { [$other getInst] == [lindex $slices $before_index] } {
        set kind before
      }
    }
    set ${kind}_input $input
  }
  set previous_name "$prefix[expr {$stage - 1}]$suffix"
  if { $stage < 2 || $own_input == "" || $before_input == "" || $link_input == "" || [$block findNet $previous_name] != "NULL" } {
    utl::error FLW 833 "The read-back link [$net getName] is driven by an OR3 that is not link [expr {$stage - 2}] with slices $before_index and $own_index."
  }
  set name [$driver getName]
  odb::dbInst_destroy $driver
  set previous [odb::dbNet_create $block $previous_name]
  set first [odb::dbInst_create $block $or_master "${name}_first"]
  set second [odb::dbInst_create $block $or_master "${name}_second"]
  [$first findITerm A] connect $link_input
  [$first findITerm B] connect $before_input
  [$first findITerm Y] connect $previous
  [$second findITerm A] connect $previous
  [$second findITerm B] connect $own_input
  [$second findITerm Y] connect $net
  incr answer_rebuilt
}

set answer_stages 0
foreach net [$block getNets] {
  if { ![regexp {g_answer\\?\[([0-9]+)\\?\]\.(west|east)_link\\?\[([0-9]+)\\?\]} [$net getName] -> stage side bit] || $stage == 0 } {
    continue
  }
  set driver ""
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      set driver [$pin getInst]
    }
  }
  if { $driver == "" } {
    continue
  }
  set master_name [[$driver getMaster] getName]
  set own_slice [lindex $slices [expr {$side == "west" ? $stage : 7 - $stage}]]
  set heights {}
  set inputs 0
  foreach pin [$driver getITerms] {
    if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
      incr inputs
      foreach other [[$pin getNet] getITerms] {
        if { [$other getInst] == $own_slice } {
          lappend heights [lindex [::strip::centre_of [$other getBBox]] 1]
        }
      }
    }
  }
  if { ![string match OR2* $master_name] || $inputs != 2 || [llength $heights] != 1 } {
    utl::error FLW 830 "The read-back link [$net getName] is driven by $master_name with $inputs inputs and [llength $heights] slice pins, not by an OR2 of a link and a slice."
  }
  $driver swapMaster $or_master
  ::strip::fix_cell $driver [dict get $stage_x $side $stage] [lindex $heights 0] 1
  incr answer_stages
}
if { $answer_stages == 0 } {
  utl::error FLW 831 "No OR stage of the register read-back found."
}
utl::info FLW 832 "Placed $answer_stages read-back OR stages in the channels ($answer_rebuilt OR3 rebuilt as OR2)."

# Return the x of a net's pin: its own place for slice pins, ports and fixed
# cells, the centre for a cell that the placer will place.
proc ::strip::pin_x { pin } {
  variable centre_x
  if { [string match *dbBTerm* $pin] } {
    return [lindex [::strip::centre_of [$pin getBBox]] 0]
  }
  set inst [$pin getInst]
  if { [[$inst getMaster] getName] == "fre_slice" } {
    return [lindex [::strip::centre_of [$pin getBBox]] 0]
  }
  if { [$inst getPlacementStatus] in {FIRM FIXED LOCKED} } {
    return [lindex [::strip::centre_of [$inst getBBox]] 0]
  }
  return $centre_x
}

proc ::strip::pin_y { pin } {
  variable centre_y
  if { [string match *dbBTerm* $pin] } {
    return [lindex [::strip::centre_of [$pin getBBox]] 1]
  }
  set inst [$pin getInst]
  if { [[$inst getMaster] getName] == "fre_slice" || [$inst getPlacementStatus] in {FIRM FIXED LOCKED} } {
    return [lindex [::strip::centre_of [$pin getBBox]] 1]
  }
  return ""
}

# Move a sink from one net to another. An output port's net keeps the
# port's name, because the netlist writer gives the port and a net of the
# same name one wire, and that wire then drove itself.
proc ::strip::move_sink { pin net } {
  set old [$pin getNet]
  $pin disconnect
  $pin connect $net
  if { [string match *dbBTerm* $pin] && [$old getName] == [$pin getName] } {
    set name [$net getName]
    $net rename "${name}_moving"
    $old rename $name
    $net rename [$pin getName]
  }
}

# find the clock nets, which the tree builder buffers
set clock_nets {}
foreach port {core_clk apb_pclk} {
  set term [$block findBTerm $port]
  if { $term != "NULL" } {
    lappend clock_nets [[$term getNet] getName]
  }
}
proc ::strip::is_clock_net { net } {
  foreach pin [$net getITerms] {
    if { [$pin isInputSignal] && [[$pin getMTerm] getSigType] == "CLOCK" } {
      return 1
    }
    set name [[$pin getMTerm] getName]
    if { [$pin isInputSignal] && ($name == "clk" || $name == "CLK") } {
      return 1
    }
  }
  return 0
}

# heights of the ingress bus's repeaters
# Each ingress bit's repeaters take one height from STRIP_INGRESS_LOW to
# STRIP_INGRESS_HIGH, the bits in the order of their slice pins from west to
# east, so that its hops run straight across the slices on M6 and its drops
# to the pins climb on M7. At the height of the pins that they drive, three
# to a row, the repeaters stood within about 16 um of the pin line, and CUGR
# routed about 400 ingress nets through another band (runs top-gs0, top-gs2,
# top-gs4). Every other repeater takes the height of the pins that it
# drives.
array set ::strip::ingress_height {}
foreach name {STRIP_INGRESS_LOW STRIP_INGRESS_HIGH} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 794 "$name is not set."
  }
}
set ingress_low [expr {[$core yMin] + round($::env(STRIP_INGRESS_LOW) * $dbu)}]
set ingress_high [expr {[$core yMin] + round($::env(STRIP_INGRESS_HIGH) * $dbu)}]
set slice [lindex $slices 0]
set ingress_pins {}
foreach pin [$slice getITerms] {
  set name [[$pin getMTerm] getName]
  if { [regexp {^ing_} $name] && [$pin getNet] != "NULL" } {
    lappend ingress_pins [list [lindex [::strip::centre_of [$pin getBBox]] 0] $name]
  }
}
set ingress_pins [lsort -integer -index 0 $ingress_pins]
set count [llength $ingress_pins]
if { $count == 0 } {
  utl::error FLW 800 "No ingress pin found on [$slice getName]."
}
set rank 0
foreach item $ingress_pins {
  set ::strip::ingress_height([lindex $item 1]) [expr {$ingress_low + round(($ingress_high - $ingress_low) * ($rank + 0.5) / $count)}]
  incr rank
}
utl::info FLW 799 "Ingress repeaters of $count bits from $::env(STRIP_INGRESS_LOW) to $::env(STRIP_INGRESS_HIGH) um."

# cut the nets that cross a channel
set repeaters 0
set cut_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [$net isSpecial] || [::strip::is_clock_net $net] } {
    continue
  }
  set driver ""
  set sinks {}
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      set driver $pin
    } elseif { [$pin isInputSignal] } {
      lappend sinks $pin
    }
  }
  foreach port [$net getBTerms] {
    if { [$port getIoType] == "INPUT" } {
      set driver $port
    } else {
      lappend sinks $port
    }
  }
  if { $driver == "" || [llength $sinks] == 0 } {
    continue
  }
  set driver_x [::strip::pin_x $driver]
  set driver_y [::strip::pin_y $driver]
  set cut 0

  # walk west, then east, one channel at a time
  foreach direction {west east} {
    set side_sinks {}
    foreach sink $sinks {
      set x [::strip::pin_x $sink]
      if { ($direction == "west" && $x < $driver_x) || ($direction == "east" && $x > $driver_x) } {
        lappend side_sinks [list $x $sink]
      }
    }
    if { [llength $side_sinks] == 0 } {
      continue
    }
    # A net crosses a channel only when its driver and a sink lie beyond the
    # channel's two edges. Tested against the channel's middle, every net into
    # or out of an OR stage, which stands half a cell off the middle, took a
    # repeater beside that stage (2,076 of them, run top-t2s).
    set crossed {}
    foreach channel $channels {
      lassign $::strip::region($channel) low high
      foreach item $side_sinks {
        set x [lindex $item 0]
        if { ($direction == "west" && $driver_x > $high && $x < $low) ||
             ($direction == "east" && $driver_x < $low && $x > $high) } {
          lappend crossed $channel
          break
        }
      }
    }
    set crossed [lsort -integer -unique [expr {$direction == "west" ? "-decreasing" : "-increasing"}] $crossed]
    set current $net
    foreach channel $crossed {
      lassign $::strip::region($channel) low high
      set beyond {}
      set heights {}
      set ingress_y ""
      set pinned 0
      foreach item $side_sinks {
        set x [lindex $item 0]
        if { ($direction == "west" && $x < $low) || ($direction == "east" && $x > $high) } {
          set sink [lindex $item 1]
          lappend beyond $sink
          set y [::strip::pin_y $sink]
          if { $y != "" } {
            lappend heights $y
          }
          if { ![string match *dbBTerm* $sink] && [[[$sink getInst] getMaster] getName] == "fre_slice" \
                 && [info exists ::strip::ingress_height([[$sink getMTerm] getName])] } {
            set ingress_y $::strip::ingress_height([[$sink getMTerm] getName])
          }
          if { ![string match *dbBTerm* $sink] && [info exists ::strip::pinned([[$sink getInst] getName])] } {
            set pinned 1
          }
        }
      }
      if { $ingress_y != "" } {
        set y $ingress_y
      } elseif { [llength $heights] > 0 } {
        set y [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
      } elseif { $driver_y != "" } {
        set y $driver_y
      } else {
        set y $centre_y
      }
      set repeater [odb::dbInst_create $block $repeater_master "strip_repeater_$repeaters"]
      set output [odb::dbNet_create $block "strip_net_$repeaters"]
      [$repeater findITerm A] connect $current
      [$repeater findITerm Y] connect $output
      foreach sink $beyond {
        ::strip::move_sink $sink $output
      }
      ::strip::fix_cell $repeater $channel $y $pinned
      set current $output
      incr repeaters
      set cut 1
    }
  }
  incr cut_nets $cut
}
utl::info FLW 785 "Placed $repeaters repeaters in the channels on $cut_nets nets."

# set each region's cells at their heights
# Every cell takes the row at the height that it serves, or the nearest one
# with room, so that each hop of a bus runs straight across the next slice
# on M6 at its pins' height. Spread evenly over the whole height instead, the
# ingress bus's repeaters stood up to 97 um below the pins that they drive,
# and the last hop into slice 7 took 369.9 ps with global-route parasitics
# (run top-t8n). A row takes at most three cells that are not pinned, about
# one for each of the M6 tracks over it that the straps leave, and cells
# stand side by side from the region's west edge with a site between them.
set row_height $::strip::row_height
set site_width $::strip::site_width
set row_count $::strip::row_count
set row_cells 3
foreach x [array names ::strip::requests] {
  lassign $::strip::region($x) low high
  set used [lrepeat $row_count 0]
  set next [lrepeat $row_count [expr {(($low - [$core xMin] + $site_width - 1) / $site_width) * $site_width + [$core xMin]}]]

  # pinned cells first, then the others, each in order of height
  set cells {}
  foreach item [lsort -integer -index 0 $::strip::requests($x)] {
    lassign $item y inst pinned
    lappend cells [list [expr {$pinned ? 0 : 1}] $y $inst $pinned]
  }
  foreach item [lsort -integer -index 0 $cells] {
    lassign $item order y inst pinned
    set width [[$inst getMaster] getWidth]
    set wanted [expr {min($row_count - 1, max(0, ($y - [$core yMin]) / $row_height))}]
    set row ""
    for { set offset 0 } { $offset < $row_count && $row == "" } { incr offset } {
      foreach candidate [list [expr {$wanted + $offset}] [expr {$wanted - $offset}]] {
        if { $candidate < 0 || $candidate >= $row_count } {
          continue
        }
        if { [lindex $next $candidate] + $width > $high } {
          continue
        }
        if { !$pinned && [lindex $used $candidate] >= $row_cells } {
          continue
        }
        set row $candidate
        break
      }
    }
    if { $row == "" } {
      utl::error FLW 789 "The strip cells do not fit the rows of the region at [expr {double($x) / $dbu}] um."
    }
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex $next $row] [expr {[$core yMin] + $row * $row_height}]
    $inst setPlacementStatus FIRM
    lset next $row [expr {[lindex $next $row] + $width + $site_width}]
    lset used $row [expr {[lindex $used $row] + 1}]
  }
}
utl::info FLW 790 "Pinned [array size ::strip::pinned] egress and read-back cells at the heights of their bits."
