# Floorplan record

set crossbar_prefix u_bank_crossbar.
set request_pattern {^u_bank_crossbar\.bank_req_}
set station_pattern {^gen_bank\[([0-9]+)\]\.u_bank_station\.}
set read_data_pattern {^gen_bank\[([0-9]+)\]\.u_bank_station\.rdata}
set reader_prefix u_reorder_reader.
set bank_pattern {^gen_bank\[([0-9]+)\]\.u_bank_station\.u_sram\.u_macro$}
set passing_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_dlyb*}
set sequential_cells {sg13g2_*df* sg13g2_dlh* sg13g2_dll* sg13g2_slgcp*}
set stage_limit 800.0

# Read the views and the final layout
foreach lef $::env(RECORD_LEFS) {
  read_lef $lef
}
read_def $::env(RECORD_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc point {x y} {
  return [format "%.1f, %.1f" $x $y]
}

# Measure a macro
# Returns lower-left and centre in um, the orientation and the edge that
# its signal pins sit on.
proc macro_place {inst} {
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set pin_x 0.0
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]]}]
    set pin_y [expr {$pin_y + [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]]}]
    incr pins
  }
  set edge -
  if {$pins > 0} {
    set pin_x [expr {$pin_x / $pins}]
    set pin_y [expr {$pin_y / $pins}]
    set gaps [list south [expr {$pin_y - $y0}] north [expr {$y1 - $pin_y}] \
      west [expr {$pin_x - $x0}] east [expr {$x1 - $pin_x}]]
    set nearest 1e9
    foreach {side gap} $gaps {
      if {$gap < $nearest} {
        set nearest $gap
        set edge $side
      }
    }
  }
  return [list $x0 $y0 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
    [$inst getOrient] $edge $pin_x $pin_y $x1 $y1]
}

# Find the crossbar's centroid
set sum_x 0.0
set sum_y 0.0
set crossbar_cells 0
foreach inst [$block getInsts] {
  if {![string match $crossbar_prefix* [plain [$inst getName]]] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]}]
  set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]}]
  incr crossbar_cells
}
if {$crossbar_cells == 0} {
  puts "record: no placed cell of $crossbar_prefix"
  exit 1
}
set crossbar_x [expr {$sum_x / $crossbar_cells}]
set crossbar_y [expr {$sum_y / $crossbar_cells}]
puts "record: crossbar centroid [point $crossbar_x $crossbar_y] of $crossbar_cells cells"

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_register {inst} {
  return [matches_any [[$inst getMaster] getName] $::sequential_cells]
}

# Build a net's routed tree
# Nodes are points on a layer. Edges join the points along each segment,
# with every point of the net that lies on it, and the two layers of each
# via at no length.
proc routed_tree {net} {
  set segments {}
  set edges {}
  set points [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    set layer {}
    set ids [dict create]
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set last {}
        set layer [[$decoder getLayer] getName]
      } elseif {$step == $odb::dbWireDecoder_JUNCTION} {
        set layer [[$decoder getLayer] getName]
        set last [expr {[dict exists $ids [$decoder getJunctionValue]] ? [dict get $ids [$decoder getJunctionValue]] : {}}]
      } elseif {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set here [lrange [$decoder getPoint] 0 1]
        dict set ids [$decoder getJunctionId] $here
        dict set points [list {*}$here $layer] 1
        if {[llength $last]} {
          lappend segments [list $layer {*}$last {*}$here]
        }
        set last $here
      } elseif {$step in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] && [llength $last]} {
        set via [expr {$step == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [list {*}$last [[$via getBottomLayer] getName]]
        set top [list {*}$last [[$via getTopLayer] getName]]
        dict set points $bottom 1
        dict set points $top 1
        lappend edges [list $bottom $top 0]
        set layer [[$decoder getLayer] getName]
      }
    }
  }
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    set along {}
    foreach point [dict keys $points] {
      lassign $point x y point_layer
      if {$point_layer eq $layer && $x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)
          && ($x - $x1) * ($y2 - $y1) == ($y - $y1) * ($x2 - $x1)} {
        lappend along [list [expr {abs($x - $x1) + abs($y - $y1)}] $point]
      }
    }
    set previous {}
    foreach entry [lsort -integer -index 0 $along] {
      if {[llength $previous]} {
        lappend edges [list [lindex $previous 1] [lindex $entry 1] [expr {[lindex $entry 0] - [lindex $previous 0]}]]
      }
      set previous $entry
    }
  }
  set neighbours [dict create]
  foreach edge $edges {
    lassign $edge a b length
    dict lappend neighbours $a [list $b $length]
    dict lappend neighbours $b [list $a $length]
  }
  return [list [dict keys $points] $neighbours]
}

