# Floorplan and scan check

set failures 0
set checks 0
set open_items 0
set passed 0

# Configuration of the layout
set configurations {eudialyte eudialyte_eco eudialyte_spares eudialyte_metal eudialyte_r2}
set configuration [expr { [info exists ::env(FLOORPLAN_CONFIG)] ? $::env(FLOORPLAN_CONFIG) : "" }]
if { $configuration ni $configurations } {
  puts "FAIL  configuration: FLOORPLAN_CONFIG is '$configuration', not one of [join $configurations {, }]"
  exit 1
}
set release2 [expr { $configuration eq "eudialyte_r2" }]
puts "Configuration $configuration"

# Misses listed in signoff/pending
# A row keyed floorplan-NAME@CONFIG, with the check's name in hyphens, holds
# a failing check of that configuration's layout open with its reason. Rows
# of other configurations are left alone. A listed check that passes fails,
# so that no row outlives its miss. The floorplan record owns the rows of
# floorplan-bank-stages.
proc listed_misses { } {
  set listed [dict create]
  set ::bad_rows {}
  set pending [expr { [info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending" }]
  if { ![file exists $pending] } {
    return $listed
  }
  set handle [open $pending]
  foreach line [split [read $handle] "\n"] {
    if { ![regexp {^floorplan-(\S+)\s+(.*)$} $line -> row reason] } {
      continue
    }
    if { ![regexp {^(.+)@([^@]+)$} $row -> key row_config] || $row_config ni $::configurations } {
      lappend ::bad_rows "floorplan-$row"
    } elseif { $key ne "bank-stages" && $row_config eq $::configuration } {
      dict set listed $key $reason
    }
  }
  close $handle
  return $listed
}
set ::listed [listed_misses]
set ::reported_keys {}

proc report { name ok detail } {
  global failures checks open_items passed
  incr checks
  set key [string map {" " -} $name]
  lappend ::reported_keys $key
  set listed [dict exists $::listed $key]
  if { $ok && !$listed } {
    puts "PASS  $name: $detail"
    incr passed
  } elseif { $ok } {
    puts "FAIL  $name: $detail; it passes, so its row floorplan-$key@$::configuration in signoff/pending must go"
    incr failures
  } elseif { $listed } {
    puts "OPEN  $name: $detail; listed in signoff/pending"
    incr open_items
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc setting { config name } {
  set file [open $config]
  set value ""
  foreach line [split [read $file] "\n"] {
    if { [regexp "^\\s*export\\s+$name\\s*\\??=\\s*(\\S+)" $line -> found] } {
      set value $found
    }
  }
  close $file
  return $value
}

proc area_figure { file } {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if { ![regexp {cell_area_um2\s+([0-9.]+)} $text -> area] } {
    error "no cell area in $file"
  }
  return $area
}

# Load the placed design
if { [info exists ::env(FLOORPLAN_DEF)] } {
  foreach lef $::env(FLOORPLAN_LEFS) {
    read_lef $lef
  }
  read_def $::env(FLOORPLAN_DEF)
  puts "Checking $::env(FLOORPLAN_DEF)"
} else {
  read_db $::env(FLOORPLAN_DB)
  puts "Checking $::env(FLOORPLAN_DB)"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { double($value) / $::dbu }]
}
set core [$block getCoreArea]
set die [$block getDieArea]

# Roles of the instances
set srams {}
set banks {}
set lanes {}
set pads {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if { [string match sg13g2_IOPad* [$master getName]] } {
    lappend pads $inst
  } elseif { [$master isBlock] && [string match RM_IHPSG13_* [$master getName]] } {
    lappend srams $inst
    if { [regexp {gen_bank\\?\[(\d+)\\?\]} $name -> index] } {
      lappend banks [list $index $inst]
    }
  } elseif { [$master isBlock] } {
    lappend lanes $inst
  } elseif { [$master isCore] } {
    lappend cells $inst
  }
}
report "instances" [expr { [llength $srams] == 12 && [llength $banks] == 8 && [llength $lanes] == 4 && [llength $pads] == 72 }] \
  "[llength $srams] SRAMs, [llength $banks] banks, [llength $lanes] lanes, [llength $pads] pads, [llength $cells] cells"

# Starting utilization
# Every standard cell of both levels counts, from the netlists before scan,
# with the SRAMs, over the core less the keep-out. Release 2.0 adds its
# spares after global placement, so they are counted from the layout. Its
# field ties are instantiated in the RTL and stand in the netlist already.
set keepout 250.0
set top_area [area_figure $::env(TOP_AREA_FILE)]
set lane_area [area_figure $::env(LANE_AREA_FILE)]
set sram_area 0.0
foreach sram $srams {
  set box [$sram getBBox]
  set sram_area [expr { $sram_area + [um [$box dx]] * [um [$box dy]] }]
}
set spare_area 0.0
set spare_cells 0
if { $release2 } {
  foreach cell $cells {
    if { [string match spare_* [$cell getName]] } {
      set master [$cell getMaster]
      set spare_area [expr { $spare_area + [um [$master getWidth]] * [um [$master getHeight]] }]
      incr spare_cells
    }
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set used [expr { $top_area + [llength $lanes] * $lane_area + $sram_area + $spare_area }]
set utilization [expr { 100.0 * $used / ($core_area - $keepout * $keepout) }]
if { $release2 } {
  set utilization_ok [expr { $utilization >= 51.5 && $utilization < 52.5 }]
  set band "at least 51.5%, below 52.5%"
  set spare_detail [format ", %.0f um2 in %d spare cells" $spare_area $spare_cells]
} else {
  set utilization_ok [expr { $utilization >= 51.0 && $utilization <= 52.5 }]
  set band "51.0% to 52.5%"
  set spare_detail ""
}
report "starting utilization" $utilization_ok \
  [format "%.2f%% (target 52%%, %s): %.0f um2 top cells, %d x %.0f um2 lane cells, %.0f um2 SRAMs%s, core %.2f x %.2f um" \
    $utilization $band $top_area [llength $lanes] $lane_area $sram_area $spare_detail [um [$core dx]] [um [$core dy]]]
report "square core" [expr { abs([$core dx] - [$core dy]) <= round(3.78 * $dbu) }] \
  [format "%.2f x %.2f um, die %.2f x %.2f um" [um [$core dx]] [um [$core dy]] [um [$die dx]] [um [$die dy]]]

# Keep-out
set size [expr { round($keepout * $dbu) }]
set keep [list [expr { [$core xMax] - $size }] [expr { [$core yMax] - $size }] [$core xMax] [$core yMax]]
proc inside_keepout { box } {
  lassign $::keep x1 y1 x2 y2
  return [expr { [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2 }]
}
set limit [[$tech findLayer TopMetal1] getNumber]
set intruders {}
foreach inst [$block getInsts] {
  if { [inside_keepout [$inst getBBox]] } {
    lappend intruders "instance [$inst getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [inside_keepout $box] } {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
foreach row [$block getRows] {
  if { [inside_keepout [$row getBBox]] } {
    lappend intruders "row [$row getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if { [$layer getNumber] < $limit && [inside_keepout $box] } {
        lappend intruders "[$net getName] on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if { $wire ne "NULL" && [inside_keepout [$wire getBBox]] } {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while { [$shapes next $shape] } {
      if { [inside_keepout $shape] } {
        lappend intruders "wire of [$net getName]"
        break
      }
    }
  }
}
set hard 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$box xMin] <= [lindex $keep 0] && [$box yMin] <= [lindex $keep 1] && [$box xMax] >= [lindex $keep 2] && [$box yMax] >= [lindex $keep 3] } {
    set hard 1
  }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box xMin] <= [lindex $keep 0] && [$box yMin] <= [lindex $keep 1] && [$box xMax] >= [lindex $keep 2] && [$box yMax] >= [lindex $keep 3] } {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if { $layer ni $obstructed } {
    lappend missing $layer
  }
}
report "keep-out clear" [expr { [llength $intruders] == 0 }] \
  [format "%.2f %.2f %.2f %.2f um: %s" [um [lindex $keep 0]] [um [lindex $keep 1]] [um [lindex $keep 2]] [um [lindex $keep 3]] \
    [expr { [llength $intruders] ? [join [lrange $intruders 0 4] ", "] : "nothing below TopMetal1" }]]
report "keep-out held" [expr { $hard && [llength $missing] == 0 }] \
  [expr { $hard ? "hard placement blockage" : "no hard placement blockage" }][expr { [llength $missing] ? ", no routing obstruction on $missing" : ", routing obstructions on Metal1 to Metal5" }]

# Pad sides
proc side_of { inst } {
  set box [$inst getBBox]
  set distances [list \
    west [expr { [$box xMin] - [$::die xMin] }] east [expr { [$::die xMax] - [$box xMax] }] \
    south [expr { [$box yMin] - [$::die yMin] }] north [expr { [$::die yMax] - [$box yMax] }]]
  set best ""
  set nearest -1
  foreach {side distance} $distances {
    if { $nearest < 0 || $distance < $nearest } {
      set nearest $distance
      set best $side
    }
  }
  return $best
}
proc pad_of_port { port } {
  set bterm [$::block findBTerm $port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    return "NULL"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
set expected_sides {
  west {^pix_(data\[\d+\]|line|frame|pkt|clk)$}
  east {^link_(data\[\d+\]|valid|frame|fclk|ready)$}
  south {^(core_clk|link_clk|rst_n|test_mode|scan_en|scan_in\[\d\]|scan_out\[\d\])$}
  north {^stat_(alarm|error|busy)$}
}
set misplaced {}
set side_pads [dict create west {} east {} south {} north {}]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set want ""
  dict for {side pattern} $expected_sides {
    if { [regexp $pattern $port] } {
      set want $side
    }
  }
  set pad [pad_of_port $port]
  if { $pad eq "NULL" } {
    lappend misplaced "$port has no pad"
    continue
  }
  set side [side_of $pad]
  dict lappend side_pads $side [list $port $pad]
  if { $side ne $want } {
    lappend misplaced "$port on $side, not $want"
  }
}
report "signal pad sides" [expr { [llength $misplaced] == 0 }] \
  [expr { [llength $misplaced] ? [join $misplaced ", "] : "west [llength [dict get $side_pads west]], east [llength [dict get $side_pads east]], south [llength [dict get $side_pads south]], north [llength [dict get $side_pads north]]" }]

set supply_counts [dict create]
foreach pad $pads {
  set master [[$pad getMaster] getName]
  if { [regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $master -> kind] } {
    dict incr supply_counts "[side_of $pad] $kind"
  }
}
set supplies_ok 1
foreach {side kind count} {north Vdd 3 north Vss 3 north IOVdd 2 north IOVss 2 south Vdd 2 south Vss 2 south IOVdd 2 south IOVss 2} {
  if { ![dict exists $supply_counts "$side $kind"] || [dict get $supply_counts "$side $kind"] != $count } {
    set supplies_ok 0
  }
}
report "supply pad sides" $supplies_ok [join [lmap {key value} $supply_counts {format "%s %d" $key $value}] ", "]

proc order_along { entries axis } {
  set keyed {}
  foreach entry $entries {
    set box [[lindex $entry 1] getBBox]
    lappend keyed [list [expr { $axis eq "y" ? [$box yMin] : [$box xMin] }] [lindex $entry 0]]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}
set west_order [order_along [dict get $side_pads west] y]
set east_order [order_along [dict get $side_pads east] y]
set clock_index [lsearch $west_order pix_clk]
report "pix_clk in the middle" [expr { abs($clock_index - ([llength $west_order] - 1) / 2.0) <= 0.5 }] \
  "place $clock_index of [llength $west_order] west pads from the south"
set link_outputs [lsearch -all -inline -not $east_order link_ready]
set forward_index [lsearch $link_outputs link_fclk]
report "link_fclk in the middle" [expr { abs($forward_index - ([llength $link_outputs] - 1) / 2.0) <= 0.5 }] \
  "place $forward_index of [llength $link_outputs] link outputs from the south"
report "link_ready northmost" [expr { [lindex $east_order end] eq "link_ready" }] "northmost east pad is [lindex $east_order end]"

# Macro orientation
set turned {}
foreach sram $srams {
  if { [$sram getOrient] ni {R0 MX} } {
    lappend turned "[$sram getName] [$sram getOrient]"
  }
}
report "SRAM orientation" [expr { [llength $turned] == 0 }] \
  [expr { [llength $turned] ? [join $turned ", "] : "every SRAM R0 or MX" }]

# Halos
set halo [expr { round(10.0 * $dbu) }]
proc gap_between { a b } {
  set dx [expr { max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]) }]
  set dy [expr { max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]) }]
  return [expr { max($dx, $dy) }]
}
set close {}
set macros [concat $srams $lanes]
foreach sram $srams {
  set box [$sram getBBox]
  foreach other $macros {
    if { $other ne $sram && [gap_between $box [$other getBBox]] < $halo } {
      lappend close "[$sram getName] to [$other getName]"
    }
  }
  set edge [expr { min([$box xMin] - [$core xMin], [$core xMax] - [$box xMax], [$box yMin] - [$core yMin], [$core yMax] - [$box yMax]) }]
  if { $edge < $halo } {
    lappend close "[$sram getName] to the core edge"
  }
}
set crowded 0
foreach cell $cells {
  set cell_box [$cell getBBox]
  foreach sram $srams {
    if { [gap_between $cell_box [$sram getBBox]] < $halo } {
      incr crowded
    }
  }
}
report "SRAM halos" [expr { [llength $close] == 0 && $crowded == 0 }] \
  "[llength $close] macros or core edges and $crowded cells within 10 um of an SRAM[expr { [llength $close] ? ": [join [lrange $close 0 3] {, }]" : "" }]"

# Bank ring
set columns [dict create]
foreach entry [lsort -integer -index 0 $banks] {
  set inst [lindex $entry 1]
  dict lappend columns [[$inst getBBox] xMin] $inst
}
set ring_faults {}
if { [dict size $columns] != 2 } {
  lappend ring_faults "[dict size $columns] bank columns"
}
set channels {}
dict for {x column} $columns {
  set stacked [lsort -integer -decreasing -index 0 [lmap inst $column {list [[$inst getBBox] yMin] $inst}]]
  set orientations [lmap item $stacked {[lindex $item 1] getOrient}]
  if { $orientations ne {R0 MX R0 MX} } {
    lappend ring_faults "column at [um $x] um runs $orientations from the top"
    continue
  }
  foreach {upper lower} {0 1 2 3} {
    set top [[lindex $stacked $upper 1] getBBox]
    set bottom [[lindex $stacked $lower 1] getBBox]
    set height [um [expr { [$top yMin] - [$bottom yMax] }]]
    lappend channels $height
    if { $height < 60.0 || $height > 120.0 } {
      lappend ring_faults [format "channel of %.1f um at %.1f um" $height [um [$bottom yMax]]]
    }
  }
  if { [gap_between [[lindex $stacked 1 1] getBBox] [[lindex $stacked 2 1] getBBox]] < $halo } {
    lappend ring_faults "banks back to back closer than the halo"
  }
}

# Bank read stage
# The wire stage runs from the crossbar's request registers to each
# station's registers, taken at their centres. The crossbar's write queues
# feed the request registers and stand nearer the lanes, so they do not
# count.
proc register_centre { pattern } {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach cell $::cells {
    if { [string match sg13g2_*df* [[$cell getMaster] getName]] && [regexp $pattern [$cell getName]] } {
      set box [$cell getBBox]
      set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
      set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}
set bank_boxes [lmap entry $banks {[lindex $entry 1] getBBox}]
set crossbar [register_centre {^u_bank_crossbar\.bank_req_}]
set stage_faults {}
set farthest 0.0
set farthest_pin 0.0
if { $crossbar eq {} } {
  lappend stage_faults "no crossbar registers"
} else {
  lassign $crossbar centre_x centre_y
  set left [[[lindex [dict get $columns [lindex [lsort -integer [dict keys $columns]] 0]] 0] getBBox] xMax]
  set right [lindex [lsort -integer [dict keys $columns]] end]
  if { $centre_x < $left || $centre_x > $right } {
    lappend stage_faults [format "crossbar centre at %.0f um, outside the gap" [um $centre_x]]
  }
  foreach entry $banks {
    set station [register_centre "^gen_bank\\\\?\\\[[lindex $entry 0]\\\\?\\\]\\.u_bank_station\\."]
    if { $station eq {} } {
      lappend stage_faults "no registers in station [lindex $entry 0]"
      continue
    }
    set distance [um [expr { abs([lindex $station 0] - $centre_x) + abs([lindex $station 1] - $centre_y) }]]
    set farthest [expr { max($farthest, $distance) }]
    foreach iterm [[lindex $entry 1] getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" } {
        continue
      }
      set box [$iterm getBBox]
      set distance [um [expr { abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y) }]]
      set farthest_pin [expr { max($farthest_pin, $distance) }]
    }
  }
}
set lane_boxes [lmap lane $lanes {$lane getBBox}]
set lanes_bottom [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box yMin}]]
set lanes_left [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box xMin}]]
set lanes_right [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box xMax}]]
set banks_top [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box yMax}]]
set lane_rows [llength [lsort -unique [lmap box $lane_boxes {$box yMin}]]]
set lane_columns [llength [lsort -unique [lmap box $lane_boxes {$box xMin}]]]
if { $lanes_bottom < $banks_top || $lanes_left > $centre_x || $lanes_right < $centre_x || $lane_rows != 2 || $lane_columns != 2 } {
  lappend ring_faults "lanes are not two rows of two at the north mouth of the gap"
}
report "bank ring" [expr { [llength $ring_faults] == 0 }] \
  [expr { [llength $ring_faults] ? [join $ring_faults ", "] : "two columns of R0, MX, R0, MX, channels [join [lmap height $channels {format %.1f $height}] {, }] um, lanes two by two above the gap" }]
