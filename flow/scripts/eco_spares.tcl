# Spare cells in the base layers

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
read_db $::env(SPARES_DB)
read_sdc $::env(SPARES_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set plan_only [expr { [info exists ::env(SPARES_PLAN_ONLY)] && $::env(SPARES_PLAN_ONLY) }]

# Cluster contents
# Every cluster holds the library's common gates, one scan flip-flop, a tie
# of each kind for later changes and an antenna diode, which a change in
# metal alone cannot add. The cluster at the framer's word stage holds the
# muxes, ties and decoding gates for a status field of a byte as well.
set common_cells {
  nand2 sg13g2_nand2_1 1
  nor2 sg13g2_nor2_1 1
  inv sg13g2_inv_1 1
  and2 sg13g2_and2_1 1
  or2 sg13g2_or2_1 1
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  mux2 sg13g2_mux2_1 1
  xor2 sg13g2_xor2_1 1
  flop sg13g2_sdfrbpq_1 1
  tiehi sg13g2_tiehi 1
  tielo sg13g2_tielo 1
  diode sg13g2_antennanp 1
}
set stage_cells {
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_1 1
  and2 sg13g2_and2_1 3
  or2 sg13g2_or2_1 3
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  mux2 sg13g2_mux2_1 8
  xor2 sg13g2_xor2_1 1
  flop sg13g2_sdfrbpq_1 1
  tiehi sg13g2_tiehi 4
  tielo sg13g2_tielo 8
  diode sg13g2_antennanp 2
}

# Each tie net feeds at most the library's fanout limit
set tie_fanout 8
set tie_master sg13g2_tielo

# Input pins of a master
proc input_pins { master_name } {
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } {
    fail "no master $master_name"
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Area and size of a cluster
proc cluster_area { contents } {
  set area 0.0
  set cells 0
  set inputs 0
  foreach { function master count } $contents {
    set lib_master [$::db findMaster $master]
    set area [expr { $area + $count * [um [$lib_master getWidth]] * [um [$lib_master getHeight]] }]
    incr cells $count
    incr inputs [expr { $count * [llength [input_pins $master]] }]
  }
  set ties [expr { ($inputs + $::tie_fanout - 1) / $::tie_fanout }]
  set tie [$::db findMaster $::tie_master]
  set area [expr { $area + $ties * [um [$tie getWidth]] * [um [$tie getHeight]] }]
  return [list [expr { $cells + $ties }] $ties $area]
}

# Free room
# Fillers and decaps give way to the spares, so their area, binned on a
# 10 um grid, is the room a cluster can take.
set bin [dbu 10]
set room [dict create]
foreach cell [$block getInsts] {
  if { !([is_filler $cell] || [is_decap $cell]) } {
    continue
  }
  lassign [centre_of $cell] x y
  set key [list [expr { $x / $bin }] [expr { $y / $bin }]]
  set box [$cell getBBox]
  dict incr room $key [expr { [$box getDX] * [$box getDY] }]
}

# Free runs in each row
# A flip-flop needs a run of fill and decap sites as wide as itself, which
# dense logic can lack even where the window's area is free enough.
set row_spans [dict create]
foreach cell [$block getInsts] {
  if { !([is_filler $cell] || [is_decap $cell]) } {
    continue
  }
  set box [$cell getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set runs [dict create]
dict for { row spans } $row_spans {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x1 x2
    if { [llength $merged] > 0 && [lindex $merged end 1] == $x1 } {
      lset merged end 1 $x2
    } else {
      lappend merged [list $x1 $x2]
    }
  }
  dict set runs $row $merged
}
unset row_spans
set flop_width [[$db findMaster sg13g2_sdfrbpq_1] getWidth]

proc longest_run { x y half_x half_y } {
  set longest 0
  dict for { row merged } $::runs {
    if { $row < $y - $half_y || $row > $y + $half_y } {
      continue
    }
    foreach run $merged {
      set x1 [expr { max([lindex $run 0], $x - $half_x) }]
      set x2 [expr { min([lindex $run 1], $x + $half_x) }]
      set longest [expr { max($longest, $x2 - $x1) }]
    }
  }
  return $longest
}

# Macros and their halos
# Rows stop a halo short of every macro and the keep-out, so room only lies
# in the standard-cell area. A window is still held a halo clear of each
# macro, so that no spare stands in a channel mouth by chance.
set halo [dbu 10]
set macro_boxes {}
foreach cell [$block getInsts] {
  if { [[$cell getMaster] isBlock] } {
    set box [$cell getBBox]
    lappend macro_boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps_macro { x1 y1 x2 y2 } {
  foreach box $::macro_boxes {
    lassign $box bx1 by1 bx2 by2
    if { $x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1 } {
      return 1
    }
  }
  return 0
}

proc room_in { x y half_x half_y } {
  set total 0
  for { set bx [expr { ($x - $half_x) / $::bin }] } { $bx <= ($x + $half_x) / $::bin } { incr bx } {
    for { set by [expr { ($y - $half_y) / $::bin }] } { $by <= ($y + $half_y) / $::bin } { incr by } {
      if { [dict exists $::room [list $bx $by]] } {
        incr total [dict get $::room [list $bx $by]]
      }
    }
  }
  return [expr { $total / double([$::block getDbUnitsPerMicron]) ** 2 }]
}

# Find a cluster's window
# The nearest place to the grid point, within a third of the pitch, whose
# window holds twice the cluster's area in fillers and decaps, a run as wide
# as a flip-flop, and keeps clear of macros, halos and the keep-out.
proc find_window { x y area half_x half_y reach } {
  set step [dbu 5]
  set best ""
  for { set dx -$reach } { $dx <= $reach } { incr dx $step } {
    for { set dy -$reach } { $dy <= $reach } { incr dy $step } {
      set distance [expr { abs($dx) + abs($dy) }]
      if { $best ne "" && $distance >= [lindex $best 2] } {
        continue
      }
      set cx [expr { $x + $dx }]
      set cy [expr { $y + $dy }]
      if { [overlaps_macro [expr { $cx - $half_x }] [expr { $cy - $half_y }] [expr { $cx + $half_x }] [expr { $cy + $half_y }]] } {
        continue
      }
      if { [room_in $cx $cy $half_x $half_y] < 2.0 * $area } {
        continue
      }
      if { [longest_run $cx $cy $half_x $half_y] < $::flop_width } {
        continue
      }
      set best [list $cx $cy $distance]
    }
  }
  return $best
}

# The grid
# One grid point stands on the framer's word stage, and the others follow
# at the pitch over the whole core.
set stage_flops {}
for { set bit 8 } { $bit < 16 } { incr bit } {
  lappend stage_flops [inst "u_output_framer.stage_word\\\[$bit\\\]\$_DFFE_PN0P_"]
}
set sum_x 0
set sum_y 0
foreach cell $stage_flops {
  lassign [centre_of $cell] x y
  incr sum_x $x
  incr sum_y $y
}
set stage_x [expr { $sum_x / [llength $stage_flops] }]
set stage_y [expr { $sum_y / [llength $stage_flops] }]
set pitch [dbu $::env(SPARE_PITCH)]
set core [$block getCoreArea]
set first_x [expr { $stage_x - (($stage_x - [$core xMin]) / $pitch) * $pitch }]
set first_y [expr { $stage_y - (($stage_y - [$core yMin]) / $pitch) * $pitch }]
puts [format "ECO: grid of %.1f um from the word stage at %.1f %.1f um" [um $pitch] [um $stage_x] [um $stage_y]]

lassign [cluster_area $common_cells] common_count common_ties common_area
lassign [cluster_area $stage_cells] stage_count stage_ties stage_area
# A window is four times its cluster's area, five to three
proc window_half { area } {
  set width [expr { sqrt(4.0 * $area * 5.0 / 3.0) }]
  return [list [dbu [expr { $width / 2 }]] [dbu [expr { $width * 0.3 }]]]
}
set reach [expr { $pitch / 3 }]
set clusters {}
set skipped 0
for { set y $first_y } { $y < [$core yMax] } { incr y $pitch } {
  for { set x $first_x } { $x < [$core xMax] } { incr x $pitch } {
    set at_stage [expr { $x == $stage_x && $y == $stage_y }]
    set area [expr { $at_stage ? $stage_area : $common_area }]
    lassign [window_half $area] half_x half_y
    set window [find_window $x $y $area $half_x $half_y $reach]
    if { $window eq "" } {
      incr skipped
      continue
    }
    lappend clusters [list [lindex $window 0] [lindex $window 1] $at_stage $x $y $half_x $half_y]
  }
}
set stage_clusters [llength [lsearch -all -index 2 $clusters 1]]
if { $stage_clusters != 1 } {
  fail "the word stage's grid point has no room for its cluster"
}

# Report the plan
set planned_cells [expr { ([llength $clusters] - 1) * $common_count + $stage_count }]
puts "ECO: [llength $clusters] clusters on the grid, $skipped grid points on macros or without room"
puts [format "ECO: %d spare cells planned, %d in a common cluster (%d ties) of %.1f um2, %d at the stage (%d ties) of %.1f um2" \
  $planned_cells $common_count $common_ties $common_area $stage_count $stage_ties $stage_area]
set index 0
foreach cluster $clusters {
  lassign $cluster x y at_stage grid_x grid_y
  puts [format "ECO: cluster spare_%02d at %.1f %.1f um%s, grid point %.1f %.1f um" $index [um $x] [um $y] \
    [expr { $at_stage ? " (word stage)" : "" }] [um $grid_x] [um $grid_y]]
  incr index
}
if { $plan_only } {
  exit 0
}

set start_cells [record_cells]
puts "ECO: [dict size $start_cells] cells to keep in place"
extract_wires spares_before
report_slack before

global_route -start_incremental

# Clear a cluster's window
set ::cleared [dict create]
proc clear_window { x y half_x half_y } {
  foreach cell [$::block getInsts] {
    if { !([is_filler $cell] || [is_decap $cell]) } {
      continue
    }
    set box [$cell getBBox]
    if { [$box xMax] < $x - $half_x || [$box xMin] > $x + $half_x || [$box yMax] < $y - $half_y || [$box yMin] > $y + $half_y } {
      continue
    }
    dict incr ::cleared [[$cell getMaster] getName]
    odb::dbInst_destroy $cell
  }
}

# Build a cluster
# Every input goes to a tie-low net of the cluster, at most eight pins to
# a net. Outputs stay open. A spare tie's output still gets a net of its
# own with no load, so that the netlist holds the tie, and a change in metal
# reads the tie by joining that net. The flip-flop's clock, scan enable,
# reset and data are tied like any other input, so it stands outside the
# chains.
set ::new_cells {}
set ::anchors [dict create]
set ::tie_nets {}
proc add_spare { name master x y } {
  set lib_master [$::db findMaster $master]
  set cell [odb::dbInst_create $::block $lib_master $name]
  if { $cell eq "NULL" } {
    fail "instance $name exists already"
  }
  $cell setLocation [expr { $x - [$lib_master getWidth] / 2 }] [expr { $y - [$lib_master getHeight] / 2 }]
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
  dict set ::anchors $cell [list $x $y]
  return $cell
}

proc build_cluster { prefix contents x y } {
  set pins {}
  foreach { function master count } $contents {
    for { set n 0 } { $n < $count } { incr n } {
      set cell [add_spare "${prefix}_${function}$n" $master $x $y]
      foreach pin [input_pins $master] {
        lappend pins [$cell findITerm $pin]
      }
      if { $function in {tiehi tielo} } {
        set net [odb::dbNet_create $::block "${prefix}_${function}${n}_out"]
        [$cell findITerm [expr { $function eq "tiehi" ? "L_HI" : "L_LO" }]] connect $net
      }
    }
  }
  set tie_index 0
  for { set first 0 } { $first < [llength $pins] } { incr first $::tie_fanout } {
    set net [odb::dbNet_create $::block "${prefix}_low$tie_index"]
    if { $net eq "NULL" } {
      fail "net ${prefix}_low$tie_index exists already"
    }
    set tie [add_spare "${prefix}_tie$tie_index" $::tie_master $x $y]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $pins $first [expr { $first + $::tie_fanout - 1 }]] {
      $iterm connect $net
    }
    lappend ::tie_nets $net
    incr tie_index
  }
}

set index 0
foreach cluster $clusters {
  lassign $cluster x y at_stage grid_x grid_y half_x half_y
  set prefix [format "spare_%02d" $index]
  clear_window $x $y $half_x $half_y
  build_cluster $prefix [expr { $at_stage ? $stage_cells : $common_cells }] $x $y
  incr index
}
if { [llength $::new_cells] != $planned_cells } {
  fail "[llength $::new_cells] spare cells built against $planned_cells planned"
}
dict for { master cleared_cells } $::cleared {
  puts "ECO: $cleared_cells $master cells gave up their sites"
}

# Take out the fill cells
# A window's room comes in gaps between logic cells, too narrow for a
# flip-flop in places, so the legalizer gets every fill site of the chip.
# The fill goes back after routing. Decaps outside the windows stay.
set fill_cells 0
foreach cell [$block getInsts] {
  if { [is_filler $cell] } {
    odb::dbInst_destroy $cell
    incr fill_cells
  }
}
puts "ECO: $fill_cells fill cells taken out until the spares are placed"

# Legalize the spares alone
# Every other cell is locked for the legalizer and set back after it.
set statuses [dict create]
foreach cell [$block getInsts] {
  if { [lsearch -exact $::new_cells $cell] >= 0 } {
    continue
  }
  set placement_status [$cell getPlacementStatus]
  if { $placement_status in {PLACED FIRM} } {
    dict set statuses [$cell getName] $placement_status
    $cell setPlacementStatus LOCKED
  }
}
detailed_placement
dict for { name placement_status } $statuses {
  [$block findInst $name] setPlacementStatus $placement_status
}
set farthest 0
foreach cell $::new_cells {
  lassign [dict get $::anchors $cell] x y
  lassign [centre_of $cell] cx cy
  set moved [expr { abs($cx - $x) + abs($cy - $y) }]
  set farthest [expr { max($farthest, $moved) }]
}
puts [format "ECO: spares legalized within %.1f um of their cluster centres" [um $farthest]]
if { $farthest > [dbu 60] } {
  fail "a spare stands more than 60 um from its cluster"
}

# Route the tie nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_spares_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)

# Fill again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_wires spares_after
report_slack after
check_cells $start_cells

# Count the spares by master
set counts [dict create]
foreach cell $::new_cells {
  dict incr counts [[$cell getMaster] getName]
}
dict for { master count } $counts {
  puts "ECO: spare $master $count"
}
puts "ECO: [llength $::new_cells] spare cells in [llength $clusters] clusters, [llength $::tie_nets] tie nets"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

check_chains $::env(SPARES_CHAINS) $::env(SPARES_LANE_CHAINS)
puts "ECO: done"
