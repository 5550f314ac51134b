# Release 2.0 placement settings

source [file join [file dirname [info script]] .. chip_placement.tcl]
source [file join [file dirname [info script]] plan.tcl]

proc is_register { inst } {
  return [regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]
}

# Group of registers in a box
# The group's region binds the legalizer, and the clamp after global
# placement brings in any member that global placement left outside.
proc make_region { block name box members } {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Placement: region %s of %d cells, %.2f %.2f %.2f %.2f um" $name [llength $members] \
    {*}[lmap value $box {um $block $value}]]
}

proc member_area { block members } {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr { $area + [um $block [$master getWidth]] * [um $block [$master getHeight]] }]
  }
  return $area
}

# Read stages at the bank columns' middle
# A read crosses two wire stages, each of at most 0.8 mm: the request stage
# from the crossbar's request register to the station, and the return
# stage from the station's read data register through the crossbar's merge
# of the banks to the reader's capture register. The return stages' end
# (the reader's return buffer, the link page that a read returns, the link
# flag, write pointer and count that the returning valid flag sets, and
# the gates of the merge) stands in a box at the centre of the crossbar
# gap, at the height of the columns' middle. The request registers of the
# upper banks stand in a band above it, those of the lower banks in one
# below it.
proc place_read_stages { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [macro_boxes $block]
  set halo [expr { round([plan_rule halo] * $dbu) }]
  set x1 [expr { [[dict get $boxes bank0] xMax] + $halo }]
  set x2 [expr { [[dict get $boxes bank4] xMin] - $halo }]
  set width [um $block [expr { $x2 - $x1 }]]
  set middle [expr { ([[dict get $boxes bank0] yMax] + [[dict get $boxes bank3] yMin]) / 2 }]
  set reader {}
  set upper {}
  set lower {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if { ![is_register $inst] } {
      continue
    }
    if { [regexp {^u_reorder_reader\.(buffer|link_page|link_known|write_pointer|count)(\[|\$)} $name] } {
      lappend reader $inst
    } elseif { [regexp {^u_bank_crossbar\.bank_req_(valid|write|addr|wdata)\[([0-9]+)\]} $name -> field index] } {
      set bank [expr { $index / [dict get {valid 1 write 1 addr 9 wdata 32} $field] }]
      if { $bank in {0 1 4 5} } {
        lappend upper $inst
      } else {
        lappend lower $inst
      }
    }
  }
  set reader [concat $reader [bank_merge $block]]

  # The return buffer's entries
  # Each entry's registers and the write select gates before them form a
  # group of their own, so that the select of one entry fans out down one
  # column of the return stages' box.
  set entries [dict create 0 {} 1 {} 2 {} 3 {}]
  set taken [dict create]
  foreach inst $reader {
    set name [string map {\\ ""} [$inst getName]]
    if { ![regexp {^u_reorder_reader\.buffer\[([0-9]+)\]} $name -> index] } {
      continue
    }
    set entry [expr { $index / 32 }]
    dict lappend entries $entry $inst
    dict set taken [$inst getId] 1
    # Up to two gates before the data pin, each driving nothing else
    set pin [$inst findITerm D]
    for { set depth 0 } { $depth < 2 } { incr depth } {
      set net [$pin getNet]
      if { $net eq "NULL" || [llength [$net getITerms]] != 2 } {
        break
      }
      set driver {}
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq {} || [is_register $driver] || [lsearch -exact $reader $driver] < 0 } {
        break
      }
      dict lappend entries $entry $driver
      dict set taken [$driver getId] 1
      set pin {}
      foreach iterm [$driver getITerms] {
        if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A1 A B1 B} } {
          set input_net [$iterm getNet]
          if { $input_net ne "NULL" && [llength [$input_net getITerms]] == 2 } {
            set pin $iterm
          }
        }
      }
      if { $pin eq {} } {
        break
      }
    }
  }
  set rest {}
  foreach inst $reader {
    if { ![dict exists $taken [$inst getId]] } {
      lappend rest $inst
    }
  }

  # The return stages' box at the gap's centre
  # It is five columns: entries 0 and 1, the merge and the link registers,
  # entries 2 and 3, each as wide as its cells' share. A bit's merge then
  # reaches its four entries along a row, and an entry's select runs down
  # its column.
  set centre [expr { ($x1 + $x2) / 2 }]
  set side [expr { min($width, sqrt([member_area $block $reader] / $::return_density)) }]
  set half_w [expr { round($side * $dbu / 2) }]
  set half_h [expr { round([member_area $block $reader] / ($::return_density * $side) * $dbu / 2) }]
  set y1 [expr { $middle - $half_h }]
  set y2 [expr { $middle + $half_h }]
  set columns [list return_entry_0 [dict get $entries 0] return_entry_1 [dict get $entries 1] \
    return_stages $rest return_entry_2 [dict get $entries 2] return_entry_3 [dict get $entries 3]]
  set left [expr { $centre - $half_w }]
  set total [member_area $block $reader]
  set done 0.0
  foreach { name members } $columns {
    set done [expr { $done + [member_area $block $members] }]
    set right [expr { $done >= $total ? $centre + $half_w : $centre - $half_w + round(2 * $half_w * $done / $total) }]
    make_region $block $name [list $left $y1 $right $y2] $members
    set left $right
  }

  # The request bands above and below it, and the gap beside it at the
  # channel density
  set top [expr { $y2 + round([member_area $block $upper] / ($::request_density * $width) * $dbu) }]
  make_region $block request_upper [list $x1 $y2 $x2 $top] $upper
  set bottom [expr { $y1 - round([member_area $block $lower] / ($::request_density * $width) * $dbu) }]
  make_region $block request_lower [list $x1 $bottom $x2 $y1] $lower
  foreach { a b } [list $x1 [expr { $centre - $half_w }] [expr { $centre + $half_w }] $x2] {
    set region [list [um $block $a] [um $block $y1] [um $block $b] [um $block $y2]]
    create_blockage -region $region -max_density $::channel_density
    puts [format "Placement: gap beside the return stages %.2f %.2f %.2f %.2f at %d%%" {*}$region $::channel_density]
  }

  # Cap the density above and below them
  # Every wire between the crossbar and a bank channel, the lanes or the
  # mouth passes the gap beside the banks, so the gap outside the read
  # stages takes the channel density.
  set gap_top [expr { max([[dict get $boxes bank0] yMax], [[dict get $boxes bank4] yMax]) }]
  set gap_bottom [expr { min([[dict get $boxes bank3] yMin], [[dict get $boxes bank7] yMin]) }]
  foreach { y1 y2 } [list $top $gap_top $gap_bottom $bottom] {
    set region [list [um $block $x1] [um $block $y1] [um $block $x2] [um $block $y2]]
    create_blockage -region $region -max_density $::channel_density
    puts [format "Placement: gap beside the read stages %.2f %.2f %.2f %.2f at %d%%" {*}$region $::channel_density]
  }
}

