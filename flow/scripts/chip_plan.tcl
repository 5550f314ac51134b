# Chip floorplan plan

# Rules in microns
set ::plan_rules {
  utilization 0.52
  halo 10.0
  west_strip 60.0
  keepout 250.0
  min_channel 60.0
  min_region 60.0
  pad_clearance 40.0
  horizontal_pitch 0.42
  vertical_pitch 0.48
  channel_layers 2
  vertical_share 0.6
  horizontal_share 0.675
  region_density 0.6
  channel_density 0.5
  row_height 3.78
  site_width 0.48
  strap_pitch 75.6
  strap_via_columns 2
  gcell 7.2
  via_cut_width 0.19
  via_cut_pitch 0.41
  via_enclosure 0.005
  trace_depth 8
}

proc plan_rule { name } {
  return [dict get $::plan_rules $name]
}

proc um { block value } {
  return [expr { double($value) / [$block getDbUnitsPerMicron] }]
}

proc snap_up { value step } {
  return [expr { ceil($value / $step - 1e-9) * $step }]
}

proc snap_down { value step } {
  return [expr { floor($value / $step + 1e-9) * $step }]
}

# Pad order
# West and east run from south to north, north and south from west to east.
# Supply pads are named by kind and taken in turn.
set ::pad_sides {
  west {
    pix_data[0] pix_data[1] pix_data[2] pix_data[3] pix_data[4] pix_data[5]
    pix_data[6] pix_data[7] pix_clk pix_data[8] pix_data[9] pix_data[10]
    pix_data[11] pix_data[12] pix_data[13] pix_line pix_frame pix_pkt
  }
  east {
    link_data[0] link_data[1] link_data[2] link_data[3] link_data[4]
    link_data[5] link_data[6] link_data[7] link_valid link_fclk link_frame
    link_data[8] link_data[9] link_data[10] link_data[11] link_data[12]
    link_data[13] link_data[14] link_data[15] link_ready
  }
  south {
    iovss scan_in[0] scan_in[1] vdd scan_in[2] scan_in[3] vss scan_en
    test_mode iovdd core_clk rst_n iovss scan_out[0] scan_out[1] vdd
    scan_out[2] scan_out[3] vss link_clk iovdd
  }
  north {
    iovdd vdd vss stat_alarm iovss vdd stat_error vss stat_busy iovdd vdd vss
    iovss
  }
}

set ::supply_pad_masters {
  vdd sg13g2_IOPadVdd
  vss sg13g2_IOPadVss
  iovdd sg13g2_IOPadIOVdd
  iovss sg13g2_IOPadIOVss
}

# Gap between the pad ring and the core
# The core starts on a grid of 63 sites beyond the pads and their clearance.
proc pad_ring_edge { } {
  return [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_LENGTH) }]
}

proc core_offset { } {
  return [snap_up [expr { [pad_ring_edge] + [plan_rule pad_clearance] }] [expr { 63 * [plan_rule site_width] }]]
}

proc pad_gap { } {
  return [expr { [core_offset] - [pad_ring_edge] }]
}

# Keep-out box
proc keepout_box { block } {
  set core [$block getCoreArea]
  set size [expr { round([plan_rule keepout] * [$block getDbUnitsPerMicron]) }]
  return [list [expr { [$core xMax] - $size }] [expr { [$core yMax] - $size }] [$core xMax] [$core yMax]]
}