report "bank read stage" [expr { [llength $stage_faults] == 0 && $farthest <= 800.0 }] \
  [expr { [llength $stage_faults] ? [join $stage_faults ", "] : [format "farthest station %.0f um from the crossbar's centre (at most 800), farthest bank pin %.0f um" $farthest $farthest_pin] }]

# Row stores
set stores [dict create]
foreach sram $srams {
  if { [regexp {u_l([12])_store([01])} [$sram getName] -> level index] } {
    dict set stores l$level$index $sram
  }
}
set store_faults {}
foreach {level quadrant} {1 south 2 north} {
  set a [[dict get $stores l${level}0] getBBox]
  set b [[dict get $stores l${level}1] getBBox]
  set upper [expr { [$a yMin] > [$b yMin] ? [dict get $stores l${level}0] : [dict get $stores l${level}1] }]
  set lower [expr { $upper eq [dict get $stores l${level}0] ? [dict get $stores l${level}1] : [dict get $stores l${level}0] }]
  if { [$upper getOrient] ne "R0" || [$lower getOrient] ne "MX" } {
    lappend store_faults "level-$level stores do not face each other"
  }
  set middle_x [expr { ([$a xMin] + [$a xMax]) / 2.0 }]
  set middle_y [expr { ([$a yMin] + [$b yMax]) / 2.0 }]
  set core_middle_x [expr { ([$core xMin] + [$core xMax]) / 2.0 }]
  set core_middle_y [expr { ([$core yMin] + [$core yMax]) / 2.0 }]
  if { $middle_x > $core_middle_x || ($quadrant eq "south") != ($middle_y < $core_middle_y) } {
    lappend store_faults "level-$level stores not in the $quadrant-west"
  }
}
set west_pad_edge [tcl::mathfunc::max {*}[lmap entry [dict get $side_pads west] {[[lindex $entry 1] getBBox] xMax}]]
set store_edge [tcl::mathfunc::min {*}[lmap key [dict keys $stores] {[[dict get $stores $key] getBBox] xMin}]]
set strip [um [expr { $store_edge - $west_pad_edge }]]
report "row stores" [expr { [llength $store_faults] == 0 && $strip >= 60.0 }] \
  [expr { [llength $store_faults] ? [join $store_faults ", "] : [format "facing pairs, %.1f um from the west pads (at least 60)" $strip] }]

