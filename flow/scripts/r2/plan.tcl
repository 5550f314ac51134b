# Release 2.0 floorplan plan

source [file join [file dirname [info script]] .. chip_plan.tcl]

# Supply straps in the channels
# The lane channel's rows are fed by two strap columns of each supply net,
# one at each edge, and the others pass over it without a via stack. The
# passage has no rows, so no strap joins anything there. The bank channels
# keep no via stack in the crossbar gap, since their rails run on into both
# bank columns. R2_ARRANGEMENT=release_1 gives the release 1.x rules and
# lane_edges keeps the passage's rows, for comparison.
set ::r2_arrangement [expr { [info exists ::env(R2_ARRANGEMENT)] ? $::env(R2_ARRANGEMENT) : "edge_fed" }]
set ::r2_arrangements {
  release_1 { lane_channel_columns worst passage_columns worst }
  lane_edges { lane_channel_columns 4 passage_columns worst }
  edge_fed { lane_channel_columns 4 passage_columns 0 }
}
if { ![dict exists $::r2_arrangements $::r2_arrangement] } {
  utl::error FLW 30 "Plan: no arrangement $::r2_arrangement"
}

proc arrangement { name } {
  return [dict get $::r2_arrangements $::r2_arrangement $name]
}

# Width of a vertical channel with a given number of strap columns
proc channel_width_with { wires columns } {
  if { $columns eq "worst" } {
    return [channel_width $wires]
  }
  set pitch [plan_rule vertical_pitch]
  set routed [expr { $wires * $pitch / ([plan_rule channel_layers] * [plan_rule vertical_share]) }]
  set width [expr { max($routed + $columns * [strap_tracks] * $pitch, [plan_rule min_channel]) }]
  return [snap_up $width [plan_rule site_width]]
}

# Sizes with the channels' own straps
# Sourced again within a step, the plan of release 1.x has just been read
# anew, so its sizes take the place of the former copy.
if { [info commands plan_sizes_release_1] ne "" } {
  rename plan_sizes_release_1 ""
}
rename plan_sizes plan_sizes_release_1
proc plan_sizes { block } {
  set sizes [plan_sizes_release_1 $block]
  dict set sizes lane_channel [channel_width_with [dict get $sizes lane_channel_wires] [arrangement lane_channel_columns]]
  dict set sizes passage [channel_width_with [dict get $sizes passage_wires] [arrangement passage_columns]]
  return $sizes
}

# Lane channel from the north row's remainder
# The passage keeps the width its wires need and the west strip its floor,
# and whole gcells that the north row leaves over go to the lane channel,
# which also carries the wires into the lane drivers at its mouth. The
# crossbar gap under it grows with it.
if { [info commands plan_layout_release_1] ne "" } {
  rename plan_layout_release_1 ""
}
rename plan_layout plan_layout_release_1
proc plan_layout { sizes width height } {
  set layout [plan_layout_release_1 $sizes $width $height]
  if { [llength [dict get $layout faults]] > 0 } {
    return $layout
  }
  set store_x [snap_up [expr { max([plan_rule halo], [plan_rule west_strip] - [pad_gap] / [plan_rule channel_layers]) }] [plan_rule site_width]]
  set l2_x [lindex [dict get $layout places] [expr { [lsearch -exact [dict get $layout places] l2_store0] + 1 }]]
  set need [dict get $sizes lane_channel]
  for { set gcells [expr { int(($l2_x - $store_x) / [plan_rule gcell]) }] } { $gcells > 0 } { incr gcells -1 } {
    dict set sizes lane_channel [expr { $need + $gcells * [plan_rule gcell] }]
    set wider [plan_layout_release_1 $sizes $width $height]
    if { [llength [dict get $wider faults]] == 0 } {
      return $wider
    }
  }
  return $layout
}

# North row
# West to east under the north edge: the west strip, a level-2 store, the
# passage, both lane columns and their channel, the lanes' halo and the
# keep-out. Returns the parts and their sum.
proc north_row { sizes layout } {
  set store_x [snap_up [expr { max([plan_rule halo], [plan_rule west_strip] - [pad_gap] / [plan_rule channel_layers]) }] [plan_rule site_width]]
  set parts [list \
    "west strip" $store_x \
    "level-2 store" [dict get $sizes l2_width] \
    "passage" [dict get $layout passage] \
    "lane" [dict get $sizes lane_width] \
    "lane channel" [dict get $layout lane_channel] \
    "lane " [dict get $sizes lane_width] \
    "halo" [plan_rule halo] \
    "keep-out" [plan_rule keepout]]
  set sum 0.0
  foreach {name width} $parts {
    set sum [expr { $sum + $width }]
  }
  return [list $parts $sum]
}

# Macro boxes by role
proc macro_boxes { block } {
  set macros [plan_macros $block]
  set boxes [dict create]
  foreach role {l2_store0 l2_store1 bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7} {
    dict set boxes $role [[dict get $macros $role] getBBox]
  }
  set index 0
  foreach lane [dict get $macros lanes] {
    dict set boxes lane$index [$lane getBBox]
    incr index
  }
  return $boxes
}

# Passage box
# From the level-2 stores' east edge to the west lanes' west edge, and from
# a halo below the lower store to the core's north edge.
proc passage_box { block } {
  set boxes [macro_boxes $block]
  set x1 [expr { max([[dict get $boxes l2_store0] xMax], [[dict get $boxes l2_store1] xMax]) }]
  set x2 [expr { min([[dict get $boxes lane0] xMin], [[dict get $boxes lane2] xMin]) }]
  set halo [expr { round([plan_rule halo] * [$block getDbUnitsPerMicron]) }]
  set y1 [expr { min([[dict get $boxes l2_store0] yMin], [[dict get $boxes l2_store1] yMin]) - $halo }]
  set y2 [[$block getCoreArea] yMax]
  return [list $x1 $y1 $x2 $y2]
}

# Release field ties by bit
proc field_ties { block } {
  set ties [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if { [regexp {^u_output_framer\.u_release_field\.gen_bit\[(\d)\]\.(?:gen_tie\.)?u_tie$} $name -> bit] } {
      dict set ties $bit $inst
    }
  }
  return $ties
}
