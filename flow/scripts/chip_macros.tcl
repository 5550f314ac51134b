# Macro placement

source [file join [file dirname [info script]] chip_plan.tcl]

proc place_chip_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x [um $block [$core xMin]]
  set core_y [um $block [$core yMin]]
  set width [um $block [$core dx]]
  set height [um $block [$core dy]]
  set sizes [plan_sizes $block]
  set macros [dict get $sizes macros]
  set layout [plan_layout $sizes $width $height]
  foreach fault [dict get $layout faults] {
    utl::warn FLW 10 "Macro placement: $fault"
  }
  puts [format "Macro placement: passage %.2f um for %d wires, lane channel %.2f um for %d wires, %d tracks closed a strap" \
    [dict get $layout passage] [dict get $sizes passage_wires] [dict get $layout lane_channel] \
    [dict get $sizes lane_channel_wires] [dict get $sizes strap_tracks]]

  foreach {role x y orientation} [dict get $layout places] {
    if { [regexp {^lane(\d+)$} $role -> index] } {
      set inst [lindex [dict get $macros lanes] $index]
    } else {
      set inst [dict get $macros $role]
    }
    set location [list [expr { $core_x + $x }] [expr { $core_y + $y }]]
    place_macro -macro_name [$inst getName] -location $location -orientation $orientation
    $inst setPlacementStatus LOCKED
    puts [format "Macro placement: %-8s %-50s %8.2f %8.2f %s" $role [$inst getName] {*}$location $orientation]
  }
}

place_chip_macros