# Cap the density in the lane channel's mouth
# The mouth under the lanes is a channel for the lanes' input wires, so it
# takes the channel density, as the channels between facing SRAMs do.
proc limit_mouth { } {
  set block [ord::get_db_block]
  set boxes [macro_boxes $block]
  set x1 [[dict get $boxes lane0] xMin]
  set x2 [[dict get $boxes lane1] xMax]
  set y1 [expr { max([[dict get $boxes bank0] yMax], [[dict get $boxes bank4] yMax]) }]
  set y2 [[dict get $boxes lane0] yMin]
  set region [list [um $block $x1] [um $block $y1] [um $block $x2] [um $block $y2]]
  create_blockage -region $region -max_density $::channel_density
  puts [format "Placement: mouth %.2f %.2f %.2f %.2f at %d%%" {*}$region $::channel_density]

  # Clear the band at the lane channel's entry
  # The wires that come in under the lanes turn up into the channel at its
  # corners, so the rows just under the channel and its corners hold no
  # cell, whose pins would take the tracks there.
  set reach [expr { round(30.0 * [$block getDbUnitsPerMicron]) }]
  set band [expr { round(8 * [plan_rule row_height] * [$block getDbUnitsPerMicron]) }]
  set x1 [expr { [[dict get $boxes lane0] xMax] - $reach }]
  set x2 [expr { [[dict get $boxes lane1] xMin] + $reach }]
  odb::dbBlockage_create $block $x1 [expr { $y2 - $band }] $x2 $y2
  puts [format "Placement: entry band %.2f %.2f %.2f %.2f clear" [um $block $x1] [um $block [expr { $y2 - $band }]] [um $block $x2] [um $block $y2]]
}

# Gates that merge the read data of more than one channel
# From each station's read data registers forward, every gate is marked
# with the channels whose stations reach it. Gates that two or more
# channels reach and that lead on to a reader register are the crossbar's
# merge of the banks and the reader's write select; they join the return
# stages' box. Gates that one channel's two banks alone reach, such as the
# first merge of the two, join that channel's station output region.
proc bank_merge { block } {
  global merge_sources merge_leads
  array unset merge_sources
  array unset merge_leads
  set front {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if { [is_register $inst] && [regexp {^gen_bank\[([0-9]+)\]\.u_bank_station\.rdata} $name -> bank] } {
      lappend front [list $inst [expr { $bank / 2 }]]
    }
  }
  # Mark the channels on every gate reached
  while { [llength $front] } {
    set next {}
    foreach entry $front {
      lassign $entry inst channel
      foreach output [$inst getITerms] {
        if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set load [$iterm getInst]
          set master [$load getMaster]
          if { [$master isBlock] || [$master isPad] || [is_register $load] } {
            continue
          }
          set key [$load getId]
          if { ![info exists merge_sources($key)] } {
            set merge_sources($key) {}
          }
          if { $channel ni $merge_sources($key) } {
            lappend merge_sources($key) $channel
            lappend next [list $load $channel]
          }
        }
      }
    }
    set front $next
  }
  set members {}
  set ::channel_gates [dict create 0 {} 1 {} 2 {} 3 {}]
  foreach key [lsort -integer [array names merge_sources]] {
    set inst [odb::dbInst_getInst $block $key]
    if { ![leads_to_reader $inst 0] } {
      continue
    }
    if { [llength $merge_sources($key)] > 1 } {
      lappend members $inst
    } else {
      dict lappend ::channel_gates [lindex $merge_sources($key) 0] $inst
    }
  }
  puts "Placement: [llength $members] gates merge the channels' read data"
  dict for {channel gates} $::channel_gates {
    puts "Placement: [llength $gates] gates carry channel $channel's read data alone"
  }
  return $members
}

