# Release 2.0 scan chains, read stages and spare clusters

source [file join [file dirname [info script]] .. scan_stitch.tcl]
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Bring region members into their box
# Global placement may leave a member outside its region, and the
# legalizer then keeps it where it is.
proc clamp_regions { } {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if { $region eq "NULL" } {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set moved 0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      set new_x [expr { min(max($x, [$box xMin]), [$box xMax] - [$master getWidth]) }]
      set new_y [expr { min(max($y, [$box yMin]), [$box yMax] - [$master getHeight]) }]
      if { $new_x != $x || $new_y != $y } {
        $inst setLocation $new_x $new_y
        incr moved
      }
    }
    puts "Placement: $moved of [llength [$group getInsts]] registers of [$group getName] brought into its region"
  }
}

# Take the placer's buffers off the read stages
# Timing-driven global placement buffers nets as it goes, and its buffers
# join no region. On the return stages they formed chains of up to twenty
# buffers that wound through the region. Buffers, and pairs of inverters,
# that lie wholly between members of the return stages' and the station
# outputs' regions are taken out; the design repair after placement
# buffers those nets again.
proc unbuffer_read_stages { } {
  set block [ord::get_db_block]
  set members [dict create]
  foreach group [$block getGroups] {
    if { [regexp {^(return_|station_out_)} [$group getName]] } {
      foreach inst [$group getInsts] {
        dict set members [$inst getId] 1
      }
    }
  }
  # Buffers reached from the members through buffers only
  set chain [dict create]
  set front [dict keys $members]
  while { [llength $front] } {
    set next {}
    foreach id $front {
      set inst [odb::dbInst_getInst $block $id]
      foreach output [$inst getITerms] {
        if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          set load [$iterm getInst]
          if { [$iterm isInputSignal] && [string match rebuffer* [$load getName]]
               && [regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]] && ![dict exists $chain [$load getId]] } {
            dict set chain [$load getId] 1
            lappend next [$load getId]
          }
        }
      }
    }
    set front $next
  }
  # Keep only those whose loads are all members or such buffers
  set changed 1
  while { $changed } {
    set changed 0
    foreach id [dict keys $chain] {
      set inst [odb::dbInst_getInst $block $id]
      set net [[output_of $inst] getNet]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if { [$iterm isInputSignal] && ![dict exists $members [$load getId]] && ![dict exists $chain [$load getId]] } {
          dict unset chain $id
          set changed 1
          break
        }
      }
    }
  }
  # Pairs of inverters go first: the second one's loads move to the first
  # one's input net
  set pairs 0
  foreach id [dict keys $chain] {
    if { ![dict exists $chain $id] } {
      continue
    }
    set first [odb::dbInst_getInst $block $id]
    if { ![string match sg13g2_inv_* [[$first getMaster] getName]] } {
      continue
    }
    set net [[output_of $first] getNet]
    set seconds {}
    set only_inverters 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [dict exists $chain [$load getId]] && [string match sg13g2_inv_* [[$load getMaster] getName]] } {
        lappend seconds $load
      } else {
        set only_inverters 0
      }
    }
    if { !$only_inverters || ![llength $seconds] } {
      continue
    }
    set source [[$first findITerm A] getNet]
    foreach second $seconds {
      set second_net [[output_of $second] getNet]
      foreach iterm [$second_net getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm disconnect
          $iterm connect $source
        }
      }
      dict unset chain [$second getId]
      odb::dbInst_destroy $second
      if { [llength [$second_net getITerms]] == 0 && [llength [$second_net getBTerms]] == 0 } {
        odb::dbNet_destroy $second_net
      }
    }
    dict unset chain $id
    odb::dbInst_destroy $first
    odb::dbNet_destroy $net
    incr pairs
  }
  set names {}
  foreach id [dict keys $chain] {
    set inst [odb::dbInst_getInst $block $id]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      lappend names [$inst getName]
    }
  }
  puts "Placement: $pairs inverter pairs and [llength $names] buffers of the placer taken off the read stages"
  if { [llength $names] } {
    remove_buffers {*}$names
  }
}

