# Picture of the link stall change

# Read the views and the final layout
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show the cells alone, the change's new cells highlighted
# Highlighting needs the GUI's session, so the script runs under -gui on an
# offscreen display, and exits when the picture is written or the script
# stops.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach pattern $::env(PICTURE_HIGHLIGHT) {
  select -type Inst -name $pattern -highlight 0
}

# Write the area at a fixed width
set area $::env(PICTURE_AREA)
set width_um [expr { double([lindex $area 2] - [lindex $area 0]) }]
save_image -area $area -resolution [expr { $width_um / $::env(PICTURE_PIXELS) }] $::env(PICTURE_PNG)
exit
