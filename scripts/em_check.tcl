# DC electromigration check

set tech_lef $::env(EM_TECH_LEF)
set layout $::env(EM_LAYOUT)
set current_files $::env(EM_CURRENTS)

# The solver can put a via's lower node a little off the via, so vias are
# matched to nodes within this distance.
set tolerance_um 2.0

proc fail { message } {
  puts "FAIL em-check: $message"
  exit 1
}

# Read the current limits
# Each layer's DCCURRENTDENSITY AVERAGE is one value or a table over wire
# width, in mA per um of width on routing layers and mA per cut on cut layers.
set stream [open $tech_lef]
set text [read $stream]
close $stream
regsub -all -line {#.*$} $text {} text
set tokens [regexp -all -inline {\S+} [string map {";" " ; "} $text]]
set limits [dict create]
set kind ""
set name ""
for { set i 0 } { $i < [llength $tokens] } { incr i } {
  set token [lindex $tokens $i]

  # Sections end on END and their name
  if { $kind eq "" } {
    if { $token in {LAYER VIA VIARULE SITE MACRO NONDEFAULTRULE} } {
      set kind $token
      set name [lindex $tokens [incr i]]
    } elseif { $token in {UNITS PROPERTYDEFINITIONS SPACING} } {
      set kind $token
      set name $token
    }
    continue
  }
  if { $token eq "END" && [lindex $tokens [expr { $i + 1 }]] eq $name } {
    set kind ""
    incr i
    continue
  }
  if { $kind ne "LAYER" || $token ne "DCCURRENTDENSITY" } {
    continue
  }

  # One value, or a table over width
  set layer $name
  if { [lindex $tokens [incr i]] ne "AVERAGE" } {
    fail "unread DCCURRENTDENSITY of $layer"
  }
  set next [lindex $tokens [incr i]]
  if { [string is double -strict $next] && [lindex $tokens [expr { $i + 1 }]] eq ";" } {
    dict set limits $layer [list 0.0 $next]
    incr i
  } elseif { $next eq "WIDTH" } {
    set widths {}
    while { [set word [lindex $tokens [incr i]]] ne ";" } { lappend widths $word }
    if { [lindex $tokens [incr i]] ne "TABLEENTRIES" } {
      fail "unread DCCURRENTDENSITY table of $layer"
    }
    set values {}
    while { [set word [lindex $tokens [incr i]]] ne ";" } { lappend values $word }
    if { [llength $widths] != [llength $values] || [llength $values] == 0 } {
      fail "DCCURRENTDENSITY table of $layer has [llength $widths] widths and [llength $values] entries"
    }
    set table {}
    foreach width $widths value $values { lappend table $width $value }
    dict set limits $layer $table
  } else {
    fail "unread DCCURRENTDENSITY form of $layer: $next"
  }
}
if { [dict size $limits] == 0 } {
  fail "no DCCURRENTDENSITY in $tech_lef"
}
puts "em: limits of [dict size $limits] layers from $tech_lef"

# Density at a width, interpolated in the table and held at its ends
proc density { layer width } {
  set table [dict get $::limits $layer]
  lassign $table first_width first_value
  if { [llength $table] == 2 || $width <= $first_width } {
    return $first_value
  }
  foreach { low low_value } [lrange $table 0 end-2] { high high_value } [lrange $table 2 end] {
    if { $width <= $high } {
      return [expr { $low_value + ($high_value - $low_value) * ($width - $low) / ($high - $low) }]
    }
  }
  return [lindex $table end]
}

# Load the layout
if { [file extension $layout] eq ".odb" } {
  read_db $layout
} else {
  read_lef $tech_lef
  foreach lef [expr { [info exists ::env(EM_LEFS)] ? $::env(EM_LEFS) : {} }] {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr { 10 * $dbu }]

# Add a wire shape to the index
proc add_wire { layer xl yl xh yh } {
  set entry [list $xl $yl $xh $yh]
  if { $xh - $xl >= $yh - $yl } {
    dict lappend ::wires "$layer H [expr { ($yl + $yh) / 2 }]" $entry
  }
  if { $yh - $yl >= $xh - $xl } {
    dict lappend ::wires "$layer V [expr { ($xl + $xh) / 2 }]" $entry
  }
  dict lappend ::layer_wires $layer $entry
}

# Index the supply wires and vias of a net
# Wires, the metal of vias among them, are keyed by layer, direction and
# centre line, vias by layer pair and a 10 um bin.
proc index_net { net } {
  set ::wires [dict create]
  set ::layer_wires [dict create]
  set ::vias [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        set cuts 0
        set cut_layer ""
        lassign [$box getViaXY] via_x via_y
        foreach shape [$via getBoxes] {
          set shape_layer [$shape getTechLayer]
          if { [$shape_layer getType] eq "CUT" } {
            incr cuts
            set cut_layer $shape_layer
          } else {
            add_wire [$shape_layer getName] [expr { $via_x + [$shape xMin] }] [expr { $via_y + [$shape yMin] }] \
              [expr { $via_x + [$shape xMax] }] [expr { $via_y + [$shape yMax] }]
          }
        }
        if { $cuts == 0 } {
          fail "via [$via getName] has no cut"
        }
        set lower [[$cut_layer getLowerLayer] getName]
        set upper [[$cut_layer getUpperLayer] getName]
        set cut_layer [$cut_layer getName]
        set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts $cut_layer]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 / $::bin }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 / $::bin }]
        dict lappend ::vias "$lower $upper $x $y" $entry
      } else {
        add_wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  set ::pins [dict create]
  set ::pin_shapes [dict create]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    for { set x [expr { [$box xMin] / $::bin }] } { $x <= [$box xMax] / $::bin } { incr x } {
      for { set y [expr { [$box yMin] / $::bin }] } { $y <= [$box yMax] / $::bin } { incr y } {
        dict lappend ::pins "$x $y" $iterm
      }
    }
  }
}