# Point of the tree nearest a pin
proc nearest_point {points iterm} {
  set box [$iterm getBBox]
  set best {}
  set nearest {}
  foreach point $points {
    lassign $point x y
    set gap [expr {max([$box xMin] - $x, 0, $x - [$box xMax]) + max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$nearest eq {} || $gap < $nearest} {
      set nearest $gap
      set best $point
    }
  }
  return $best
}

# Measure the route from a driver to one of its loads
# The length runs along the routed tree from the driver's pin to the load's
# pin, so that the other branches of a net with many loads do not count.
# Distances from each driver are kept.
proc route_um {driver load} {
  global routes
  set net [$driver getNet]
  if {![info exists routes($driver)]} {
    lassign [routed_tree $net] points neighbours
    set start [nearest_point $points $driver]
    set distance [dict create]
    if {[llength $start]} {
      dict set distance $start 0
      set queue [list [list 0 $start]]
      while {[llength $queue]} {
        set queue [lsort -integer -index 0 $queue]
        lassign [lindex $queue 0] length point
        set queue [lrange $queue 1 end]
        if {$length > [dict get $distance $point] || ![dict exists $neighbours $point]} {
          continue
        }
        foreach step [dict get $neighbours $point] {
          lassign $step next edge
          set further [expr {$length + $edge}]
          if {![dict exists $distance $next] || $further < [dict get $distance $next]} {
            dict set distance $next $further
            lappend queue [list $further $next]
          }
        }
      }
    }
    set routes($driver) [list $points $distance]
  }
  lassign $routes($driver) points distance
  set end [nearest_point $points $load]
  if {![dict exists $distance $end]} {
    return 0.0
  }
  return [um [dict get $distance $end]]
}

# Trace the request stage
# Each path runs from a crossbar request register to a bank station, through
# the buffers and delay cells that repair put on it. The longest routed path
# to each station is kept. Scan data pins end no path.
proc trace {driver length depth} {
  global request_longest station_pattern passing_cells
  foreach iterm [[$driver getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    set reached [expr {$length + [route_um $driver $iterm]}]
    if {[regexp $station_pattern $name -> bank]} {
      if {![info exists request_longest($bank)] || $reached > $request_longest($bank)} {
        set request_longest($bank) $reached
      }
      continue
    }
    if {![matches_any [[$inst getMaster] getName] $passing_cells] || $depth >= 8} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        trace $output $reached [expr {$depth + 1}]
      }
    }
  }
}

array set routes {}
array set request_longest {}
set request_registers 0
foreach inst [$block getInsts] {
  if {![regexp $request_pattern [plain [$inst getName]]] || ![is_register $inst]} {
    continue
  }
  incr request_registers
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      trace $iterm 0.0 0
    }
  }
}
puts "record: $request_registers crossbar request registers traced"

# Trace the return stage
# Read data leaves the station's read data register, passes the crossbar's
# merge of the eight banks, where the valid flags select, and the reader's
# write select, and ends at the data pin of a reader register. The path
# runs through any gate, so the longest route from each driver to a reader
# register is kept per driver.
proc to_reader {driver depth} {
  global reach reader_prefix
  if {[info exists reach($driver)]} {
    return $reach($driver)
  }
  set best -1.0
  foreach iterm [[$driver getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      continue
    }
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D" && [string match $reader_prefix* [plain [$inst getName]]]} {
        set best [expr {max($best, [route_um $driver $iterm])}]
      }
      continue
    }
    if {$depth >= 32} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set further [to_reader $output [expr {$depth + 1}]]
        if {$further >= 0.0} {
          set best [expr {max($best, [route_um $driver $iterm] + $further)}]
        }
      }
    }
  }
  set reach($driver) $best
  return $best
}

array set reach {}
array set return_longest {}
set read_registers 0
foreach inst [$block getInsts] {
  if {![regexp $read_data_pattern [plain [$inst getName]] -> bank] || ![is_register $inst]} {
    continue
  }
  incr read_registers
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  set length [to_reader $output 0]
  if {$length >= 0.0 && (![info exists return_longest($bank)] || $length > $return_longest($bank))} {
    set return_longest($bank) $length
  }
}
puts "record: $read_registers station read data registers traced"

