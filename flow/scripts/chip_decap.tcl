# Decap cells

# Fill the free row space with decaps
# They go in before detailed routing, so that the router keeps its Metal1 clear
# of them. Five sites stay free on each side of every run of cells, so that
# any stretch of row between two decaps has room for a hold repair's delay
# cell (nine sites) and for cells that the ECO rounds widen. The decaps are
# locked, so that the ECO's filler removal and its legalizer leave them.
proc insert_decaps { reserve } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set decaps {}
  foreach name {sg13g2_decap_8 sg13g2_decap_4} {
    set master [$db findMaster $name]
    lappend decaps $master [expr { [$master getWidth] / [[$master getSite] getWidth] }]
  }

  # Collect the cells of each row
  set cells [dict create]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isCore] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
  }

  # Fill each gap, less the reserve beside its cells
  set count [dict create sg13g2_decap_8 0 sg13g2_decap_4 0]
  set area 0.0
  set total 0
  foreach row [$block getRows] {
    set site [[$row getSite] getWidth]
    set box [$row getBBox]
    set row_y [lindex [$row getOrigin] 1]
    set taken {}
    if { [dict exists $cells $row_y] } {
      foreach interval [dict get $cells $row_y] {
        if { [lindex $interval 1] > [$box xMin] && [lindex $interval 0] < [$box xMax] } {
          lappend taken $interval
        }
      }
    }
    set taken [lsort -integer -index 0 $taken]
    lappend taken [list [$box xMax] [$box xMax]]
    set start [$box xMin]
    set left 0
    foreach interval $taken {
      lassign $interval cell_x1 cell_x2
      set right [expr { $cell_x1 < [$box xMax] ? $reserve : 0 }]
      set x [expr { $start + $left * $site }]
      set sites [expr { ($cell_x1 - $x) / $site - $right }]

      # Pack the widest decaps first
      foreach {master width} $decaps {
        while { $sites >= $width } {
          set inst [odb::dbInst_create $block $master "decap_$total"]
          $inst setOrient [$row getOrient]
          $inst setLocation $x $row_y
          $inst setPlacementStatus LOCKED
          dict incr count [$master getName]
          incr total
          set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
          incr x [expr { $width * $site }]
          incr sites -$width
        }
      }
      set start [expr { max($start, $cell_x2) }]
      set left $reserve
    }
  }

  # Join their supplies
  global_connect

  # Report the count and area
  set microns [$block getDbUnitsPerMicron]
  puts [format "Decaps: %d sg13g2_decap_8 and %d sg13g2_decap_4, %.0f um2" \
    [dict get $count sg13g2_decap_8] [dict get $count sg13g2_decap_4] [expr { $area / $microns / $microns }]]
}

insert_decaps 5
