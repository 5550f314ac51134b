# Release 2.0 chip size

# Release 1.x's sizing script is a frozen input that keeps the 1.x side and
# counts no spares, so release 2.0 sizes the chip here.
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

proc snap_nearest { value step } {
  return [expr { round($value / $step) * $step }]
}

proc size_chip_r2 { } {
  set block [ord::get_db_block]
  set sizes [plan_sizes $block]
  set macros [dict get $sizes macros]

  # Starting utilization
  # Every standard cell of both levels and the SRAMs count, from the
  # netlists before scan, with the spare clusters that the layout adds and
  # the release field's ties, over the core less the keep-out.
  set cell_area 0.0
  set sram_area 0.0
  set logic_cells 0
  set lanes [lmap lane [dict get $macros lanes] {$lane getName}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [um $block [$master getWidth]] * [um $block [$master getHeight]] }]
    if { [$master isCore] } {
      set cell_area [expr { $cell_area + $area }]
      if { ![string match sg13g2_tie* [$master getName]] } {
        incr logic_cells
      }
    } elseif { [$master isBlock] && [$inst getName] ni $lanes } {
      set sram_area [expr { $sram_area + $area }]
    }
  }
  set clusters [spare_cluster_count $logic_cells]
  lassign [spare_cluster_size $::spare_common_cells] common_count common_ties common_area
  lassign [spare_cluster_size $::spare_stage_cells] stage_count stage_ties stage_area
  set spare_cells [expr { ($clusters - 1) * $common_count + $stage_count }]
  set spare_area [expr { ($clusters - 1) * $common_area + $stage_area }]
  set lane_count [dict get $sizes lane_count]
  set lane_cell_area [expr { $lane_count * $::env(LANE_CELL_AREA) }]
  set keepout [plan_rule keepout]
  set used [expr { $cell_area + $lane_cell_area + $sram_area + $spare_area }]
  set core_area [expr { $used / [plan_rule utilization] + $keepout * $keepout }]

  # Square core on the sites and rows
  # Each side takes the nearest whole count of sites and rows, since a row
  # rounded up would grow the die past its goal. A side given in the
  # configuration holds once the first layout has set it, so that the die
  # keeps its area while the netlist's area moves a little.
  set site [plan_rule site_width]
  set row [plan_rule row_height]
  set side [expr { sqrt($core_area) }]
  set frozen [expr { [info exists ::env(CHIP_CORE_SIDE)] && $::env(CHIP_CORE_SIDE) ne "" }]
  if { $frozen } {
    set side $::env(CHIP_CORE_SIDE)
  }
  set width [snap_nearest $side $site]
  set height [snap_nearest $side $row]
  set width_by_area $width

  # Grow until the stack fits
  set layout [plan_layout $sizes $width $height]
  set grown 0
  while { [llength [dict get $layout faults]] > 0 } {
    puts [format "Chip size: core of %.2f um: %s" $width [join [dict get $layout faults] {; }]]
    if { $frozen } {
      utl::error FLW 32 "Chip size: the fixed core of $width um does not hold the stack"
    }
    if { $grown >= 40 } {
      utl::error FLW 33 "Chip size: 40 grown rows do not hold the stack"
    }
    set side [expr { $side + $row }]
    set width [snap_nearest $side $site]
    set height [snap_nearest $side $row]
    set layout [plan_layout $sizes $width $height]
    incr grown
  }

  # Pad ring: the busiest edge must hold its pads between the corners
  set pad_edge [pad_ring_edge]
  set ring [core_offset]
  set busiest 0
  dict for {edge pads} $::pad_sides {
    set busiest [expr { max($busiest, [llength $pads]) }]
  }
  set die [expr { ceil(max($width, $height) + 2 * $ring) }]
  if { $die - 2 * $pad_edge < $busiest * $::env(IO_WIDTH) } {
    utl::error FLW 34 "Chip size: $busiest pads do not fit on an edge of a $die um die"
  }

  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $ring $ring [expr { $ring + $width }] [expr { $ring + $height }]]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die $die]

  # Record
  lassign [north_row $sizes $layout] parts north
  set utilization [expr { 100.0 * $used / ($width * $height - $keepout * $keepout) }]
  set lines {}
  lappend lines "arrangement:              $::r2_arrangement"
  lappend lines [format "standard cells, top:      %10.0f um2 (%d logic cells)" $cell_area $logic_cells]
  lappend lines [format "standard cells, %d lanes:  %10.0f um2" $lane_count $lane_cell_area]
  lappend lines [format "SRAMs:                    %10.0f um2" $sram_area]
  lappend lines [format "spares:                   %10.0f um2 (%d clusters, %d cells)" $spare_area $clusters $spare_cells]
  lappend lines [format "core by utilization:      %10.2f um" $width_by_area]
  lappend lines [format "rows grown:               %10d" $grown]
  lappend lines [format "core:                     %10.2f x %.2f um" $width $height]
  lappend lines [format "die:                      %10.2f um" $die]
  lappend lines [format "die area:                 %10.0f um2" [expr { $die * $die }]]
  lappend lines [format "starting utilization:     %10.2f %%" $utilization]
  foreach {name value} $parts {
    lappend lines [format "north row, %-14s %10.2f um" "[string trim $name]:" $value]
  }
  lappend lines [format "north row:                %10.2f um of %.2f" $north $width]
  lappend lines [format "bank channel:             %10.2f um (%d wires)" \
    [dict get $sizes bank_channel] [dict get $sizes bank_channel_wires]]
  lappend lines [format "lane channel:             %10.2f um (%d wires)" \
    [dict get $layout lane_channel] [dict get $sizes lane_channel_wires]]
  lappend lines [format "passage:                  %10.2f um (%d wires)" \
    [dict get $layout passage] [dict get $sizes passage_wires]]
  lappend lines [format "mouth channel:            %10.2f um (%d wires)" \
    [dict get $sizes mouth_channel] [dict get $sizes mouth_channel_wires]]
  lappend lines [format "level-1 channel:          %10.2f um" [dict get $sizes l1_channel]]
  lappend lines [format "level-2 channel:          %10.2f um" [dict get $sizes l2_channel]]
  lappend lines [format "crossbar gap:             %10.2f um" [dict get $layout gap]]
  lappend lines [format "east strip:               %10.2f um" [dict get $layout east_strip]]
  lappend lines [format "south band:               %10.2f um" [dict get $layout south_band]]
  set plan_file [expr { [info exists ::env(R2_PLAN_FILE)] ? $::env(R2_PLAN_FILE) : "$::env(RESULTS_DIR)/chip_plan.txt" }]
  set file [open $plan_file w]
  puts $file [join $lines "\n"]
  close $file
  puts "Chip size:\n[join $lines \n]"
}

size_chip_r2
