# Standard cell area of a netlist

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set area 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isCore] } {
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
    incr count
  }
}

set file [open $::env(AREA_FILE) w]
puts $file [format "cells %d\ncell_area_um2 %.1f" $count $area]
close $file
puts [format "Cell area of %s: %d cells, %.1f um2" [$block getName] $count $area]
