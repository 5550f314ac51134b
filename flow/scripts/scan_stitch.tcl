# Scan chain stitching

source [file join [file dirname [info script]] scan_ports.tcl]

set ::scan_band_um 40.0
set ::scan_lockup_master sg13g2_dllrq_1
set ::scan_tie_master sg13g2_tiehi
set ::scan_buffer_master sg13g2_buf_2

# Root of a clock pin
# The root is the first driver that is not a buffer or inverter, so a clock
# gate or clock mux starts a tree of its own.
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver eq "NULL" } {
      return "net:[$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] } {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "open"
}

proc block_clock_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] eq "CLOCK" } {
      return $iterm
    }
  }
  return [$inst findITerm clk]
}

# Net on an output pin
proc output_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc attach { iterm net } {
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# Sink of a scan output
proc scan_out_sink { block port_name } {
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isPad] } {
      foreach pad_iterm [$inst getITerms] {
        if { [$pad_iterm getSigType] ni {POWER GROUND} && [$pad_iterm isInputSignal] && [$pad_iterm getNet] ne $net } {
          return [list iterm $pad_iterm]
        }
      }
    }
  }
  return [list bterm $bterm]
}

# Net left without loads
proc drop_dead_net { net } {
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 } {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

proc stitch_scan_chains { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set chain_count $::env(SCAN_CHAINS)
  set block_length [expr { [info exists ::env(SCAN_BLOCK_LENGTH)] ? $::env(SCAN_BLOCK_LENGTH) : 0 }]
  set band [expr { round($::scan_band_um * [$block getDbUnitsPerMicron]) }]

  # Collect the elements
  # A hardened block with its own chain is one element, as long as that
  # chain.
  set flops {}
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { [string match sg13g2_sdf* [$master getName]] } {
      lappend flops [dict create inst $inst x $x y $y weight 1 \
        tree [clock_root [$inst findITerm CLK]] clock [[$inst findITerm CLK] getNet] \
        in SCD out Q]
    } elseif { [$master isBlock] && [$master findMTerm scan_in] ne "NULL" } {
      lappend blocks [dict create inst $inst x $x y $y weight $block_length \
        tree "block:[$inst getName]" clock [[block_clock_iterm $inst] getNet] \
        in scan_in out scan_out]
    }
  }

  # Order the flops
  # Trees are taken from west to east, each in bands from south to north that
  # turn at the ends.
  set trees [dict create]
  foreach flop $flops {
    dict lappend trees [dict get $flop tree] $flop
  }
  set tree_order {}
  dict for {tree members} $trees {
    set sum 0
    foreach flop $members {
      set sum [expr { $sum + [dict get $flop x] }]
    }
    lappend tree_order [list $tree [expr { $sum / [llength $members] }]]
  }
  set ordered {}
  foreach entry [lsort -real -index 1 $tree_order] {
    set keyed {}
    foreach flop [dict get $trees [lindex $entry 0]] {
      set row [expr { [dict get $flop y] / $band }]
      set along [expr { $row % 2 ? -[dict get $flop x] : [dict get $flop x] }]
      lappend keyed [list $row $along $flop]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
  }

  # Share out the elements
  # Blocks go round the chains first, then the flops fill each chain in
  # order to an even length.
  set total [expr { [llength $flops] + [llength $blocks] * $block_length }]
  set target [expr { double($total) / $chain_count }]
  set chains {}
  set chain_blocks {}
  for { set i 0 } { $i < $chain_count } { incr i } {
    lappend chains {}
    lappend chain_blocks {}
  }
  # Blocks in the order of their names, so that block i heads chain i
  set named {}
  foreach element $blocks {
    lappend named [list [[dict get $element inst] getName] $element]
  }
  set i 0
  foreach entry [lsort -dictionary -index 0 $named] {
    set element [lindex $entry 1]
    lset chain_blocks [expr { $i % $chain_count }] \
      [concat [lindex $chain_blocks [expr { $i % $chain_count }]] [list $element]]
    incr i
  }
  set next 0
  for { set i 0 } { $i < $chain_count } { incr i } {
    set block_weight [expr { [llength [lindex $chain_blocks $i]] * $block_length }]
    set budget [expr { round($target) - $block_weight }]
    if { $i == $chain_count - 1 } {
      set budget [expr { [llength $ordered] - $next }]
    }
    set members [lrange $ordered $next [expr { $next + $budget - 1 }]]
    incr next $budget

    # Start the chain with its first block
    # The RTL drives block i's scan_in from scan_in[i], so the block stays
    # on the pad's net.
    set chain_head [lrange [lindex $chain_blocks $i] 0 0]
    foreach element [lrange [lindex $chain_blocks $i] 1 end] {
      set best 0
      set best_distance -1
      set position 0
      foreach flop $members {
        set distance [expr { abs([dict get $flop x] - [dict get $element x]) +
                             abs([dict get $flop y] - [dict get $element y]) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best_distance $distance
          set best $position
        }
        incr position
      }
      set members [linsert $members $best $element]
    }
    set members [concat $chain_head $members]

    # End on no synchronizer's first stage
    set last [lindex $members end]
    if { [string match *stage1* [[dict get $last inst] getName]] } {
      for { set k [expr { [llength $members] - 2 }] } { $k >= 0 } { incr k -1 } {
        set candidate [lindex $members $k]
        if { ![string match *stage1* [[dict get $candidate inst] getName]] } {
          set members [concat [lreplace $members $k $k] [list $candidate]]
          break
        }
      }
    }
    lset chains $i $members
  }

  # Wire the chains
  set tie_master [$db findMaster $::scan_tie_master]
  set latch_master [$db findMaster $::scan_lockup_master]
  set buffer_master [$db findMaster $::scan_buffer_master]
  set lockups 0
  set report {}
  for { set i 0 } { $i < $chain_count } { incr i } {
    set suffix [expr { $chain_count > 1 ? "\[$i\]" : "" }]
    set net [core_net_of_port $block "scan_in$suffix"]
    set previous {}
    set length 0
    set chain_lockups 0
    foreach element [lindex $chains $i] {
      set inst [dict get $element inst]

      # Lockup latch between two clock trees
      # It opens while the launching tree's clock is low.
      if { $previous ne {} && [dict get $previous tree] ne [dict get $element tree] } {
        set name "scan_lockup_$lockups"
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        set tie_net [odb::dbNet_create $block "${name}_high"]
        set latch_net [odb::dbNet_create $block "${name}_q"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [dict get $previous clock]
        [$latch findITerm Q] connect $latch_net
        set location [[dict get $previous inst] getLocation]
        foreach cell [list $latch $tie] {
          $cell setLocation {*}$location
          $cell setPlacementStatus PLACED
        }
        set net $latch_net
        incr lockups
        incr chain_lockups
      }

      attach [$inst findITerm [dict get $element in]] $net
      set net [output_net $block $inst [dict get $element out]]
      incr length [dict get $element weight]
      set previous $element
    }

    # Scan output
    # A port without a pad gets a buffer of its own, since the port buffers
    # went in before the chain reached it.
    lassign [scan_out_sink $block "scan_out$suffix"] kind sink
    set old [$sink getNet]
    if { $kind eq "bterm" } {
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$i"]
      set port_net [odb::dbNet_create $block "scan_out_buffer${i}_x"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $port_net
      $buffer setLocation {*}[[dict get $previous inst] getLocation]
      $buffer setPlacementStatus PLACED
      $sink disconnect
      $sink connect $port_net
    } else {
      attach $sink $net
    }
    drop_dead_net $old

    set first [[dict get [lindex [lindex $chains $i] 0] inst] getName]
    set last [[dict get [lindex [lindex $chains $i] end] inst] getName]
    puts "Scan: chain $i of $length flops, $chain_lockups lockup latches, from $first to $last"
    lappend report "chain $i length $length lockups $chain_lockups first $first last $last"
  }

  set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
  puts $file [join $report "\n"]
  close $file
}

stitch_scan_chains

# Connect the supplies of the lockup latches, ties and buffers added above
global_connect
