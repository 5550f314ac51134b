# Layout picture

# Read the views and the final layout
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Write the picture at a fixed width
set die [ord::get_die_area]
set width_um [expr {[lindex $die 2] - [lindex $die 0]}]
save_image -resolution [expr {$width_um / $::env(PICTURE_PIXELS)}] $::env(PICTURE_PNG)