# Macros by role
proc plan_macros { block } {
  set macros [dict create banks {} lanes {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set name [$inst getName]
    if { [$master findMTerm scan_in] ne "NULL" } {
      dict lappend macros lanes $inst
    } elseif { [regexp {u_l([12])_store([01])} $name -> level index] } {
      dict set macros l${level}_store$index $inst
    } elseif { [regexp {gen_bank\\?\[(\d+)\\?\]} $name -> index] } {
      dict set macros bank$index $inst
      dict lappend macros banks $inst
    }
  }
  set named {}
  foreach inst [dict get $macros lanes] {
    lappend named [list [$inst getName] $inst]
  }
  dict set macros lanes {}
  foreach entry [lsort -dictionary -index 0 $named] {
    dict lappend macros lanes [lindex $entry 1]
  }
  return $macros
}

proc master_size { block inst } {
  set master [$inst getMaster]
  return [list [um $block [$master getWidth]] [um $block [$master getHeight]]]
}

# Wires at a pin edge
proc pin_wires { inst { direction "" } } {
  set wires 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { $direction ne "" && [$iterm getIoType] ne $direction } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set constant 0
    foreach other [$net getITerms] {
      if { [string match sg13g2_tie* [[[$other getInst] getMaster] getName]] } {
        set constant 1
      }
    }
    if { !$constant } {
      incr wires
    }
  }
  return $wires
}

# Channel size from its wires
# Global routing leaves free half of Metal2 and 85% of Metal4 (vertical), half
# of Metal3 and 85% of Metal5 (horizontal), so a channel counts on the mean of
# those shares of its tracks. Vertical channels count on less, since Metal2
# also carries the cells' pin access.
proc channel_size { wires pitch share step } {
  set routed [expr { $wires * $pitch / ([plan_rule channel_layers] * $share) }]
  return [snap_up [expr { max($routed, [plan_rule min_channel]) }] $step]
}

proc channel_height { wires } {
  return [channel_size $wires [plan_rule horizontal_pitch] [plan_rule horizontal_share] [plan_rule row_height]]
}

# Vertical tracks that a supply strap closes
# Each TopMetal1 strap joins the Metal1 rails at every row through a via
# stack of a few cut columns, and the stack's pad on Metal2 and Metal4 closes
# every vertical track that passes within a wire's spacing of it.
proc strap_tracks { } {
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer Metal2]
  set dbu [$tech getDbUnitsPerMicron]
  set wire [expr { double([$layer getWidth]) / $dbu }]
  set spacing [expr { double([$layer getSpacing]) / $dbu }]
  set pad [expr { ([plan_rule strap_via_columns] - 1) * [plan_rule via_cut_pitch] + [plan_rule via_cut_width]
                  + 2 * [plan_rule via_enclosure] }]
  return [expr { int(ceil(($pad + 2 * $spacing + $wire) / [plan_rule vertical_pitch] - 1e-9)) }]
}

# Width of a vertical channel from its wires
# Both supply nets strap every strap pitch, so a channel of a given width
# holds one strap column more than twice its width over the pitch at worst,
# and each column takes its closed tracks from Metal2 and Metal4 alike.
proc channel_width { wires } {
  set pitch [plan_rule vertical_pitch]
  set routed [expr { $wires * $pitch / ([plan_rule channel_layers] * [plan_rule vertical_share]) }]
  set closed [strap_tracks]
  set width [expr { max($routed, [plan_rule min_channel]) }]
  for { set round 0 } { $round < 8 } { incr round } {
    set straps [expr { int(floor(2 * $width / [plan_rule strap_pitch])) + 1 }]
    set next [expr { max($routed + $straps * $closed * $pitch, [plan_rule min_channel]) }]
    if { abs($next - $width) < 1e-6 } {
      break
    }
    set width $next
  }
  return [snap_up $width [plan_rule site_width]]
}

# Wires across a unit's edge
# Only registers keep their unit's name in the flat netlist, so a wire counts
# where a register's output reaches, through logic, a register or macro of
# the other side. The netlist counts as synthesized: scan data pins are
# still open, so the chains add nothing.
proc sequential { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [regexp {^sg13g2_(s?df|dl)} [$master getName]] }]
}

proc reached_sequentials { net depth seen_name } {
  upvar 1 $seen_name seen
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [dict exists $seen $inst] } {
      continue
    }
    dict set seen $inst 1
    if { [sequential $inst] } {
      lappend found $inst
      continue
    }
    if { $depth == 0 } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend found {*}[reached_sequentials [$output getNet] [expr { $depth - 1 }] seen]
      }
    }
  }
  return $found
}

