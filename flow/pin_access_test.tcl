# Top-layer pin access on one slice view

# Builds a small top around one slice of the given abstract, standing as in
# the strip (0.576 um up, R0 or mirrored), with the top's M6 and M7 straps,
# and joins every top-layer pin of the slice to a port on the north or
# south edge of the die. The global and detailed routers then show whether
# the top reaches the pins: the run fails on any routing violation or
# unrouted pin. Every net here climbs to M7 and runs the die's full height,
# a harder escape than the top's, where most nets turn onto M6 within the
# slice's height.
set platform $::env(PLATFORM_DIR)
set slice_lef $::env(SLICE_LEF)
set orientation $::env(SLICE_ORIENT)
set work $::env(TEST_DIR)
file mkdir $work

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $slice_lef

# create the block
set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip pin_access_test]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster fre_slice]
set slice_width [$master getWidth]
set die_width [expr {int($slice_width + round(20.0 * $dbu))}]

set slice [odb::dbInst_create $block $master u_slice]
$slice setOrient $orientation
$slice setLocation 0 0
set box [$slice getBBox]
$slice setLocation [expr {round(10.0 * $dbu) - [$box xMin]}] [expr {round(0.576 * $dbu) - [$box yMin]}]
$slice setPlacementStatus FIRM
set box [$slice getBBox]
puts "Slice at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] in $orientation."

# join each top-layer pin to a port
set m5 [$tech findLayer M5]
set joined 0
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] != "SIGNAL" } {
    continue
  }
  set on_m5 0
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      if { [$geometry getTechLayer] == $m5 } {
        set on_m5 1
      }
    }
  }
  if { !$on_m5 } {
    continue
  }
  set name [$mterm getName]
  set net [odb::dbNet_create $block "n_$name"]
  odb::dbITerm_connect [$slice findITerm $name] $net
  set port [odb::dbBTerm_create $net "p_$name"]
  $port setIoType [expr {[$mterm getIoType] == "INPUT" ? "INPUT" : "OUTPUT"}]
  incr joined
}
puts "Joined $joined top-layer pins."

# rows and tracks for the routers
$block setDieArea [odb::new_Rect 0 0 [expr {int($die_width)}] [expr {int(round(197.7 * $dbu))}]]
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if { [$candidate getName] == "asap7sc7p5t" } {
      set site $candidate
    }
  }
}
set row_height [$site getHeight]
set site_count [expr {$die_width / [$site getWidth]}]
for { set row 0 } { (0.54 * $dbu) + ($row + 1) * $row_height <= 197.16 * $dbu } { incr row } {
  odb::dbRow_create $block ROW_$row $site 0 [expr {int(round(0.54 * $dbu)) + $row * $row_height}] \
    [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL $site_count [$site getWidth]
}
$block setCoreArea [odb::new_Rect 0 [expr {int(round(0.54 * $dbu))}] [expr {int($die_width)}] [expr {int(round(197.16 * $dbu))}]]
source $platform/openRoad/make_tracks.tcl

# the top's M6 and M7 straps over the slice, as in the top's grid
# The M7 straps cross the pin lines, and a pin under one can't take an M7
# drop there, so over the slices they stop PDN_PIN_GAP um short of each line
# (pdn_pin_gaps.tcl; runs: First detailed route of the top).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
define_pdn_grid -name slices -voltage_domains CORE -macro -cells fre_slice
add_pdn_connect -grid slices -layers {M5 M6}
pdngen
source [file join [file dirname [info script]] pauillac_fre pdn_pin_gaps.tcl]

# ports on the north and south edges, M7, clear of the straps' ends
place_pins -hor_layers M6 -ver_layers M7 -exclude left:* -exclude right:*
set_routing_layers -signal M2-M7
# The global route overflows once the M7 straps are in, so the detailed
# router is let run to show where.
global_route -verbose -allow_congestion
detailed_route -output_drc $work/route_drc.rpt -verbose 1 {*}[expr {[info exists ::env(END_ITERATION)] ? [list -droute_end_iter $::env(END_ITERATION)] : {}}]
set violations [detailed_route_num_drvs]
puts "Detailed route violations: $violations"
write_db $work/pin_access_test.odb
if { $violations > 0 } {
  error "the router left $violations violations"
}