# Routing layers
set project [file normalize [file join [file dirname [info script]] ..]]
set layer_faults {}
foreach level {eudialyte coder_lane} {
  set config [file join $project flow $level config.mk]
  set low [setting $config MIN_ROUTING_LAYER]
  set high [setting $config MAX_ROUTING_LAYER]
  if { $low ni {Metal1 Metal2} || $high ne "Metal5" } {
    lappend layer_faults "$level routes signals on $low to $high"
  }
}
set allowed_supply {Metal1 TopMetal1 TopMetal2}
set sram_boxes [lmap sram $srams {$sram getBBox}]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getWireShapeType] eq "DRCFILL" } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { $layer in $allowed_supply } {
        continue
      }
      set over_sram 0
      foreach sram_box $sram_boxes {
        if { [$box xMin] >= [$sram_box xMin] - $halo && [$box xMax] <= [$sram_box xMax] + $halo
             && [$box yMin] >= [$sram_box yMin] - $halo && [$box yMax] <= [$sram_box yMax] + $halo } {
          set over_sram 1
        }
      }
      if { !($layer eq "Metal5" && $over_sram) } {
        lappend layer_faults "[$net getName] strap on $layer at [um [$box xMin]] [um [$box yMin]]"
      }
    }
  }
}
set lane_master [[lindex $lanes 0] getMaster]
foreach mterm [$lane_master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if { [$mterm getSigType] in {POWER GROUND} } {
    if { $layers ne "TopMetal1" } {
      lappend layer_faults "lane supply pin [$mterm getName] on $layers"
    }
  } elseif { [llength [lsearch -all -inline -not -regexp $layers {^Metal[2-5]$}]] > 0 } {
    lappend layer_faults "lane pin [$mterm getName] on $layers"
  }
}
report "routing layers" [expr { [llength $layer_faults] == 0 }] \
  [expr { [llength $layer_faults] ? [join [lrange $layer_faults 0 4] ", "] : "signals Metal2 to Metal5, supply TopMetal1 and TopMetal2 with Metal1 rails and Metal5 over the SRAMs, lane pins Metal2 to Metal5 and TopMetal1" }]