proc unit_edge_wires { block pattern } {
  set wires 0
  foreach inst [$block getInsts] {
    if { ![sequential $inst] || [[$inst getMaster] isBlock] } {
      continue
    }
    set inside [string match $pattern [$inst getName]]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set seen [dict create]
      foreach other [reached_sequentials [$iterm getNet] [plan_rule trace_depth] seen] {
        if { [string match $pattern [$other getName]] != $inside } {
          incr wires
          break
        }
      }
    }
  }
  return $wires
}

# Cell area of some units
# Only registers keep their unit's name in the flat netlist, so a unit's
# area is its share of the registers times the mean area per register. The
# netlist counts as synthesized: scan flops at the size of their plain twins
# and without the tie cells that the floorplan adds, so that sizing and macro
# placement see the same figures.
proc unit_area { block patterns } {
  set db [ord::get_db]
  set registers 0
  set unit_registers 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isCore] || [string match sg13g2_tie* [$master getName]] } {
      continue
    }
    if { [regexp {^sg13g2_s(df.*)$} [$master getName] -> plain] } {
      set master [$db findMaster sg13g2_$plain]
    }
    set area [expr { $area + [um $block [$master getWidth]] * [um $block [$master getHeight]] }]
    if { [regexp {^sg13g2_s?df} [$master getName]] } {
      incr registers
      foreach pattern $patterns {
        if { [string match $pattern [$inst getName]] } {
          incr unit_registers
          break
        }
      }
    }
  }
  if { $registers == 0 } {
    return 0.0
  }
  return [expr { $area * $unit_registers / $registers }]
}

# Sizes from the netlist
proc plan_sizes { block } {
  set macros [plan_macros $block]
  set sizes [dict create macros $macros]
  lassign [master_size $block [lindex [dict get $macros banks] 0]] bank_width bank_height
  lassign [master_size $block [dict get $macros l2_store0]] l2_width l2_height
  lassign [master_size $block [lindex [dict get $macros lanes] 0]] lane_width lane_height
  dict set sizes bank_width $bank_width
  dict set sizes bank_height $bank_height
  dict set sizes l2_width $l2_width
  dict set sizes l2_height $l2_height
  dict set sizes lane_width $lane_width
  dict set sizes lane_height $lane_height
  dict set sizes lane_count [llength [dict get $macros lanes]]

  # Bank channels
  # Each channel takes the pin edges of two banks in each column.
  set wires 0
  foreach index {0 1 4 5} {
    incr wires [pin_wires [dict get $macros bank$index]]
  }
  dict set sizes bank_channel [channel_height $wires]
  dict set sizes bank_channel_wires $wires

  # Lane channel
  # Every lane pin faces the channel between the two lane columns, and their
  # wires leave it at its south mouth.
  set wires 0
  foreach lane [dict get $macros lanes] {
    incr wires [pin_wires $lane]
  }
  dict set sizes lane_channel [channel_width $wires]
  dict set sizes lane_channel_wires $wires

  # Passage between the level-2 row stores and the lanes
  # The level-2 lifting works its stores from their channel, and its wires to
  # the rest of the core leave that channel by its east mouth, since the west
  # one faces the pad gap, and run north or south through the passage.
  set wires [unit_edge_wires $block u_lifting_l2.*]
  dict set sizes passage [channel_width $wires]
  dict set sizes passage_wires $wires
  dict set sizes strap_tracks [strap_tracks]

  # Mouth channel under the lanes
  # The lanes' inputs come from the dispatcher, which is fed from the
  # lifting on the west side, so their wires cross under the lanes.
  set wires 0
  foreach lane [dict get $macros lanes] {
    incr wires [pin_wires $lane INPUT]
  }
  dict set sizes mouth_channel [channel_height $wires]
  dict set sizes mouth_channel_wires $wires

  # Row store channels
  # Each channel holds the lifting that works its stores at the channel
  # density, besides the wires of their pin edges. Logic left outside would
  # reach the pins round a store, where the SRAMs leave no vertical layer.
  foreach {level unit} {1 u_lifting_l1.u_vertical.* 2 u_lifting_l2.*} {
    set store [dict get $macros l${level}_store0]
    set wires [expr { [pin_wires $store] + [pin_wires [dict get $macros l${level}_store1]] }]
    set store_width [lindex [master_size $block $store] 0]
    set logic [expr { [unit_area $block [list $unit]] / ([plan_rule channel_density] * $store_width) + 2 * [plan_rule halo] }]
    dict set sizes l${level}_channel [snap_up [expr { max([channel_height $wires], $logic) }] [plan_rule row_height]]
  }

  # Logic regions beside the bank columns
  # The bucket manager spreads from the gap's mouths into the channels and
  # the south band, so only the crossbar and the reader size the gap.
  dict set sizes gap_area [unit_area $block {u_bank_crossbar.* u_reorder_reader.*}]
  dict set sizes east_area [unit_area $block {u_output_framer.*}]
  return $sizes
}