# Collect the macros
set banks {}
set others {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain [$inst getName]]
  if {[regexp $bank_pattern $name -> bank]} {
    lappend banks [list $bank $name $inst]
  } else {
    lappend others [list $name $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
set others [lsort -index 0 $others]
if {[llength $banks] != 8} {
  puts "record: [llength $banks] bank macros found, 8 expected"
  exit 1
}

# Take the latency figures
proc figures {words} {
  set result {}
  foreach word $words {
    if {[regexp {^([0-9]+)=([0-9]+)$} $word -> bank cycles]} {
      dict set result $bank $cycles
    }
  }
  return $result
}
set rtl_cycles [figures $::env(RECORD_RTL_CYCLES)]
set netlist_cycles [figures $::env(RECORD_NETLIST_CYCLES)]

# Judge the stages
# A stage over the limit fails unless a row floorplan-bank-stages@CONFIG of
# the pending list names it with its figure, as in "request stage of bank 4
# at 879 um". A listed stage that is no longer over, or whose figure moved,
# fails too, so that the row follows the layout.
set configuration $::env(RECORD_CONFIG)
set configurations {eudialyte eudialyte_eco eudialyte_spares eudialyte_metal eudialyte_r2}
set listed [dict create]
set stage_faults {}
set pending $::env(RECORD_PENDING)
if {[file exists $pending]} {
  set handle [open $pending]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^(floorplan-bank-stages(\S*))\s*(.*)$} $line -> row suffix reason]
        || ($suffix ne "" && ![string match @* $suffix])} {
      continue
    }
    set row_config [string range $suffix 1 end]
    if {$row_config ni $configurations} {
      lappend stage_faults "row $row names no chip configuration"
    } elseif {$row_config eq $configuration} {
      foreach {match stage bank figure} [regexp -all -inline {(request|return) stage of bank ([0-9]+) at ([0-9]+) um} $reason] {
        dict set listed "$stage $bank" $figure
      }
    }
  }
  close $handle
}
set measured [dict create]
foreach bank [array names request_longest] {
  dict set measured "request $bank" $request_longest($bank)
}
foreach bank [array names return_longest] {
  dict set measured "return $bank" $return_longest($bank)
}
set open_stages {}
foreach bank {0 1 2 3 4 5 6 7} {
  foreach stage {request return} {
    if {![dict exists $measured "$stage $bank"]} {
      lappend stage_faults "no $stage path of bank $bank traced"
      continue
    }
    set length [dict get $measured "$stage $bank"]
    set figure [format %.0f $length]
    set item "$stage stage of bank $bank at $figure um"
    set over [expr {$length > $stage_limit}]
    if {[dict exists $listed "$stage $bank"]} {
      set listed_figure [dict get $listed "$stage $bank"]
      if {!$over} {
        lappend stage_faults "$item is within [format %.0f $stage_limit] um, so its listing must go"
      } elseif {$listed_figure != $figure} {
        lappend stage_faults "$item is listed at $listed_figure um"
      } else {
        lappend open_stages $item
      }
      dict unset listed "$stage $bank"
    } elseif {$over} {
      lappend stage_faults "$item, over [format %.0f $stage_limit] um"
    }
  }
}
foreach item [dict keys $listed] {
  lassign $item stage bank
  lappend stage_faults "the listed $stage stage of bank $bank is of no bank in the layout"
}