# TopMetal2 spacing
# Lines wider than 5 um keep 5 um from their neighbours where they run side by
# side for more than 50 um, rings and straps included.
set wide_limit [expr { round(5.0 * $dbu) }]
set run_limit [expr { round(50.0 * $dbu) }]
set top_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" } {
        lappend top_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr { min([$box dx], [$box dy]) }]]
      }
    }
  }
}
set close_lines 0
set count [llength $top_shapes]
for { set i 0 } { $i < $count } { incr i } {
  lassign [lindex $top_shapes $i] ax1 ay1 ax2 ay2 a_width
  for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
    lassign [lindex $top_shapes $j] bx1 by1 bx2 by2 b_width
    if { $a_width <= $wide_limit && $b_width <= $wide_limit } {
      continue
    }
    set gap_x [expr { max($bx1 - $ax2, $ax1 - $bx2) }]
    set gap_y [expr { max($by1 - $ay2, $ay1 - $by2) }]
    if { $gap_x > 0 && $gap_y < 0 && $gap_x < $wide_limit && -$gap_y > $run_limit } {
      incr close_lines
    } elseif { $gap_y > 0 && $gap_x < 0 && $gap_y < $wide_limit && -$gap_x > $run_limit } {
      incr close_lines
    }
  }
}
report "TopMetal2 spacing" [expr { $close_lines == 0 }] \
  "$close_lines pairs of lines closer than 5 um beside a line wider than 5 um, of $count lines"

