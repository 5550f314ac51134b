# Floorplan record

set crossbar_prefix u_bank_crossbar.
set station_pattern {^gen_bank\[([0-9]+)\]\.u_bank_station\.}
set bank_pattern {^gen_bank\[([0-9]+)\]\.u_bank_station\.u_sram\.u_macro$}
set passing_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_dlyb*}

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

# Trace the routed request nets
# Each path runs from a crossbar cell to a bank station, through the
# buffers and delay cells that repair put on it. The longest routed path
# to each station is kept.
proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set here [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        incr length [expr {abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
      }
      set last $here
    } elseif {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last {}
    }
  }
  return [um $length]
}

proc trace {net length depth} {
  global longest station_pattern passing_cells
  set length [expr {$length + [wire_um $net]}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    if {[regexp $station_pattern $name -> bank]} {
      if {![info exists longest($bank)] || $length > $longest($bank)} {
        set longest($bank) $length
      }
      continue
    }
    set master [[$inst getMaster] getName]
    set passing 0
    foreach pattern $passing_cells {
      if {[string match $pattern $master]} {
        set passing 1
      }
    }
    if {!$passing || $depth >= 8} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        trace [$output getNet] $length [expr {$depth + 1}]
      }
    }
  }
}

array set longest {}
foreach inst [$block getInsts] {
  if {![string match $crossbar_prefix* [plain [$inst getName]]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      trace [$iterm getNet] 0.0 0
    }
  }
}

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
puts $out "The figures come from ``$::env(RECORD_DEF_NAME)``, read at commit"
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
puts $out "bank's macro and from the centre of its signal pins. The routed length is"
puts $out "that of the longest request path from a crossbar register to the bank's"
puts $out "station, summed over the buffers on it. The crossbar's request registers"
puts $out "for a bank are placed part of the way towards it, so this length can be"
puts $out "shorter than the distance from the centroid."
puts $out ""
puts $out "The latency is counted in core clock cycles from the edge that launches"
puts $out "the reader's request to the edge that captures its data. The netlist"
puts $out "figure comes from the routed netlist simulated with zero delay, and the"
puts $out "timing of those paths is judged by sign-off."
puts $out ""
set rows [list [list bank "lower-left (um)" "centre (um)" orientation "pin edge" \
  "centre to crossbar (um)" "pins to crossbar (um)" "longest routed request (um)" \
  "RTL latency (cycles)" "netlist latency (cycles)"]]
foreach entry $banks {
  lassign $entry bank name inst
  lassign [macro_place $inst] x0 y0 x y orient edge pin_x pin_y
  set centre_distance [expr {abs($x - $crossbar_x) + abs($y - $crossbar_y)}]
  set pin_distance [expr {abs($pin_x - $crossbar_x) + abs($pin_y - $crossbar_y)}]
  set routed -
  if {[info exists longest($bank)]} {
    set routed [format %.0f $longest($bank)]
  }
  set rtl [expr {[dict exists $rtl_cycles $bank] ? [dict get $rtl_cycles $bank] : "-"}]
  set netlist [expr {[dict exists $netlist_cycles $bank] ? [dict get $netlist_cycles $bank] : "-"}]
  lappend rows [list $bank [point $x0 $y0] [point $x $y] $orient $edge \
    [format %.0f $centre_distance] [format %.0f $pin_distance] $routed $rtl $netlist]
  puts "record: bank $bank at [point $x0 $y0] $orient, pins $edge, [format %.0f $centre_distance] um, routed $routed um, latency $rtl and $netlist cycles"
}
table $out "6 12 12 9 7 10 10 10 10 10" $rows
puts $out "Bank k is the macro ``gen_bank\[k\].u_bank_station.u_sram.u_macro``."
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
