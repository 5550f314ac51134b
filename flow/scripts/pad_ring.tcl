# Pad ring

source [file join [file dirname [info script]] chip_plan.tcl]

# Pad on a port
proc pad_of_port { block port_name } {
  set bterm [$block findBTerm $port_name]
  if { $bterm eq "NULL" } {
    utl::error FLW 1 "Pad ring: no port $port_name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 2 "Pad ring: no pad on port $port_name"
}

# Supply pads of each kind, in name order
proc supply_pads { block } {
  set pads [dict create]
  dict for {kind master} $::supply_pad_masters {
    set named {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] eq $master } {
        lappend named [$inst getName]
      }
    }
    dict set pads $kind [lsort -dictionary $named]
  }
  return $pads
}

proc place_pad_ring { } {
  set block [ord::get_db_block]

  # Supply rails of the ring
  add_global_connection -net VDD -pin_pattern {^vdd$} -power
  add_global_connection -net VSS -pin_pattern {^vss$} -ground
  add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
  add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
  global_connect

  # Pad rows
  set offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
  make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
  make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
  make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset $offset

  # Pads by side
  set supplies [supply_pads $block]
  set rows {west IO_WEST east IO_EAST south IO_SOUTH north IO_NORTH}
  dict for {side entries} $::pad_sides {
    set pads {}
    foreach entry $entries {
      if { [dict exists $supplies $entry] } {
        set queue [dict get $supplies $entry]
        if { [llength $queue] == 0 } {
          utl::error FLW 3 "Pad ring: too few $entry pads"
        }
        lappend pads [lindex $queue 0]
        dict set supplies $entry [lrange $queue 1 end]
      } else {
        lappend pads [pad_of_port $block $entry]
      }
    }
    place_pads -row [dict get $rows $side] {*}$pads
  }
  dict for {kind queue} $supplies {
    if { [llength $queue] > 0 } {
      utl::error FLW 4 "Pad ring: $kind pads left over: $queue"
    }
  }

  # Corners and fill
  place_corners sg13g2_Corner
  set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
  foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$fillers
  }
  connect_by_abutment

  # Bond pads, which carry the ports
  set pads {}
  foreach inst [$block getInsts] {
    if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
      lappend pads [$inst getName]
    }
  }
  place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]] \
    {*}$pads
  remove_io_rows
  lower_signal_pins Metal5
}

# Signal port pins on Metal5
# The port pins come on the bond pads' top layer, but signals stay at or below
# Metal5, so each signal port's pin moves to the bond pad's Metal5 shape under
# it. Supply ports keep theirs.
proc lower_signal_pins { layer_name } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set moved 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set status [$bpin getPlacementStatus]
      set boxes [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
      odb::dbBPin_destroy $bpin
      set pin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $pin $layer {*}$box
      }
      $pin setPlacementStatus $status
      incr moved
    }
  }
  puts "Pad ring: $moved signal port pins on $layer_name"
}

place_pad_ring
