# Release 2.0 macro placement

# Release 1.x's macro placement script reads release 1.x's plan anew when
# sourced and is a frozen input, so release 2.0 places the macros here.
source [file join [file dirname [info script]] plan.tcl]

proc place_chip_macros_r2 { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x [um $block [$core xMin]]
  set core_y [um $block [$core yMin]]
  set sizes [plan_sizes $block]
  set macros [dict get $sizes macros]
  set layout [plan_layout $sizes [um $block [$core dx]] [um $block [$core dy]]]
  foreach fault [dict get $layout faults] {
    utl::error FLW 37 "Macro placement: $fault"
  }
  lassign [north_row $sizes $layout] parts north
  puts [format "Macro placement: north row %.2f um of %.2f, passage %.2f um for %d wires, lane channel %.2f um for %d wires" \
    $north [um $block [$core dx]] [dict get $layout passage] [dict get $sizes passage_wires] \
    [dict get $layout lane_channel] [dict get $sizes lane_channel_wires]]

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

place_chip_macros_r2
