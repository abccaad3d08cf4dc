read_db $::env(LAYOUT_ODB)

# full view
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if { [info exists ::env(LAYOUT_ROUTED)] } {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
}

# highlighted cells
if { [info exists ::env(LAYOUT_HIGHLIGHT)] } {
  select -type Inst -name $::env(LAYOUT_HIGHLIGHT) -highlight 0
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr { [$die xMin] / $dbu }] [expr { [$die yMin] / $dbu }] \
  [expr { [$die xMax] / $dbu }] [expr { [$die yMax] / $dbu }]]
set resolution [expr { ([lindex $area 2] - [lindex $area 0]) / 1200.0 }]
save_image -area $area -resolution $resolution $::env(LAYOUT_IMAGE)

# strip view
# At the top the logic is a thin strip under the slices, too fine to see in
# the full view, so its lower edge gets a picture of its own.
if { [info exists ::env(LAYOUT_STRIP_IMAGE)] } {
  set strip [list [lindex $area 0] [lindex $area 1] [lindex $area 2] [expr { [lindex $area 1] + 260.0 }]]
  save_image -area $strip -resolution [expr { $resolution / 2.0 }] $::env(LAYOUT_STRIP_IMAGE)
}
exit
