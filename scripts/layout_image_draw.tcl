# Draw the placement view and save it
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# ROUTING=1 shows the wires of a routed database, with the fill cells hidden
if { [info exists ::env(ROUTING)] && $::env(ROUTING) == 1 } {
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  # show only the layers in LAYERS, for example the top's M6 bands
  if { [info exists ::env(LAYERS)] } {
    gui::set_display_controls "Layers/*" visible false
    foreach layer $::env(LAYERS) {
      gui::set_display_controls "Layers/$layer" visible true
    }
  }
} else {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# size the picture to PIXELS across, 700 unless set
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set pixels [expr {[info exists ::env(PIXELS)] ? $::env(PIXELS) : 700}]
save_image -resolution [expr {$width / double($pixels)}] $::env(PNG)
