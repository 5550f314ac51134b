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

# Read stage registers at the bank columns' middle
# The crossbar's request registers and the reader's capture registers (its
# buffer and the link page that a read returns) sit
# in the crossbar gap at the height of the columns' middle, so that each
# bank's request and return wire stages stay within 0.8 mm.
proc place_read_stages { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [macro_boxes $block]
  set halo [expr { round([plan_rule halo] * $dbu) }]
  set x1 [expr { [[dict get $boxes bank0] xMax] + $halo }]
  set x2 [expr { [[dict get $boxes bank4] xMin] - $halo }]
  set middle [expr { ([[dict get $boxes bank0] yMax] + [[dict get $boxes bank3] yMin]) / 2 }]
  set members {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if { [is_register $inst] && [regexp {^(u_bank_crossbar\.bank_req_|u_reorder_reader\.(buffer|link_page)\[)} $name] } {
      lappend members $inst
    }
  }
  set area [member_area $block $members]
  set height [expr { max([plan_rule min_region], $area / ([plan_rule channel_density] * [um $block [expr { $x2 - $x1 }]])) }]
  set half [expr { round($height * $dbu / 2) }]
  make_region $block read_stages [list $x1 [expr { $middle - $half }] $x2 [expr { $middle + $half }]] $members

  # Cap the density above and below them
  # Every wire between the crossbar and a bank channel, the lanes or the
  # mouth passes the gap beside the banks, so the gap outside the read
  # stages takes the channel density.
  set top [expr { max([[dict get $boxes bank0] yMax], [[dict get $boxes bank4] yMax]) }]
  set bottom [expr { min([[dict get $boxes bank3] yMin], [[dict get $boxes bank7] yMin]) }]
  foreach { y1 y2 } [list [expr { $middle + $half }] $top $bottom [expr { $middle - $half }]] {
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

place_read_stages
limit_mouth