# Pin shapes of a cell on a layer, placed
proc pin_shapes { iterm layer } {
  if { [dict exists $::pin_shapes "$iterm $layer"] } {
    return [dict get $::pin_shapes "$iterm $layer"]
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set place [$inst getBBox]
  set left [$place xMin]
  set bottom [$place yMin]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer } {
        continue
      }
      set corners {}
      foreach { x y } [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch $orient {
          R0 { lappend corners [expr { $left + $x }] [expr { $bottom + $y }] }
          R90 { lappend corners [expr { $left + $height - $y }] [expr { $bottom + $x }] }
          R180 { lappend corners [expr { $left + $width - $x }] [expr { $bottom + $height - $y }] }
          R270 { lappend corners [expr { $left + $y }] [expr { $bottom + $width - $x }] }
          MY { lappend corners [expr { $left + $width - $x }] [expr { $bottom + $y }] }
          MX { lappend corners [expr { $left + $x }] [expr { $bottom + $height - $y }] }
          MXR90 { lappend corners [expr { $left + $y }] [expr { $bottom + $x }] }
          MYR90 { lappend corners [expr { $left + $height - $y }] [expr { $bottom + $width - $x }] }
        }
      }
      lassign $corners x0 y0 x1 y1
      lappend shapes [list [expr { min($x0, $x1) }] [expr { min($y0, $y1) }] [expr { max($x0, $x1) }] [expr { max($y0, $y1) }]]
    }
  }
  dict set ::pin_shapes "$iterm $layer" $shapes
  return $shapes
}

