# Chip size

source [file join [file dirname [info script]] chip_plan.tcl]

proc size_chip { } {
  set block [ord::get_db_block]
  set sizes [plan_sizes $block]
  set macros [dict get $sizes macros]

  # Starting utilization
  # Every standard cell of both levels and the SRAMs count, from the netlists
  # before scan, over the core less the keep-out.
  set cell_area 0.0
  set sram_area 0.0
  set lane_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [um $block [$master getWidth]] * [um $block [$master getHeight]] }]
    if { [$master isCore] } {
      set cell_area [expr { $cell_area + $area }]
    } elseif { [$master isBlock] && [$inst getName] ni [lmap lane [dict get $macros lanes] {$lane getName}] } {
      set sram_area [expr { $sram_area + $area }]
    }
  }
  set lane_count [dict get $sizes lane_count]
  set lane_cell_area [expr { $lane_count * $::env(LANE_CELL_AREA) }]
  set keepout [plan_rule keepout]
  set used [expr { $cell_area + $lane_cell_area + $sram_area }]
  set core_area [expr { $used / [plan_rule utilization] + $keepout * $keepout }]

  # Square core on the sites and rows
  # From RTL freeze on the core keeps the side it was declared with, so that
  # the die keeps its area while the netlist's area moves a little.
  set site [plan_rule site_width]
  set row [plan_rule row_height]
  set side [expr { sqrt($core_area) }]
  set frozen [expr { [info exists ::env(CHIP_CORE_SIDE)] && $::env(CHIP_CORE_SIDE) ne "" }]
  if { $frozen } {
    set side $::env(CHIP_CORE_SIDE)
  }
  set width [snap_up $side $site]
  set height [snap_up $side $row]
  set width_by_area [snap_up [expr { sqrt($core_area) }] $site]

  # Grow until the stack fits
  # The utilization alone leaves out halos and channels.
  set layout [plan_layout $sizes $width $height]
  set largest [expr { 1.5 * $side }]
  while { [llength [dict get $layout faults]] > 0 } {
    puts [format "Chip size: core of %.2f um: %s" $width [join [dict get $layout faults] {; }]]
    if { $frozen } {
      utl::error FLW 22 "Chip size: the frozen core of $width um does not hold the stack"
    }
    if { $side > $largest } {
      utl::error FLW 21 "Chip size: no core up to [format %.0f $largest] um holds the stack"
    }
    set side [expr { $side + $row }]
    set width [snap_up $side $site]
    set height [snap_up $side $row]
    set layout [plan_layout $sizes $width $height]
  }

  # Pad ring: the busiest edge must hold its pads between the corners
  set grid [expr { 63 * $site }]
  set pad_edge [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_LENGTH) }]
  set ring [snap_up [expr { $pad_edge + [plan_rule pad_clearance] }] $grid]
  set busiest 0
  dict for {edge pads} $::pad_sides {
    set busiest [expr { max($busiest, [llength $pads]) }]
  }
  set die [expr { ceil(max($width, $height) + 2 * $ring) }]
  if { $die - 2 * $pad_edge < $busiest * $::env(IO_WIDTH) } {
    utl::error FLW 20 "Chip size: $busiest pads do not fit on an edge of a $die um die"
  }

  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $ring $ring [expr { $ring + $width }] [expr { $ring + $height }]]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die $die]

  # Record
  set utilization [expr { 100.0 * $used / ($width * $height - $keepout * $keepout) }]
  set lines {}
  lappend lines [format "standard cells, top:      %10.0f um2" $cell_area]
  lappend lines [format "standard cells, %d lanes:  %10.0f um2" $lane_count $lane_cell_area]
  lappend lines [format "SRAMs:                    %10.0f um2" $sram_area]
  lappend lines [format "core by utilization:      %10.2f um" $width_by_area]
  lappend lines [format "core:                     %10.2f x %.2f um" $width $height]
  lappend lines [format "die:                      %10.2f um" $die]
  lappend lines [format "starting utilization:     %10.1f %%" $utilization]
  lappend lines [format "bank channel:             %10.2f um (%d wires)" \
    [dict get $sizes bank_channel] [dict get $sizes bank_channel_wires]]
  lappend lines [format "lane channel:             %10.2f um (%d wires)" \
    [dict get $sizes lane_channel] [dict get $sizes lane_channel_wires]]
  lappend lines [format "mouth channel:            %10.2f um (%d wires)" \
    [dict get $sizes mouth_channel] [dict get $sizes mouth_channel_wires]]
  lappend lines [format "level-1 channel:          %10.2f um" [dict get $sizes l1_channel]]
  lappend lines [format "level-2 channel:          %10.2f um" [dict get $sizes l2_channel]]
  lappend lines [format "crossbar gap:             %10.2f um" [dict get $layout gap]]
  lappend lines [format "east strip:               %10.2f um" [dict get $layout east_strip]]
  lappend lines [format "south band:               %10.2f um" [dict get $layout south_band]]
  set file [open $::env(RESULTS_DIR)/chip_plan.txt w]
  puts $file [join $lines "\n"]
  close $file
  puts "Chip size:\n[join $lines \n]"
}

size_chip