# Scan chains
# Each chain is traced from the core side of its scan_in pad through the scan
# data pins, lockup latches and lane chains to its scan_out pad.
proc core_side { port } {
  set pad [pad_of_port $port]
  if { $pad eq "NULL" } {
    return "NULL"
  }
  foreach iterm [$pad getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne [[$::block findBTerm $port] getNet] } {
      return $iterm
    }
  }
  return "NULL"
}
# Output of a buffer or inverter
proc buffer_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Next element on a scan net
# A scan flop's SCD, a lockup latch's D or a lane's scan_in, also behind
# buffers and the inverter pairs that timing repair puts in. Hold repair in
# scan shift strings up to a few dozen delay cells on one scan net, so the
# search goes that deep, and the bound ends any loop.
set ::buffer_depth 40

proc next_element { net visited { depth 0 } } {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if { [dict exists $visited [$inst getName]] } {
      continue
    }
    if { $pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dl* $master]) || ($pin eq "scan_in" && [[$inst getMaster] isBlock]) } {
      return [list $inst $pin]
    }
    if { $pin eq "A" && [regexp {^sg13g2_(buf|dlygate|inv)} $master] } {
      lappend buffers $inst
    }
  }
  if { $depth < $::buffer_depth } {
    foreach buffer $buffers {
      set found [next_element [[buffer_output $buffer] getNet] $visited [expr { $depth + 1 }]]
      if { [lindex $found 0] ne "NULL" } {
        return $found
      }
    }
  }
  return [list NULL ""]
}