# Width of the pin shapes under a segment's ends, in um
# A segment inside a cell's pin may run between two of its shapes, so each
# end is taken on its own: the widest shape at each end, the narrower end.
proc pin_width { layer x0 y0 x1 y1 } {
  set width -1
  foreach { x y } [list $x0 $y0 $x1 $y1] {
    set key "[expr { $x / $::bin }] [expr { $y / $::bin }]"
    if { ![dict exists $::pins $key] } {
      return -1
    }
    set widest -1
    foreach iterm [dict get $::pins $key] {
      foreach shape [pin_shapes $iterm $layer] {
        lassign $shape xl yl xh yh
        if { $xl <= $x && $x <= $xh && $yl <= $y && $y <= $yh } {
          set widest [expr { max($widest, [across $xl $yl $xh $yh $x0 $y0 $x1 $y1]) }]
        }
      }
    }
    if { $widest < 0 } {
      return -1
    }
    if { $width < 0 || $widest < $width } {
      set width $widest
    }
  }
  return [expr { double($width) / $::dbu }]
}

# Side of a shape across a segment: the narrow side for a slanted one
proc across { xl yl xh yh x0 y0 x1 y1 } {
  if { $y0 == $y1 && $x0 != $x1 } {
    return [expr { $yh - $yl }]
  }
  if { $x0 == $x1 && $y0 != $y1 } {
    return [expr { $xh - $xl }]
  }
  return [expr { min($xh - $xl, $yh - $yl) }]
}

# Width under a wire segment, in um; -1 where no wire holds it
# Where shapes overlap, the widest one that holds the whole segment counts.
proc segment_width { layer x0 y0 x1 y1 } {
  set low_x [expr { min($x0, $x1) }]
  set high_x [expr { max($x0, $x1) }]
  set low_y [expr { min($y0, $y1) }]
  set high_y [expr { max($y0, $y1) }]
  set candidates {}
  if { $y0 == $y1 && [dict exists $::wires "$layer H $y0"] } {
    lappend candidates [dict get $::wires "$layer H $y0"]
  }
  if { $x0 == $x1 && [dict exists $::wires "$layer V $x0"] } {
    lappend candidates [dict get $::wires "$layer V $x0"]
  }

  # Wires off the centre line are searched in full
  lappend candidates [expr { [dict exists $::layer_wires $layer] ? [dict get $::layer_wires $layer] : {} }]
  foreach boxes $candidates {
    set width -1
    foreach box $boxes {
      lassign $box xl yl xh yh
      if { $xl <= $low_x && $high_x <= $xh && $yl <= $low_y && $high_y <= $yh } {
        set width [expr { max($width, [across $xl $yl $xh $yh $x0 $y0 $x1 $y1]) }]
      }
    }
    if { $width >= 0 } {
      return [expr { double($width) / $::dbu }]
    }
  }
  return -1
}

# Cut layer and cut count of the via nearest a segment between two layers
# The solver puts the two nodes of a via segment on grids of their own
# layers, several microns apart on the top metals, so the via is judged by
# its distance to the box that the two nodes span.
proc segment_via { lower upper x0 y0 x1 y1 } {
  set best {}
  set best_distance -1
  set span_xl [expr { min($x0, $x1) }]
  set span_xh [expr { max($x0, $x1) }]
  set span_yl [expr { min($y0, $y1) }]
  set span_yh [expr { max($y0, $y1) }]
  foreach { x y } [list $x0 $y0 $x1 $y1] {
    set column [expr { $x / $::bin }]
    set row [expr { $y / $::bin }]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "$lower $upper [expr { $column + $dx }] [expr { $row + $dy }]"
        if { ![dict exists $::vias $key] } {
          continue
        }
        foreach via [dict get $::vias $key] {
          lassign $via xl yl xh yh
          set distance [expr { hypot(max(0, max($xl - $span_xh, $span_xl - $xh)), max(0, max($yl - $span_yh, $span_yl - $yh))) }]
          if { $best_distance < 0 || $distance < $best_distance } {
            set best_distance $distance
            set best $via
          }
        }
      }
    }
  }
  if { $best_distance < 0 || $best_distance > $::tolerance_um * $::dbu } {
    return {}
  }
  return [lrange $best 4 5]
}

