# Release 2.0 grid in the channels

source [file join [file dirname [info script]] plan.tcl]

# Via stacks to the rails
# Those are the grid's vias below TopMetal2, whose pads on Metal2 and
# Metal4 close vertical tracks.
proc rail_vias { net } {
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getTechVia]
      if { $via eq "NULL" } {
        set via [$sbox getBlockVia]
      }
      if { [[$via getTopLayer] getName] eq "TopMetal2" } {
        continue
      }
      lappend vias $sbox
    }
  }
  return $vias
}

proc inside { sbox box } {
  lassign $box x1 y1 x2 y2
  set x [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }]
  set y [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
  return [expr { $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2 }]
}

# Clear the channels of via stacks
# The rows of the lane channel, of its mouth under the lanes' halos and of
# the crossbar gap beside the banks end at macro halos, so in each of these
# every supply net keeps a column of stacks at each edge, which feed their
# rails, and the other columns pass over without one. The bank channels' rails run on
# through the gap into both bank columns and are fed there too.
proc channel_zones { block } {
  set boxes [macro_boxes $block]
  set lanes_y [expr { min([[dict get $boxes lane0] yMin], [[dict get $boxes lane1] yMin]) }]
  set lane_x1 [expr { max([[dict get $boxes lane0] xMax], [[dict get $boxes lane2] xMax]) }]
  set lane_x2 [expr { min([[dict get $boxes lane1] xMin], [[dict get $boxes lane3] xMin]) }]
  set column_top [expr { max([[dict get $boxes bank0] yMax], [[dict get $boxes bank4] yMax]) }]
  set column_bottom [expr { min([[dict get $boxes bank3] yMin], [[dict get $boxes bank7] yMin]) }]
  set gap_x1 [[dict get $boxes bank0] xMax]
  set gap_x2 [[dict get $boxes bank4] xMin]
  return [list \
    "lane channel" edge [list $lane_x1 $lanes_y $lane_x2 [[$block getCoreArea] yMax]] \
    "crossbar gap" edge [list $gap_x1 $column_bottom $gap_x2 $column_top] \
    "lane channel's mouth" edge [list $lane_x1 $column_top $lane_x2 $lanes_y]]
}

proc near_kept { x kept_x column } {
  foreach kept $kept_x {
    if { abs($x - $kept) <= $column } {
      return 1
    }
  }
  return 0
}

proc clear_channel_vias { } {
  set block [ord::get_db_block]
  set column [expr { round(2.0 * [$block getDbUnitsPerMicron]) }]
  foreach { zone mode box } [channel_zones $block] {
    lassign $box x1 y1 x2 y2
    foreach net_name {VDD VSS} {
      set vias {}
      foreach sbox [rail_vias [$block findNet $net_name]] {
        if { [inside $sbox $box] } {
          lappend vias $sbox
        }
      }

      # Keep a full column at each edge
      # A column in a halo reaches the bank channels' rails alone, so the
      # columns kept are the westmost and the eastmost of those that reach
      # the most rails, and each rail is fed from both of its ends.
      set kept_x {}
      if { $mode eq "edge" } {
        set columns [dict create]
        foreach sbox $vias {
          dict incr columns [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }]
        }
        set fullest 0
        dict for { x count } $columns {
          set fullest [expr { max($fullest, $count) }]
        }
        set full {}
        dict for { x count } $columns {
          if { $count >= 0.9 * $fullest } {
            lappend full $x
          }
        }
        if { [llength $full] == 0 } {
          utl::error FLW 38 "Grid: no $net_name via stack in the $zone"
        }
        set full [lsort -integer $full]
        set kept_x [lsort -unique [list [lindex $full 0] [lindex $full end]]]
      }
      set kept 0
      set removed 0
      foreach sbox $vias {
        set x [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }]
        if { [near_kept $x $kept_x $column] } {
          incr kept
          continue
        }
        odb::dbSBox_destroy $sbox
        incr removed
      }
      # Take out the stacks' own pads
      # Each stack leaves a short patch of metal on each layer between its
      # cuts, which would stand alone once its cuts are gone.
      set pads 0
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
          if { [$sbox isVia] || ![inside $sbox $box] } {
            continue
          }
          if { [[$sbox getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5} } {
            continue
          }
          if { [$sbox getDX] > $column || [$sbox getDY] > $column } {
            continue
          }
          set x [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }]
          if { [near_kept $x $kept_x $column] } {
            continue
          }
          odb::dbSBox_destroy $sbox
          incr pads
        }
      }
      puts [format "Grid: %s in the %s keeps %d vias%s and loses %d and %d pads" $net_name $zone $kept \
        [expr { [llength $kept_x] == 0 ? "" : " at x [join [lmap x $kept_x {format %.2f [um $block $x]}] { and }] um" }] $removed $pads]
    }
  }
}

clear_channel_vias