# Net reached through buffers
proc reaches { net target { depth 0 } } {
  if { $net eq $target } {
    return 1
  }
  if { $depth >= $::buffer_depth } {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]] } {
      if { [reaches [[buffer_output $inst] getNet] $target [expr { $depth + 1 }]] } {
        return 1
      }
    }
  }
  return 0
}

# Spare flip-flops
# A spare is a flop named spare_*. It stands outside the chains, each of its
# inputs on the net of a tie cell and its output open.
proc is_flop { inst } {
  return [string match {sg13g2_*df*} [[$inst getMaster] getName]]
}
proc is_spare { inst } {
  return [expr { [string match {spare_*} [$inst getName]] && [is_flop $inst] }]
}
proc tie_net { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [expr { $drivers in {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} }]
}
proc load_count { net driver } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { $iterm ne $driver } {
      incr loads
    }
  }
  return $loads
}

set lane_length [expr { [info exists ::env(SCAN_BLOCK_LENGTH)] ? $::env(SCAN_BLOCK_LENGTH) : 0 }]
set lengths {}
set chain_faults {}
set on_chains 0
set chained [dict create]
set spares_on_chains {}
for { set chain 0 } { $chain < 4 } { incr chain } {
  set start [core_side "scan_in\[$chain\]"]
  set end [core_side "scan_out\[$chain\]"]
  set net [expr { $start eq "NULL" ? "NULL" : [$start getNet] }]
  set length 0
  set last ""
  set visited [dict create]
  while { $net ne "NULL" } {
    if { $end ne "NULL" && [$end getNet] eq $net } {
      break
    }
    lassign [next_element $net $visited] inst pin
    set next "NULL"
    if { $inst ne "NULL" } {
      dict set visited [$inst getName] 1
      if { $pin eq "SCD" } {
        incr length
        set last [$inst getName]
        if { [is_spare $inst] } {
          lappend spares_on_chains "$last on chain $chain"
        } else {
          incr on_chains
          dict set chained $last 1
        }
        set next [[$inst findITerm Q] getNet]
      } elseif { $pin eq "scan_in" } {
        incr length $lane_length
        set last [$inst getName]
        set next [[$inst findITerm scan_out] getNet]
      } else {
        set next [[$inst findITerm Q] getNet]
      }
    } elseif { $end ne "NULL" && [reaches $net [$end getNet]] } {
      break
    }
    set net $next
  }
  if { $net eq "NULL" } {
    lappend chain_faults "chain $chain is not stitched through ($length flops traced)"
  }
  if { [string match *stage1* $last] } {
    lappend chain_faults "chain $chain ends on $last"
  }
  lappend lengths $length
}
set scan_flops 0
set plain_flops 0
set spares {}
set unchained {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if { [is_spare $cell] } {
    lappend spares $cell
  } elseif { [string match sg13g2_sdf* $master] } {
    incr scan_flops
    if { ![dict exists $chained [$cell getName]] } {
      lappend unchained [$cell getName]
    }
  } elseif { [string match sg13g2_df* $master] } {
    incr plain_flops
  }
}
if { $plain_flops > 0 } {
  lappend chain_faults "$plain_flops flops without scan"
}
if { $on_chains != $scan_flops } {
  set fault "$on_chains of $scan_flops scan flops on the chains"
  if { [llength $unchained] } {
    append fault " (off them: [join [lrange $unchained 0 4] {, }])"
  }
  lappend chain_faults $fault
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr { $longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0 }]
report "scan chains" [expr { [llength $chain_faults] == 0 && $spread <= 5.0 }] \
  [format "lengths %s (%.1f%% apart, at most 5%%)%s" [join $lengths {, }] $spread \
    [expr { [llength $chain_faults] ? ": [join $chain_faults {, }]" : "" }]]

