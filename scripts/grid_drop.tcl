#!/usr/bin/env tclsh
# Static drop of the top's grid before routing

# Run under openroad, with the arguments passed in the environment. Cell
# power is found in a session of its own, because the solver misplaces a
# macro's current once its Liberty is loaded (the register file read
# -0.8 V so).
if { [info commands ::ord::get_db] == "" } {
  set ::env(SCRIPT_ARGUMENTS) $argv
  set threads [expr {[info exists ::env(GRID_DROP_THREADS)] ? $::env(GRID_DROP_THREADS) : 3}]
  set steps [expr {[lsearch -exact $argv --centre-mw] >= 0 || [lsearch -exact $argv --power] >= 0 ? "drop" : "power drop"}]
  foreach step $steps {
    set ::env(GRID_DROP_STEP) $step
    if { [catch {exec openroad -no_init -no_splash -threads $threads -exit [info script] >@ stdout 2>@ stderr}] } {
      exit 1
    }
  }
  exit 0
}
set argv $::env(SCRIPT_ARGUMENTS)
set step $::env(GRID_DROP_STEP)

set usage {usage: grid_drop.tcl --db PATH --out FOLDER [--pdn FILE] [--sdc FILE] [--power FILE] [--cell-mw MW]
  [--slice-mw MW] [--regfile-mw MW] [--centre-mw MW] [--bumps FILE] [--volts V] [--unplaced remove]
  PATH is a placed top (.odb). With --pdn the grid is removed and built again from FILE.
  Cell power is OpenSTA's at its default activity, scaled to --cell-mw in all, or read from the
  cells.power.tsv of an earlier run given as --power; with --centre-mw
  and no placed cells, that power is spread evenly over the taps of the centre instead, and
  --unplaced remove takes every cell but the macros and taps out of the floorplan, since the solver
  stops on cells that lie off the rows.}
set project [file normalize [file join [file dirname [info script]] ..]]
set options [dict create --db "" --out "" --pdn "" --sdc "" --power "" --cell-mw 34.6 --slice-mw 22.0 \
  --regfile-mw 5.6 --centre-mw "" --bumps [file join $project signoff pauillac_fre.bumps.toml] --volts 0.7 --unplaced keep]
foreach {key value} $argv {
  if { ![dict exists $options $key] } {
    puts stderr $usage
    puts "FAIL: grid drop: bad argument '$key'"
    exit 2
  }
  dict set options $key $value
}
foreach key {--db --out} {
  if { [dict get $options $key] == "" } {
    puts stderr $usage
    puts "FAIL: grid drop: $key is required"
    exit 2
  }
}
set out [file normalize [dict get $options --out]]
file mkdir $out

suppress_message STA 1212
suppress_message STA 1140

# find each cell's power at default activity
# Inputs toggle at 0.1, propagated through the logic, with the SDC's clocks.
if { $step == "power" } {
  set kit $::env(FLOW_HOME)/platforms/asap7
  foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_TT_nldm_2*.lib*]] {
    read_liberty $lib
  }
  read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
  puts "grid drop: reading [dict get $options --db] for its cell power"
  read_db [dict get $options --db]
  if { [dict get $options --sdc] != "" } {
    read_sdc [dict get $options --sdc]
  }
  # A clock gate drives its whole gated net until the tree is built, so its
  # switching power goes to the cells on that net, near which the tree's
  # buffers will stand.
  array set powers {}
  set moved 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if { ![$inst isPlaced] || $type != "CORE" && ![string match CORE_* $type] } {
      continue
    }
    set sta_inst [sta::find_instance [$inst getName]]
    if { $sta_inst == "NULL" || [$sta_inst liberty_cell] == "NULL" } {
      continue
    }
    lassign [sta::instance_power $sta_inst [sta::cmd_scene]] internal switching leakage total
    set loads {}
    if { [string match ICG* [[$inst getMaster] getName]] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          foreach load [[$iterm getNet] getITerms] {
            set type [[[$load getInst] getMaster] getType]
            if { [$load isInputSignal] && ($type == "CORE" || [string match CORE_* $type]) } {
              lappend loads [[$load getInst] getName]
            }
          }
        }
      }
    }
    set name [$inst getName]
    if { ![info exists powers($name)] } {
      set powers($name) 0.0
    }
    if { [llength $loads] > 0 } {
      set powers($name) [expr {$powers($name) + $total - $switching}]
      foreach load $loads {
        if { ![info exists powers($load)] } {
          set powers($load) 0.0
        }
        set powers($load) [expr {$powers($load) + $switching / [llength $loads]}]
      }
      set moved [expr {$moved + $switching}]
    } else {
      set powers($name) [expr {$powers($name) + $total}]
    }
  }
  set table [open $out/cells.power.tsv w]
  set total 0.0
  foreach {name watts} [array get powers] {
    puts $table "$name\t$watts"
    set total [expr {$total + $watts}]
  }
  puts [format "grid drop: %.2f mW of clock gates' switching power moved to their loads" [expr {$moved * 1e3}]]
  close $table
  puts [format "grid drop: cells draw %.2f mW at default activity" [expr {$total * 1e3}]]
  exit 0
}

