# Release 2.0 placement summary

source [file join [file dirname [info script]] .. placement_report.tcl]
source [file join [file dirname [info script]] plan.tcl]

proc centre_um { inst } {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Check the legalized spares and read stages
# A spare more than 60 um from its cluster's point, or from a larger
# cluster's point by as much more as the square root of its cells over a
# common cluster's, a field tie more than
# 10 um from its pair, or a region member outside its box stops the flow.
proc check_spares { } {
  set block [ord::get_db_block]
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^(spare_\d+)_} [$inst getName] -> prefix] } {
      dict lappend clusters $prefix $inst
    }
  }
  set anchors [dict create]
  set plan [open $::env(RESULTS_DIR)/spare_clusters.txt]
  foreach line [split [string trim [read $plan]] "\n"] {
    lassign $line prefix cells x y
    dict set anchors $prefix [list $x $y]
  }
  close $plan
  set smallest ""
  dict for { prefix cells } $clusters {
    if { $smallest eq "" || [llength $cells] < $smallest } {
      set smallest [llength $cells]
    }
  }
  set over 0
  dict for { prefix cells } $clusters {
    lassign [dict get $anchors $prefix] mid_x mid_y
    set reach [expr { 60.0 * sqrt(double([llength $cells]) / $smallest) }]
    set farthest 0.0
    set worst ""
    foreach cell $cells {
      lassign [centre_um $cell] x y
      set distance [expr { abs($x - $mid_x) + abs($y - $mid_y) }]
      if { $distance > $farthest } {
        set farthest $distance
        set worst [$cell getName]
      }
    }
    if { $farthest > $reach || [llength $cells] > $smallest } {
      puts [format "Spares: %s of %d cells within %.1f um of its point, %.1f allowed, the farthest %s" \
        $prefix [llength $cells] $farthest $reach $worst]
    }
    if { $farthest > $reach } {
      incr over
    }
  }
  puts "Spares: [dict size $clusters] clusters, $over beyond their reach"
  if { $over > 0 } {
    utl::error FLW 47 "Spares: $over clusters spread beyond their reach"
  }

  set stage ""
  foreach inst [$block getInsts] {
    if { [regexp {^(spare_\d+)_mux2} [$inst getName] -> prefix] && [$block findInst ${prefix}_mux27] ne "NULL" } {
      set stage $prefix
      break
    }
  }
  dict for { bit tie } [field_ties $block] {
    set other [expr { [[$tie getMaster] getName] eq "sg13g2_tiehi" ? "tielo" : "tiehi" }]
    set partner [$block findInst "${stage}_${other}$bit"]
    lassign [centre_um $tie] x1 y1
    lassign [centre_um $partner] x2 y2
    set distance [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
    puts [format "Spares: field bit %d at %.1f %.1f um, its pair %s %.1f um away" $bit $x1 $y1 [$partner getName] $distance]
    if { $distance > 10.0 } {
      utl::error FLW 48 "Spares: field bit $bit stands $distance um from its pair"
    }
  }

  foreach group [$block getGroups] {
    set region [$group getRegion]
    if { $region eq "NULL" } {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set outside 0
    foreach inst [$group getInsts] {
      set cell [$inst getBBox]
      if { [$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax] } {
        incr outside
      }
    }
    puts "Placement: $outside of [llength [$group getInsts]] registers of [$group getName] outside its region"
    if { $outside > 0 } {
      utl::error FLW 49 "Placement: registers of [$group getName] outside its region"
    }
  }
}

check_spares

# Lift the placement blockages
# The passage's and the lane channel entry's blockages kept global placement
# out. The passage has no rows, decaps and repairs may use the entry's rows
# from here on, and the GDS fill takes a hard blockage for the keep-out, so
# only the keep-out's blockage stays.
proc lift_placement_blockages { } {
  set block [ord::get_db_block]
  lassign [keepout_box $block] x1 y1 x2 y2
  set lifted 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$box xMin] == $x1 && [$box yMin] == $y1 && [$box xMax] == $x2 && [$box yMax] == $y2 } {
      continue
    }
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
  if { $lifted != 2 } {
    utl::error FLW 50 "Placement: $lifted blockages besides the keep-out, the passage's and the entry's expected"
  }
  puts "Placement: the passage's and the entry's blockages lifted"
}

lift_placement_blockages