# Check the spares' pins
proc plural { count noun } {
  return [expr { $count == 1 ? "1 $noun" : "$count ${noun}s" }]
}
set spare_faults $spares_on_chains
foreach spare $spares {
  foreach iterm [$spare getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin "[$spare getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net eq "NULL" } {
      lappend spare_faults "$pin unconnected"
    } elseif { [$iterm isInputSignal] && ![tie_net $net] } {
      lappend spare_faults "$pin on [$net getName], driven by no tie cell"
    } elseif { [$iterm isOutputSignal] && $net ne "NULL" && [load_count $net $iterm] > 0 } {
      lappend spare_faults "$pin drives [plural [load_count $net $iterm] load] on [$net getName]"
    }
  }
}
set spare_count [plural [llength $spares] "spare flop"]
if { [llength $spare_faults] } {
  set spare_detail "$spare_count, [plural [llength $spare_faults] fault]: [join [lrange $spare_faults 0 5] {, }]"
} elseif { [llength $spares] } {
  set spare_detail "$spare_count, off the chains with every input on a tie cell and every output open"
} else {
  set spare_detail $spare_count
}
report "spare flops" [expr { [llength $spare_faults] == 0 }] $spare_detail

# Release field ties
# Each bit of the release field in status word 12 is a tie cell of its own,
# held by name through the tie repair, so that a metal revision changes a
# bit by moving one connection.
set field_values [dict create eudialyte_r2 0x20]
if { [dict exists $field_values $configuration] } {
  set field_faults {}
  set field_value 0
  for { set bit 0 } { $bit < 8 } { incr bit } {
    set name "u_output_framer.u_release_field.gen_bit\[$bit\].gen_tie.u_tie"
    set tie [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    if { $tie eq "NULL" } {
      set tie [$block findInst $name]
    }
    if { $tie eq "NULL" } {
      lappend field_faults "no $name"
      continue
    }
    set master [[$tie getMaster] getName]
    if { $master ni {sg13g2_tiehi sg13g2_tielo} } {
      lappend field_faults "$name is $master"
      continue
    }
    if { $master eq "sg13g2_tiehi" } {
      set field_value [expr { $field_value | (1 << $bit) }]
    }
    set output [$tie findITerm [expr { $master eq "sg13g2_tiehi" ? "L_HI" : "L_LO" }]]
    set net [$output getNet]
    set loads [expr { $net eq "NULL" ? 0 : [load_count $net $output] }]
    if { $loads != 1 } {
      lappend field_faults "$name drives [plural $loads load]"
    }
  }
  set expected [dict get $field_values $configuration]
  if { [llength $field_faults] == 0 && $field_value != $expected } {
    lappend field_faults [format "the ties give 0x%02X, not %s" $field_value $expected]
  }
  report "release field ties" [expr { [llength $field_faults] == 0 }] \
    [expr { [llength $field_faults] ? [join $field_faults {, }] : [format "0x%02X from eight ties, each with one load" $field_value] }]
}

# A row that names no check fails too
foreach row $::bad_rows {
  puts "FAIL  signoff/pending: row $row names no chip configuration"
  incr failures
}
foreach key [dict keys $::listed] {
  if { [lsearch -exact $::reported_keys $key] < 0 } {
    puts "FAIL  signoff/pending: row floorplan-$key@$configuration names no check"
    incr failures
  }
}
puts "$passed of $checks checks passed, $open_items open and listed"
exit [expr { $failures > 0 }]