# Write a list table
# $rows holds the header row first.
proc table {out widths rows} {
  puts $out ".. list-table::"
  puts $out "   :header-rows: 1"
  puts $out "   :widths: $widths"
  puts $out ""
  foreach row $rows {
    set first 1
    foreach cell $row {
      puts $out [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  puts $out ""
}

# Write the page
set out [open $::env(RECORD_PAGE) w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "Floorplan record"
puts $out "================"
puts $out ""
puts $out "This page is generated by ``scripts/floorplan_record.sh``, which"
puts $out "``make floorplan-record`` runs on the final layout of the release."
puts $out "Edit the scripts, not this page. It records where the eight spill-buffer"
puts $out "banks sit against the crossbar, and the read latency that you measure to"
puts $out "each bank."
puts $out ""
puts $out "The figures come from ``$::env(RECORD_DEF_NAME)``, the layout of"
puts $out "configuration ``$::env(RECORD_CONFIG)``, read at commit"
puts $out "``$::env(RECORD_COMMIT)``$::env(RECORD_CHANGES). Coordinates are in micrometres"
puts $out "from the lower-left corner of the die. Orientations are those of the DEF."
puts $out "R0 is the macro as drawn, MX is mirrored top to bottom and MY left to"
puts $out "right. The pin edge is the side nearest the centre of the macro's signal"
puts $out "pins."
puts $out ""

puts $out "Outline"
puts $out "-------"
puts $out ""
set rows [list [list area "lower-left (um)" "upper-right (um)" "size (um)"]]
foreach {label box} [list die $die core $core] {
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  lappend rows [list $label [point $x0 $y0] [point $x1 $y1] \
    [format "%.1f x %.1f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]]
}
table $out "20 25 25 30" $rows

puts $out "Banks"
puts $out "-----"
puts $out ""
puts $out "The crossbar's position is taken as the centroid of its $crossbar_cells placed"
puts $out "cells (its registers and their tie cells), at ([point $crossbar_x $crossbar_y]) um."
puts $out "Each distance is Manhattan, to that centroid, from the centre of the"
puts $out "bank's macro and from the centre of its signal pins."
puts $out ""
puts $out "A read crosses two wire stages, each of at most [format %.0f $stage_limit] um. The request"
puts $out "stage runs from the crossbar's request register to the bank's station,"
puts $out "through the buffers on it. The return stage runs from the station's read"
puts $out "data register through the crossbar's merge of the eight banks to the"
puts $out "reader's capture register. Each figure is the longest such path,"
puts $out "measured along the routed wires from pin to pin and summed over the nets"
puts $out "on it, so that the other branches of a net with several loads do not"
puts $out "count. The crossbar's request registers for a bank are placed part of the"
puts $out "way towards it, so the request stage can be shorter than the distance"
puts $out "from the centroid."
puts $out ""
puts $out "The latency is counted in core clock cycles from the edge that launches"
puts $out "the reader's request to the edge that captures its data. The netlist"
puts $out "figure comes from the routed netlist simulated with zero delay, and the"
puts $out "timing of those paths is judged by sign-off."
puts $out ""
set rows [list [list bank "lower-left (um)" "centre (um)" orientation "pin edge" \
  "centre to crossbar (um)" "pins to crossbar (um)" "request stage (um)" "return stage (um)" \
  "RTL latency (cycles)" "netlist latency (cycles)"]]
foreach entry $banks {
  lassign $entry bank name inst
  lassign [macro_place $inst] x0 y0 x y orient edge pin_x pin_y
  set centre_distance [expr {abs($x - $crossbar_x) + abs($y - $crossbar_y)}]
  set pin_distance [expr {abs($pin_x - $crossbar_x) + abs($pin_y - $crossbar_y)}]
  set request [expr {[info exists request_longest($bank)] ? [format %.0f $request_longest($bank)] : "-"}]
  set return [expr {[info exists return_longest($bank)] ? [format %.0f $return_longest($bank)] : "-"}]
  set rtl [expr {[dict exists $rtl_cycles $bank] ? [dict get $rtl_cycles $bank] : "-"}]
  set netlist [expr {[dict exists $netlist_cycles $bank] ? [dict get $netlist_cycles $bank] : "-"}]
  lappend rows [list $bank [point $x0 $y0] [point $x $y] $orient $edge \
    [format %.0f $centre_distance] [format %.0f $pin_distance] $request $return $rtl $netlist]
  puts "record: bank $bank at [point $x0 $y0] $orient, pins $edge, [format %.0f $centre_distance] um, request $request um, return $return um, latency $rtl and $netlist cycles"
}
table $out "6 11 11 8 7 9 9 9 9 10 11" $rows
puts $out "Bank k is the macro ``gen_bank\[k\].u_bank_station.u_sram.u_macro``."
puts $out ""
if {[llength $open_stages] == 0} {
  puts $out "Every stage is within [format %.0f $stage_limit] um."
} else {
  puts $out "These stages are longer than [format %.0f $stage_limit] um, and stand as open items of the"
  puts $out "configuration ``$configuration``: [join $open_stages {, }]."
}
puts $out ""

puts $out "Row stores and lanes"
puts $out "--------------------"
puts $out ""
set rows [list [list instance macro "lower-left (um)" "centre (um)" orientation "pin edge"]]
foreach entry $others {
  lassign $entry name inst
  lassign [macro_place $inst] x0 y0 x y orient edge
  lappend rows [list "``$name``" [[$inst getMaster] getName] [point $x0 $y0] [point $x $y] $orient $edge]
  puts "record: $name at [point $x0 $y0] $orient"
}
table $out "30 26 14 14 8 8" $rows
close $out
puts "record: wrote $::env(RECORD_PAGE)"

# Report the stages
if {[llength $stage_faults]} {
  puts "record: FAIL bank stages of $configuration: [join $stage_faults {, }]"
  exit 3
} elseif {[llength $open_stages]} {
  puts "record: OPEN bank stages of $configuration: [join $open_stages {, }]; listed in $pending"
} else {
  puts "record: PASS bank stages of $configuration: every stage within [format %.0f $stage_limit] um"
}
