# Procedures of the release 1.2 changes

proc fail { message } {
  puts "ECO: FAIL $message"
  exit 1
}

# Database lookups
proc inst { name } {
  set found [$::block findInst $name]
  if { $found eq "NULL" } {
    fail "no instance $name"
  }
  return $found
}

proc pin_net { inst_name pin } {
  set net [[[inst $inst_name] findITerm $pin] getNet]
  if { $net eq "NULL" } {
    fail "$inst_name/$pin is unconnected"
  }
  return $net
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  fail "net [$net getName] has no driver"
}

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc master_of { iterm } {
  return [[[$iterm getInst] getMaster] getName]
}

proc centre_of { cell } {
  set box [$cell getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc um { dbu } {
  return [expr { $dbu / double([$::block getDbUnitsPerMicron]) }]
}

proc dbu { microns } {
  return [expr { round($microns * [$::block getDbUnitsPerMicron]) }]
}

proc is_filler { cell } {
  return [string match {sg13g2_fill_*} [[$cell getMaster] getName]]
}

proc is_decap { cell } {
  return [string match {sg13g2_decap_*} [[$cell getMaster] getName]]
}

# Record the starting layout
# Every cell but fillers and decaps, with its master, place and orientation.
proc record_cells { } {
  set cells [dict create]
  foreach cell [$::block getInsts] {
    if { [is_filler $cell] || [is_decap $cell] } {
      continue
    }
    dict set cells [$cell getName] [list [[$cell getMaster] getName] [$cell getLocation] [$cell getOrient]]
  }
  return $cells
}

# Compare with the starting layout
proc check_cells { start_cells } {
  set missing 0
  set changed 0
  dict for { name kept } $start_cells {
    set cell [$::block findInst $name]
    if { $cell eq "NULL" } {
      incr missing
      continue
    }
    if { $kept ne [list [[$cell getMaster] getName] [$cell getLocation] [$cell getOrient]] } {
      puts "ECO: $name moved or changed"
      incr changed
    }
  }
  if { $missing > 0 || $changed > 0 } {
    fail "$missing kept cells removed, $changed moved or resized"
  }
  puts "ECO: every one of [dict size $start_cells] kept cells stands as it started"
}

# Time it on extracted wires
proc extract_wires { stem } {
  set spef $::env(RESULTS_DIR)/6_0_${stem}.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc report_slack { when } {
  puts [format "ECO: %s, setup %.3f ns at slow, hold %.3f ns at fast" $when \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
}

# Read a scan chain report
proc read_chains { file } {
  set chains [dict create]
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^chain (\d+) length (\d+) lockups (\d+) first (\S+) last (\S+)$} $line -> index length lockups first last] } {
      dict set chains $index [list $length $lockups $first $last]
    } elseif { [string trim $line] ne "" } {
      fail "unparsed chain report line: $line"
    }
  }
  close $handle
  if { [dict size $chains] == 0 } {
    fail "no chain in $file"
  }
  return $chains
}

# Walk a chain back from its scan output pad to its scan input pad
proc trace_chain { index lane_length } {
  set pad [$::block findInst "gen_scan_out\\\[$index\\\].u_pad"]
  if { $pad eq "NULL" } {
    fail "no scan output pad $index"
  }
  set net [[$pad findITerm c2p] getNet]
  set flops 0
  set lanes 0
  set lockups 0
  set inverters 0
  set last ""
  set first ""
  for { set step 0 } { $step < 100000 } { incr step } {
    set driver [driver_of $net]
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match {spare_*} [$cell getName]] } {
      fail "chain $index passes the spare cell [$cell getName]"
    } elseif { [string match {sg13g2_sdf*} $master] } {
      incr flops
      if { $last eq "" } {
        set last [$cell getName]
      }
      set first [$cell getName]
      set net [[$cell findITerm SCD] getNet]
    } elseif { [string match {sg13g2_dllrq*} $master] } {
      incr lockups
      set net [[$cell findITerm D] getNet]
    } elseif { [string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master] } {
      set net [[$cell findITerm A] getNet]
    } elseif { [string match {sg13g2_inv_*} $master] } {
      incr inverters
      set net [[$cell findITerm A] getNet]
    } elseif { $master eq "coder_lane" } {
      incr lanes
      set first [$cell getName]
      set net [[$cell findITerm scan_in] getNet]
    } elseif { $master eq "sg13g2_IOPadIn" } {
      if { $inverters % 2 } {
        fail "chain $index passes an odd number of inverters"
      }
      return [list [expr { $flops + $lanes * $lane_length }] $lockups $first $last]
    } else {
      fail "chain $index passes a $master ([$cell getName])"
    }
  }
  fail "chain $index does not end"
}

# Trace every chain and hold it to the starting report
# The chains must come out exactly as they started, and the report is
# written again for the stages that follow.
proc check_chains { chain_file lane_chain_file } {
  set start_chains [read_chains $chain_file]
  set lane_length [lindex [dict get [read_chains $lane_chain_file] 0] 0]
  set report {}
  dict for { chain start } $start_chains {
    set traced [trace_chain $chain $lane_length]
    if { $traced ne $start } {
      fail "chain $chain traced as $traced against $start"
    }
    puts "ECO: chain $chain length [lindex $traced 0], [lindex $traced 1] lockup latches, as it started"
    lappend report "chain $chain length [lindex $traced 0] lockups [lindex $traced 1] first [lindex $traced 2] last [lindex $traced 3]"
  }
  set handle [open $::env(RESULTS_DIR)/scan_chains.txt w]
  puts $handle [join $report "\n"]
  close $handle
}
