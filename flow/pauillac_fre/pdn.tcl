# Top power grid

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps
# The rails reach M6 through M5 straps, because a via stack from M2 to M7
# would cut through the M6 straps of the other rail.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 and M7 straps
# M6 is the only horizontal layer for the top's buses over the slices. A
# pair of M6 straps stands just under each of the slices' pin lines (the
# egress line at 44.900 um, the ingress line at 152.988 um), and the lines
# were placed 0.1 um clear of them. Over the slices the M7 straps stop short
# of each pin line (pdn_pin_gaps.tcl, after pdngen), which lets the router
# reach every pin. Moving the M6 straps midway between the lines (offset
# 6.54 um) was not needed for that, and the grid's drop over the slices
# went from 6.8 to 14.3 mV in the same analysis. Why was not found; at
# that offset the M6 straps nearest a slice's ends stand about 6 um in from
# them, against under 1.5 um here (runs: Gaps in the top's M7 straps).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# M8 and M9 mesh
# Each rail has an M9 strap every 10 um, so that every fifth one runs under
# a row of its bumps (VDD at x = 36.7 um and VSS at 11.7 um, then every
# 50 um). Straps on the bump pitch alone would meet their own rail's M8
# only under the bumps. M8 needs no bump alignment and is as dense as its
# 1 um spacing allows, for the sheet resistance of the mesh.
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 1.7

# connections
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the V6 and V8 cut spacing, so these take set pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M5 straps joined to the M6 straps above them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells fre_slice
add_pdn_connect -grid slices -layers {M5 M6}

# register file
# It draws 8 mA a rail on M4 rails 8.2 um long, which the core's straps
# cross at two points each, so it gets denser straps of its own from M5 up
# to the M8 mesh. The core's M5 to M7 straps stop at its halo.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_stripe -grid regfile -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid regfile -layer M7 -width 0.544 -spacing 0.128 -pitch 2.16 -offset 0.5
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid regfile -layers {M7 M8}