# Valid flags at the station outputs' corner by the crossbar
# Each station's valid flag feeds the crossbar's merge of the eight flags
# at the gap's centre, so it stands at the corner of its channel's region
# nearest that centre. Legalization then finds it a site there.
proc corner_valid_flags { } {
  set block [ord::get_db_block]
  set return_box {}
  foreach group [$block getGroups] {
    if { [$group getName] eq "return_stages" } {
      set return_box [lindex [[$group getRegion] getBoundaries] 0]
    }
  }
  if { $return_box eq {} } {
    utl::error FLW 51 "Placement: no return stages' region"
  }
  set centre_x [expr { ([$return_box xMin] + [$return_box xMax]) / 2 }]
  set centre_y [expr { ([$return_box yMin] + [$return_box yMax]) / 2 }]
  foreach group [$block getGroups] {
    if { ![string match station_out_* [$group getName]] } {
      continue
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    foreach inst [$group getInsts] {
      if { ![string match *rdata_valid* [$inst getName]] } {
        continue
      }
      set master [$inst getMaster]
      set x [expr { [$box xMin] < $centre_x && [$box xMax] > $centre_x ? [$box xMin] :
                    ([$box xMax] <= $centre_x ? [$box xMax] - [$master getWidth] : [$box xMin]) }]
      set y [expr { [$box yMax] <= $centre_y ? [$box yMax] - [$master getHeight] : [$box yMin] }]
      $inst setLocation $x $y
      puts [format "Placement: %s at %.2f %.2f" [$inst getName] [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
    }
  }
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Word stage
# The centre of the framer's stage flip-flops of the status word's high
# byte, where the release field joins the header.
proc word_stage { block } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if { [regexp {^u_output_framer\.stage_word\[(\d+)\]} $name -> bit] && $bit >= 8 && [is_sequential $inst] } {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if { $count != 8 } {
    utl::error FLW 40 "Spares: $count of the word stage's eight high flip-flops found"
  }
  return [nearest_row_spot $block [expr { $sum_x / 8 }] [expr { $sum_y / 8 }]]
}

# Nearest spot on a row
# The stage's centre can fall on a macro between its flip-flops, so the
# cluster's point moves to the nearest place on a row, clear of its ends.
proc nearest_row_spot { block x y } {
  set margin [expr { round(20.0 * [$block getDbUnitsPerMicron]) }]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box dx] < 2 * $margin } {
      continue
    }
    set spot_x [expr { min(max($x, [$box xMin] + $margin), [$box xMax] - $margin) }]
    set spot_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set distance [expr { abs($spot_x - $x) + abs($spot_y - $y) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $spot_x $spot_y]
    }
  }
  return [lrange $best 1 2]
}

proc is_sequential { inst } {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# Grid points with room
# A point stands on a row, clear of every macro's halo, the keep-out, the
# passage and the placement regions, whose registers fill them, by the
# cluster's reach. The word stage's point stands where
# the stage's own flip-flops do.
proc grid_points { block stage_x stage_y pitch reach } {
  set core [$block getCoreArea]
  set keepouts [list [keepout_box $block] [passage_box $block]]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if { $region ne "NULL" } {
      set box [lindex [$region getBoundaries] 0]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set halo [expr { round([plan_rule halo] * [$block getDbUnitsPerMicron]) + $reach }]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend keepouts [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
        [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set first_x [expr { $stage_x - (($stage_x - [$core xMin]) / $pitch) * $pitch }]
  set first_y [expr { $stage_y - (($stage_y - [$core yMin]) / $pitch) * $pitch }]
  set points {}
  for { set y $first_y } { $y < [$core yMax] } { incr y $pitch } {
    for { set x $first_x } { $x < [$core xMax] } { incr x $pitch } {
      set clear 1
      foreach box $keepouts {
        lassign $box x1 y1 x2 y2
        if { $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2 } {
          set clear 0
          break
        }
      }
      set on_row 0
      foreach box $rows {
        lassign $box x1 y1 x2 y2
        if { $x > $x1 + $reach && $x < $x2 - $reach && $y >= $y1 && $y < $y2 } {
          set on_row 1
          break
        }
      }
      set at_stage [expr { $x == $stage_x && $y == $stage_y }]
      if { $at_stage || ($clear && $on_row) } {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Build a cluster
# Every input goes to a tie-low net of the cluster, at most eight pins to
# a net, and outputs stay open. A spare tie's output has a net of its own
# with no load, so that the netlist holds the tie and a change in metal
# joins that net. The flip-flop's clock, scan enable, reset and data are
# tied like any other input, so it stands outside the chains. The cells
# and nets are held, so that no repair sizes or removes them.
# Each new cell takes the next spot of a small grid round the cluster's
# point, 5 um by one row, so that the legalizer finds room close by.
proc add_spare { block name master_name x y } {
  set master [[ord::get_db] findMaster $master_name]
  set cell [odb::dbInst_create $block $master $name]
  if { $cell eq "NULL" } {
    utl::error FLW 41 "Spares: instance $name exists already"
  }
  set dbu [$block getDbUnitsPerMicron]
  set spot [incr ::spare_spot]
  set x [expr { $x + round((($spot % 7) - 3) * 5.0 * $dbu) }]
  set y [expr { $y + round((($spot / 7 % 7) - 3) * [plan_rule row_height] * $dbu) }]
  $cell setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $cell setPlacementStatus PLACED
  return $cell
}

proc build_cluster { block prefix contents x y } {
  set ::spare_spot -1
  set pins {}
  set cells {}
  foreach { function master count } $contents {
    for { set n 0 } { $n < $count } { incr n } {
      set cell [add_spare $block "${prefix}_${function}$n" $master $x $y]
      lappend cells $cell
      foreach pin [spare_input_pins $master] {
        lappend pins [$cell findITerm $pin]
      }
      if { $function in {tiehi tielo} } {
        set net [odb::dbNet_create $block "${prefix}_${function}${n}_out"]
        [$cell findITerm [expr { $function eq "tiehi" ? "L_HI" : "L_LO" }]] connect $net
      }
    }
  }
  set tie_index 0
  for { set first 0 } { $first < [llength $pins] } { incr first $::spare_tie_fanout } {
    set net [odb::dbNet_create $block "${prefix}_low$tie_index"]
    if { $net eq "NULL" } {
      utl::error FLW 42 "Spares: net ${prefix}_low$tie_index exists already"
    }
    set tie [add_spare $block "${prefix}_tie$tie_index" $::spare_tie_master $x $y]
    lappend cells $tie
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $pins $first [expr { $first + $::spare_tie_fanout - 1 }]] {
      $iterm connect $net
    }
    incr tie_index
  }
  return $cells
}

# Spare clusters
# As many clusters as the sizing counted, on the coarsest square grid from
# the word stage that holds them. The word stage's point gets the richer
# cluster.
proc place_spares { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set plan [open $::env(RESULTS_DIR)/chip_plan.txt]
  set planned ""
  regexp {spares:\s+\S+ um2 \((\d+) clusters} [read $plan] -> planned
  close $plan
  if { $planned eq "" } {
    utl::error FLW 43 "Spares: no cluster count in the chip plan"
  }
  lassign [word_stage $block] stage_x stage_y
  set reach [expr { round(15.0 * $dbu) }]
  for { set pitch_um 400 } { $pitch_um >= 100 } { incr pitch_um -5 } {
    set points [grid_points $block $stage_x $stage_y [expr { round($pitch_um * $dbu) }] $reach]
    if { [llength $points] >= $planned } {
      break
    }
  }
  if { [llength $points] < $planned } {
    utl::error FLW 44 "Spares: no grid holds $planned clusters"
  }
  set index 0
  set count 0
  set plan [open $::env(RESULTS_DIR)/spare_clusters.txt w]
  foreach point $points {
    lassign $point x y
    set at_stage [expr { $x == $stage_x && $y == $stage_y }]
    set prefix [format "spare_%02d" $index]
    set cells [build_cluster $block $prefix [expr { $at_stage ? $::spare_stage_cells : $::spare_common_cells }] $x $y]
    incr count [llength $cells]
    if { $at_stage } {
      set ::spare_stage_prefix $prefix
    }
    puts [format "Spares: cluster %s of %d cells at %.1f %.1f um%s" $prefix [llength $cells] \
      [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [expr { $at_stage ? ", word stage" : "" }]]
    puts $plan [format "%s %d %.3f %.3f %s" $prefix [llength $cells] [expr { double($x) / $dbu }] \
      [expr { double($y) / $dbu }] [expr { $at_stage ? "stage" : "common" }]]
    incr index
  }
  close $plan
  puts [format "Spares: %d cells in %d clusters on a %d um grid, %d planned by the sizing" $count $index $pitch_um $planned]
  pair_field_ties $block $stage_x $stage_y
  hold_spares $block
}

# Hold the spares and their nets once wired
proc hold_spares { block } {
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] } {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
          $net setDoNotTouch 1
        }
      }
    }
  }
}

# Pair the release field's ties
# Each of the field's ties stands beside a spare tie of the other value
# from the stage cluster, abutting it in one of the rows nearest the word
# stage, so that a metal revision turns a bit by moving one connection.
# Both keep their sites from here on, and the legalizer places the rest
# round them.
proc pair_field_ties { block stage_x stage_y } {
  set dbu [$block getDbUnitsPerMicron]
  set pair_width [expr { [[[ord::get_db] findMaster sg13g2_tiehi] getWidth] + [[[ord::get_db] findMaster sg13g2_tielo] getWidth] }]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [expr { min(max($stage_x, [$box xMin]), [$box xMax] - $pair_width) }]
    lappend rows [list [expr { abs([$box yMin] - $stage_y) + abs($x - $stage_x) }] $row $x]
  }
  set rows [lsort -integer -index 0 $rows]
  dict for { bit tie } [field_ties $block] {
    set value [expr { [[$tie getMaster] getName] eq "sg13g2_tiehi" ? "tiehi" : "tielo" }]
    set other [expr { $value eq "tiehi" ? "tielo" : "tiehi" }]
    set partner [$block findInst "${::spare_stage_prefix}_${other}$bit"]
    if { $partner eq "NULL" } {
      utl::error FLW 46 "Spares: no spare $other $bit in the stage cluster"
    }
    lassign [lindex $rows $bit] distance row x
    if { $row eq "" } {
      utl::error FLW 39 "Spares: no row for field bit $bit at the word stage"
    }
    lassign [$row getOrigin] row_x row_y
    set site [[$row getSite] getWidth]
    set x [expr { $row_x + (($x - $row_x) / $site) * $site }]
    foreach cell [list $tie $partner] {
      $cell setOrient [$row getOrient]
      $cell setLocation $x $row_y
      $cell setPlacementStatus LOCKED
      set x [expr { $x + [[$cell getMaster] getWidth] }]
    }
    puts [format "Spares: field bit %d (%s) paired with %s at %.2f %.2f um" $bit $value [$partner getName] \
      [expr { double($x) / $dbu }] [expr { double($row_y) / $dbu }]]
  }
}

# Keep each synchronizer's first stage off a lockup latch
# Where a chain changes clock right after a synchronizer's first stage,
# that stage would drive the lockup latch besides its second stage, which
# the crossing rules forbid. The stage then trades places in the chain with
# the flip-flop ahead of it, of its own clock, which then feeds the latch.
proc scan_driver { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return "NULL"
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      return $other
    }
  }
  return "NULL"
}

proc move_first_stages_off_lockups { } {
  set block [ord::get_db_block]
  set moved 0
  foreach latch [$block getInsts] {
    if { ![string match scan_lockup_* [$latch getName]] || ![string match sg13g2_dl* [[$latch getMaster] getName]] } {
      continue
    }
    set latch_d [$latch findITerm D]
    set driver [scan_driver $latch_d]
    if { $driver eq "NULL" } {
      continue
    }
    set stage [$driver getInst]
    if { ![string match *stage1* [$stage getName]] } {
      continue
    }
    if { [$stage findITerm SCD] eq "NULL" } {
      utl::error FLW 55 "Scan: [$latch getName] takes its data from [$stage getName], [[$stage getMaster] getName], which has no scan input"
    }
    set ahead_q [scan_driver [$stage findITerm SCD]]
    set ahead [expr { $ahead_q eq "NULL" ? "NULL" : [$ahead_q getInst] }]
    if { $ahead eq "NULL" || ![regexp {^sg13g2_sdf} [[$ahead getMaster] getName]] || [string match *stage1* [$ahead getName]] } {
      utl::error FLW 54 "Scan: [$stage getName] feeds [$latch getName] and has no flip-flop of its own ahead of it to trade with"
    }
    set before [[$ahead findITerm SCD] getNet]
    set stage_net [[$stage findITerm Q] getNet]
    set ahead_net [$ahead_q getNet]
    foreach iterm [list [$ahead findITerm SCD] [$stage findITerm SCD] $latch_d] {
      $iterm disconnect
    }
    [$stage findITerm SCD] connect $before
    [$ahead findITerm SCD] connect $stage_net
    $latch_d connect $ahead_net
    puts "Scan: [$stage getName] trades places with [$ahead getName] ahead of [$latch getName]"
    incr moved
  }
  puts "Scan: $moved first stages moved off lockup latches"
}

move_first_stages_off_lockups
unbuffer_read_stages
clamp_regions
corner_valid_flags
place_spares
global_connect
