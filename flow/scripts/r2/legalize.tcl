# Release 2.0 legalization settings

source [file join [file dirname [info script]] .. chip_legalize.tcl]

# Settle the read stages' buffer trees
# The repair after global placement buffers the high-fanout nets of the
# read stages, such as an entry's write select over 32 registers, and
# places each buffer by its own rule, so that a path from the root to a
# load can wind through the region. Each buffer of such a tree moves to
# the centre of its loads, the deepest first, before legalization.
proc settle_read_stage_trees { } {
  set block [ord::get_db_block]
  set members [dict create]
  foreach group [$block getGroups] {
    if { [regexp {^(return_|station_out_)} [$group getName]] } {
      foreach inst [$group getInsts] {
        dict set members [$inst getId] 1
      }
    }
  }
  # Find the trees' buffers and their depths
  set depth [dict create]
  set front [dict keys $members]
  set level 0
  while { [llength $front] } {
    incr level
    set next {}
    foreach id $front {
      set inst [odb::dbInst_getInst $block $id]
      foreach output [$inst getITerms] {
        if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          set load [$iterm getInst]
          if { ![$iterm isInputSignal] || [dict exists $members [$load getId]] || [dict exists $depth [$load getId]] } {
            continue
          }
          if { [regexp {^(fanout|load_slew|rebuffer|split|max_cap)} [$load getName]]
               && [regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]] } {
            dict set depth [$load getId] $level
            lappend next [$load getId]
          }
        }
      }
    }
    set front $next
  }
  # Move each to the centre of its loads, deepest first
  set moved 0
  foreach entry [lsort -integer -decreasing -index 1 [lmap {id level} $depth { list $id $level }]] {
    set inst [odb::dbInst_getInst $block [lindex $entry 0]]
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    set groups [dict create]
    foreach output [$inst getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set group [[$iterm getInst] getGroup]
        if { $group ne "NULL" } {
          dict incr groups [$group getName]
        }
        set box [[$iterm getInst] getBBox]
        set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
        set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
        incr loads
      }
    }
    if { $loads == 0 } {
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr { round($sum_x / $loads - [$master getWidth] / 2.0) }] \
      [expr { round($sum_y / $loads - [$master getHeight] / 2.0) }]
    # The legalizer keeps cells outside a region out of it, so the buffer
    # joins the region of most of its loads
    if { [dict size $groups] && [$inst getGroup] eq "NULL" } {
      set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $groups] 0]
      [$block findGroup $name] addInst $inst
    }
    # Timing repair would otherwise take the tree apart and build another
    # where its own rule puts it
    $inst setDoNotTouch 1
    incr moved
  }
  puts "Legalization: $moved buffers of the read stages' trees moved to their loads' centres and held"
}

# Bring each return register's write select to it
# The gates that drive a return register's data pin and nothing else stand
# at the register, where its select and its merged bit meet.
proc settle_write_selects { } {
  set block [ord::get_db_block]
  set moved 0
  foreach group [$block getGroups] {
    if { ![string match return_* [$group getName]] } {
      continue
    }
    foreach inst [$group getInsts] {
      if { ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
        continue
      }
      set pin [$inst findITerm D]
      set location [$inst getLocation]
      for { set step 0 } { $step < 2 } { incr step } {
        set net [$pin getNet]
        if { $net eq "NULL" || [llength [$net getITerms]] != 2 } {
          break
        }
        set driver {}
        foreach iterm [$net getITerms] {
          if { [$iterm isOutputSignal] } {
            set driver [$iterm getInst]
          }
        }
        if { $driver eq {} || [regexp {^sg13g2_s?df} [[$driver getMaster] getName]] } {
          break
        }
        $driver setLocation {*}$location
        incr moved
        set pin {}
        foreach iterm [$driver getITerms] {
          set input_net [$iterm getNet]
          if { [$iterm isInputSignal] && $input_net ne "NULL" && [llength [$input_net getITerms]] == 2 } {
            set pin $iterm
          }
        }
        if { $pin eq {} } {
          break
        }
      }
    }
  }
  puts "Legalization: $moved write select gates moved to their registers"
}

settle_write_selects
settle_read_stage_trees