# read the top
puts "grid drop: reading [dict get $options --db]"
read_db [dict get $options --db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if { [dict get $options --unplaced] == "remove" } {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$inst isPlaced] || [$master getType] ni {CORE_WELLTAP BLOCK} } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "grid drop: $removed cells taken out of the floorplan"
}

# build the grid again
if { [dict get $options --pdn] != "" } {
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
      }
      foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
          odb::dbBPin_destroy $pin
        }
      }
    }
  }
  puts "grid drop: building the grid of [dict get $options --pdn]"
  source [dict get $options --pdn]
  pdngen
}

# Sign-off's resistances for the kit, in ohms a square or a cut; the
# platform gives M8 and M9 none.
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# share out the power
set volts [dict get $options --volts]
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set cells {}
set taps {}
set centre_low 0
set centre_high [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob -- [$master getName] {
    fre_slice {
      set box [$inst getBBox]
      if { [$inst getOrient] == "R0" } {
        set centre_low [expr {max($centre_low, [$box xMax])}]
      } else {
        set centre_high [expr {min($centre_high, [$box xMin])}]
      }
      psm::set_inst_power $inst [sta::cmd_scene] [expr {[dict get $options --slice-mw] * 1e-3}]
    }
    fakeregfile_* {
      psm::set_inst_power $inst [sta::cmd_scene] [expr {[dict get $options --regfile-mw] * 1e-3}]
    }
    default {
      if { ![$inst isPlaced] || [$master getType] != "CORE" && ![string match CORE_* [$master getType]] } {
        continue
      }
      if { [string match TAPCELL* [$master getName]] } {
        lappend taps $inst
      }
      lappend cells $inst
    }
  }
}
set centre_low [expr {double($centre_low) / $dbu}]
set centre_high [expr {double($centre_high) / $dbu}]
puts [format "grid drop: centre from %.3f to %.3f um, %d placed cells" $centre_low $centre_high [llength $cells]]

if { [dict get $options --centre-mw] != "" } {
  set centre_taps [lmap inst $taps {
    set x [expr {double([[$inst getBBox] xMin]) / $dbu}]
    expr {$x > $centre_low && $x < $centre_high ? $inst : [continue]}
  }]
  set each [expr {[dict get $options --centre-mw] * 1e-3 / [llength $centre_taps]}]
  foreach inst $centre_taps {
    psm::set_inst_power $inst [sta::cmd_scene] $each
  }
  puts [format "grid drop: %.2f mW spread over %d taps of the centre" [dict get $options --centre-mw] [llength $centre_taps]]
} else {
  set stream [open [expr {[dict get $options --power] != "" ? [dict get $options --power] : "$out/cells.power.tsv"}]]
  set powers [split [string trim [read $stream]] "\n"]
  close $stream
  set total 0.0
  foreach line $powers {
    set total [expr {$total + [lindex [split $line \t] 1]}]
  }
  set scale [expr {[dict get $options --cell-mw] * 1e-3 / $total}]
  foreach line $powers {
    lassign [split $line \t] name watts
    psm::set_inst_power [$block findInst $name] [sta::cmd_scene] [expr {$watts * $scale}]
  }
  puts [format "grid drop: %d cells draw %.2f mW at default activity, scaled by %.3f to %.2f mW" \
    [llength $powers] [expr {$total * 1e3}] $scale [dict get $options --cell-mw]]
}