# Whether a gate's output reaches a reader register's data pin
proc leads_to_reader { inst depth } {
  global merge_leads
  set key [$inst getId]
  if { [info exists merge_leads($key)] } {
    return $merge_leads($key)
  }
  set merge_leads($key) 0
  if { $depth < 32 } {
    foreach output [$inst getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if { [$master isBlock] || [$master isPad] } {
          continue
        }
        set name [string map {\\ ""} [$load getName]]
        if { [is_register $load] } {
          if { [[$iterm getMTerm] getName] eq "D" && [string match u_reorder_reader.* $name] } {
            set merge_leads($key) 1
          }
        } elseif { [leads_to_reader $load [expr { $depth + 1 }]] } {
          set merge_leads($key) 1
        }
      }
    }
  }
  return $merge_leads($key)
}

# Densities of the read stages' regions
# The return stages' box holds its registers and gates at three quarters
# of its rows, so that a path across it stays short. The request bands hold
# their registers at a quarter, since every wire between the crossbar, the
# banks' channels and the lanes passes beside them.
set ::return_density 0.75
set ::request_density 0.25

# Station read data registers at the gap end of their channel
# A station's read data register launches the return stage. The two banks
# that face one channel keep theirs at the channel's end by the crossbar
# gap, so that the stage starts within the gap's reach and not at the far
# end of a 208 um SRAM; the SRAM's output wires to them stay inside the
# read cycle of the bank.
proc place_station_outputs { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [macro_boxes $block]
  set halo [expr { round([plan_rule halo] * $dbu) }]
  foreach { upper lower } {0 1 2 3 4 5 6 7} {
    set top_box [dict get $boxes bank$upper]
    set bottom_box [dict get $boxes bank$lower]
    if { [$top_box yMin] < [$bottom_box yMin] } {
      lassign [list $bottom_box $top_box] top_box bottom_box
    }
    set y1 [expr { [$bottom_box yMax] + $halo }]
    set y2 [expr { [$top_box yMin] - $halo }]
    set members {}
    foreach inst [$block getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if { [is_register $inst] && [regexp "^gen_bank\\\[($upper|$lower)\\\]\\.u_bank_station\\.rdata" $name] } {
        lappend members $inst
      }
    }
    set members [concat $members [dict get $::channel_gates [expr { $upper / 2 }]]]
    set area [member_area $block $members]
    set width [expr { round($area / ($::station_density * [um $block [expr { $y2 - $y1 }]]) * $dbu) }]
    # The left column's gap is east of it, the right column's west
    if { $upper < 4 } {
      set x2 [$top_box xMax]
      set x1 [expr { $x2 - $width }]
    } else {
      set x1 [$top_box xMin]
      set x2 [expr { $x1 + $width }]
    }
    carve_channel $block $x1 $y1 $x2 $y2
    make_region $block station_out_$upper$lower [list $x1 $y1 $x2 $y2] $members
  }
}

# Density of the station output regions
# Their registers and gates alone fill them, at this density of their rows;
# the channel's density cap stays outside them.
set ::station_density 0.6

# Take a box out of the channel density caps
# A cap that covers the box is replaced by its parts left and right of it.
proc carve_channel { block x1 y1 x2 y2 } {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$blockage getMaxDensity] <= 0 || [$box xMax] <= $x1 || [$box xMin] >= $x2
         || [$box yMin] > $y1 || [$box yMax] < $y2 } {
      continue
    }
    set parts {}
    if { [$box xMin] < $x1 } {
      lappend parts [list [$box xMin] [$box yMin] $x1 [$box yMax]]
    }
    if { [$box xMax] > $x2 } {
      lappend parts [list $x2 [$box yMin] [$box xMax] [$box yMax]]
    }
    set density [$blockage getMaxDensity]
    odb::dbBlockage_destroy $blockage
    foreach part $parts {
      set region [lmap value $part {um $block $value}]
      create_blockage -region $region -max_density $density
      puts [format "Placement: channel part %.2f %.2f %.2f %.2f at %g%%" {*}$region $density]
    }
  }
}

place_read_stages
place_station_outputs
limit_mouth