# Macro positions and broken rules
# Positions are relative to the core's lower left corner.
proc plan_layout { sizes width height } {
  set halo [plan_rule halo]
  set keepout [plan_rule keepout]
  set row [plan_rule row_height]
  set site [plan_rule site_width]
  foreach key {bank_width bank_height l2_width l2_height lane_width lane_height
               bank_channel l1_channel l2_channel lane_channel mouth_channel passage} {
    set $key [dict get $sizes $key]
  }
  set layout [dict create width $width height $height faults {}]

  # Lanes in two rows of two under the north edge
  # The east column sits as far east as the keep-out lets it, and the west
  # column's inner edge falls on the global router's grid, which counts from
  # the die's origin. A gcell at the mouth that is half lane keeps under half
  # its vertical tracks, and global routing overflowed there.
  set keepout_x [expr { $width - $keepout }]
  set origin [core_offset]
  set east_lanes_x [snap_down [expr { $keepout_x - $halo - $lane_width }] $site]
  set inner_edge [expr { [snap_down [expr { $origin + $east_lanes_x - $lane_channel }] [plan_rule gcell]] - $origin }]
  set lanes_x [snap_down [expr { $inner_edge - $lane_width }] $site]
  set lane_channel [expr { $east_lanes_x - $lanes_x - $lane_width }]
  set lanes_width [expr { 2 * $lane_width + $lane_channel }]
  set lanes_y [snap_down [expr { $height - $halo - 2 * $lane_height - $halo - $row }] $row]
  set upper_lanes_y [snap_up [expr { $lanes_y + $lane_height + $halo }] $row]

  # Bank columns under the lanes, banks back to back between channels
  set column_height [expr { 4 * $bank_height + 2 * $bank_channel + $halo }]
  set column_top [expr { $lanes_y - $mouth_channel }]
  set column_y [snap_down [expr { $column_top - $column_height }] $row]

  # Crossbar gap under the lane channel, at least as wide as its mouth
  set density [plan_rule region_density]
  set gap [snap_up [expr { max($lane_channel + 2 * $halo,
                                [dict get $sizes gap_area] / ($density * $column_height) + 2 * $halo) }] $site]
  set gap_centre [expr { $lanes_x + $lanes_width / 2.0 }]
  set west_x [snap_down [expr { $gap_centre - $gap / 2.0 - $bank_width }] $site]
  set east_x [snap_up [expr { $gap_centre + $gap / 2.0 }] $site]

  # East strip for the framer by the link pads
  set east_strip [expr { $width - $east_x - $bank_width }]
  set east_need [expr { max([plan_rule min_region], [dict get $sizes east_area] / ($density * $height)) }]

  # Row stores on the west side
  # The strip for the pixel capture flops counts from the pads. The gap
  # between the pads and the core routes on Metal2 alone, so it counts as half
  # of its width for the wires that pass the stores' west ends.
  set store_x [snap_up [expr { max($halo, [plan_rule west_strip] - [pad_gap] / [plan_rule channel_layers]) }] $site]

  # Level-2 stores a passage's width west of the lanes
  # The passage takes the room it needs first, and the west strip takes
  # what the lanes leave beyond it.
  set l2_x [snap_down [expr { $lanes_x - $passage - $l2_width }] $site]
  set l1_low_y [snap_up $halo $row]
  set l1_high_y [snap_up [expr { $l1_low_y + $bank_height + $l1_channel }] $row]
  set l2_high_y [snap_down [expr { $height - $halo - $l2_height }] $row]
  set l2_low_y [snap_down [expr { $l2_high_y - $l2_channel - $l2_height }] $row]

  # Places, R0 facing down and MX facing up
  set places {}
  lappend places l1_store0 $store_x $l1_high_y R0
  lappend places l1_store1 $store_x $l1_low_y MX
  lappend places l2_store0 $l2_x $l2_high_y R0
  lappend places l2_store1 $l2_x $l2_low_y MX
  set bank_y {}
  set y [snap_down [expr { $column_y + $column_height - $bank_height }] $row]
  lappend bank_y $y R0
  set y [snap_down [expr { $y - $bank_channel - $bank_height }] $row]
  lappend bank_y $y MX
  set y [snap_down [expr { $y - $halo - $bank_height }] $row]
  lappend bank_y $y R0
  set y [snap_down [expr { $y - $bank_channel - $bank_height }] $row]
  lappend bank_y $y MX
  if { $y < $halo } {
    dict lappend layout faults "bank columns reach below the core edge"
  }
  dict set layout south_band $y
  for { set index 0 } { $index < 8 } { incr index } {
    set x [expr { $index < 4 ? $west_x : $east_x }]
    lassign [lrange $bank_y [expr { 2 * ($index % 4) }] [expr { 2 * ($index % 4) + 1 }]] y orientation
    lappend places bank$index $x $y $orientation
  }
  for { set index 0 } { $index < [dict get $sizes lane_count] } { incr index } {
    set column [expr { $index % 2 }]
    set x [expr { $lanes_x + $column * ($lane_width + $lane_channel) }]
    set y [expr { $index / 2 == 0 ? $lanes_y : $upper_lanes_y }]
    if { $index / 2 > 1 } {
      dict lappend layout faults "lane $index has no place in two rows of two"
    }
    lappend places lane$index [snap_down $x $site] [snap_down $y $row] [expr { $column ? "MY" : "R0" }]
  }
  dict set layout places $places
  dict set layout gap $gap
  dict set layout east_strip $east_strip
  dict set layout column_y $column_y
  dict set layout column_height $column_height
  dict set layout lanes_x $lanes_x
  dict set layout lane_channel $lane_channel
  dict set layout lanes_y $lanes_y
  dict set layout passage [expr { $lanes_x - $l2_x - $l2_width }]

  # Rules of the stack
  if { $store_x + $bank_width + $halo > $west_x } {
    dict lappend layout faults "level-1 row stores reach the west bank column"
  }
  if { $l2_x < $store_x } {
    dict lappend layout faults "passage between the level-2 row stores and the lanes narrower than its wires need"
  }
  if { $east_strip < $east_need } {
    dict lappend layout faults "east strip narrower than the framer needs"
  }
  if { $l1_high_y + $bank_height + $halo > $l2_low_y } {
    dict lappend layout faults "level-1 and level-2 row stores overlap"
  }
  if { $column_y + $column_height + $halo > $height - $keepout && $east_x + $bank_width > $width - $keepout } {
    dict lappend layout faults "east bank column reaches the keep-out"
  }
  return $layout
}