# Read the bump points as {layer x y} per net.
proc bump_points { path } {
  set points [dict create]
  set net ""
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^sources\.(\w+)} $line -> name] } {
      set net $name
    } elseif { $net != "" && [regexp {\["(\w+)", *([-0-9.]+), *([-0-9.]+)\]} $line -> layer x y] } {
      dict lappend points $net [list $layer $x $y]
    }
  }
  close $stream
  return $points
}

# Turn each point into a square as wide as the strap under it, as
# sign-off does.
proc source_boxes { net points } {
  global dbu tech
  set boxes {}
  foreach point $points {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set under ""
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] == $layer
             && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax] } {
          set under $box
          break
        }
      }
      if { $under != "" } {
        break
      }
    }
    if { $under == "" } {
      puts "FAIL: grid drop: [$net getName] has no $layer wire under ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
      exit 1
    }
    set width [expr {min([$under xMax] - [$under xMin], [$under yMax] - [$under yMin])}]
    set left [expr {min(max($x - $width / 2, [$under xMin]), [$under xMax] - $width)}]
    set low [expr {min(max($y - $width / 2, [$under yMin]), [$under yMax] - $width)}]
    lappend boxes [list [$tech findLayer $layer] $left $low [expr {$left + $width}] [expr {$low + $width}]]
  }
  return $boxes
}

# solve each rail with the bumps as its only sources
set points [bump_points [dict get $options --bumps]]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set boxes [source_boxes $net [dict get $points $name]]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if { $port == "" } {
    set port [odb::dbBTerm_create $net grid_drop_source]
  }
  set pin [odb::dbBPin_create $port]
  foreach box $boxes {
    odb::dbBox_create $pin {*}$box
  }
  $pin setPlacementStatus FIRM
  puts "grid drop: $name fed at [llength $boxes] points"
  analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv
}

# Return the region of a point or an instance, for the table.
proc region_of { name x } {
  global centre_low centre_high
  if { [regexp {^u_slice_(\d+)$} $name -> index] } {
    return "slice $index"
  }
  if { $x > $centre_low && $x < $centre_high } {
    return centre
  }
  return [expr {$x <= $centre_low ? "west channels" : "east channels"}]
}

# worst drop per region
set regions {centre {west half} {east half} {west channels} {east channels} {slice 0} {slice 1} {slice 2} {slice 3} {slice 4} {slice 5} {slice 6} {slice 7}}
set worst [dict create]
foreach name {VDD VSS} {
  set stream [open $out/$name.voltage.csv]
  gets $stream
  while { [gets $stream line] >= 0 } {
    lassign [split $line ,] instance terminal layer x y voltage
    set instance [string map {\\ {}} $instance]
    set drop [expr {$name == "VDD" ? $volts - $voltage : $voltage}]
    set region [region_of $instance $x]
    set half [expr {$region == "centre" ? "" : [regexp {west|slice [0-3]} $region] ? "west half" : "east half"}]
    foreach key [list [list $name $region] [list $name $half]] {
      if { ![dict exists $worst $key] || $drop > [lindex [dict get $worst $key] 0] } {
        dict set worst $key [list $drop $instance $x $y]
      }
    }
  }
  close $stream
}
set table [open $out/regions.txt w]
foreach stream [list stdout $table] {
  puts $stream [format "%-14s %9s %7s %9s %7s  %s" region "VDD mV" "VDD %" "VSS mV" "VSS %" "worst VDD at"]
  foreach region $regions {
    set row [format "%-14s" $region]
    foreach name {VDD VSS} {
      if { [dict exists $worst [list $name $region]] } {
        set drop [lindex [dict get $worst [list $name $region]] 0]
        append row [format " %9.2f %7.3f" [expr {$drop * 1e3}] [expr {100 * $drop / $volts}]]
      } else {
        append row [format " %9s %7s" - -]
      }
    }
    if { [dict exists $worst [list VDD $region]] } {
      lassign [dict get $worst [list VDD $region]] drop instance x y
      append row [format "  %s (%s, %s)" $instance $x $y]
    }
    puts $stream $row
  }
}
close $table
puts "grid drop: table in $out/regions.txt"