# Judge every segment of every net
set worst [dict create]
set unmatched 0
set failed 0
foreach current_file $current_files {
  set net_name [lindex [split [file tail $current_file] .] 0]
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    fail "$current_file names net $net_name, which the layout lacks"
  }
  index_net $net
  puts "em: $net_name: [dict size $::wires] wire lines and [dict size $::vias] via bins in the layout"

  set stream [open $current_file]
  set header [gets $stream]
  if { ![string match "Node0 Layer,*Current" $header] } {
    fail "$current_file has no current table header"
  }
  set rows 0
  while { [gets $stream line] >= 0 } {
    if { $line eq "" } {
      continue
    }
    set fields [split $line ,]
    if { [llength $fields] != 7 } {
      fail "$current_file: unread line: $line"
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 amperes
    if { ![string is double -strict $amperes] } {
      fail "$current_file: unread line: $line"
    }
    set x0 [expr { round($x0 * $dbu) }]
    set y0 [expr { round($y0 * $dbu) }]
    set x1 [expr { round($x1 * $dbu) }]
    set y1 [expr { round($y1 * $dbu) }]
    set milliamperes [expr { abs($amperes) * 1000.0 }]
    incr rows

    # Wire: density times width; via: per cut, with the current shared evenly
    if { $layer0 eq $layer1 } {
      set width [segment_width $layer0 $x0 $y0 $x1 $y1]
      if { $width < 0 } {
        set width [pin_width $layer0 $x0 $y0 $x1 $y1]
      }
      if { $width < 0 } {
        incr unmatched
        if { $unmatched <= 5 } {
          puts "em: $net_name: no $layer0 wire or pin under the segment of line [expr { $rows + 1 }]"
        }
        continue
      }
      set name $layer0
      if { ![dict exists $limits $name] } {
        fail "$name has no DCCURRENTDENSITY"
      }
      set limit [expr { [density $name $width] * $width }]
      set what [format "%.3f um wide" $width]
    } else {
      set via [segment_via $layer0 $layer1 $x0 $y0 $x1 $y1]
      if { $via eq {} } {
        set via [segment_via $layer1 $layer0 $x0 $y0 $x1 $y1]
      }
      if { $via eq {} } {
        incr unmatched
        if { $unmatched <= 5 } {
          puts "em: $net_name: no $layer0 to $layer1 via at the nodes of line [expr { $rows + 1 }]"
        }
        continue
      }
      lassign $via cuts name
      if { ![dict exists $limits $name] } {
        fail "$name has no DCCURRENTDENSITY"
      }
      set limit [expr { [density $name 0.0] * $cuts }]
      set what "$cuts cuts"
    }
    set ratio [expr { $milliamperes / $limit }]
    if { ![dict exists $worst $name] || $ratio > [lindex [dict get $worst $name] 0] } {
      dict set worst $name [list $ratio $milliamperes $limit $what $net_name \
        [format "(%.3f, %.3f)" [expr { double($x0) / $dbu }] [expr { double($y0) / $dbu }]]]
    }
    if { $ratio > 1.0 } {
      incr failed
    }
  }
  close $stream
  if { $rows == 0 } {
    fail "$current_file holds no segment"
  }
  puts "em: $net_name: $rows segments read from $current_file"
}

# Worst ratio per layer and via
puts [format "em: %-10s %8s %10s %10s  %s" layer ratio mA "limit mA" "where"]
foreach layer [lsort [dict keys $worst]] {
  lassign [dict get $worst $layer] ratio milliamperes limit what net_name place
  puts [format "em: %-10s %8.3f %10.4g %10.4g  %s %s, %s" $layer $ratio $milliamperes $limit $net_name $place $what]
}
if { $unmatched > 0 } {
  fail "$unmatched segments match no wire or via of the layout"
}
if { $failed > 0 } {
  fail "$failed segments over their limit"
}
puts "PASS em-check"
exit 0
