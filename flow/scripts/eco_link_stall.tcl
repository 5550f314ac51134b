# Link stall ECO on the routed chip

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHANGE_DB)
read_sdc $::env(CHANGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set ::new_cells {}
set ::anchors [dict create]
set ::touched_nets {}
set ::cleared [dict create]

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

proc named_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    fail "no net $name"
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

proc location { inst_name } {
  set box [[inst $inst_name] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc touch { net } {
  if { [lsearch -exact $::touched_nets $net] < 0 } {
    lappend ::touched_nets $net
  }
}

# Netlist edits
# A new cell is placed at its anchor and legalized later. An existing net
# that gains or loses a pin is marked for routing again.
proc new_net { name } {
  if { [$::block findNet $name] ne "NULL" } {
    fail "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

proc add_cell { name master anchor connections } {
  set lib_master [$::db findMaster $master]
  if { $lib_master eq "NULL" } {
    fail "no master $master"
  }
  set cell [odb::dbInst_create $::block $lib_master $name]
  if { $cell eq "NULL" } {
    fail "instance $name exists already"
  }
  foreach { pin net } $connections {
    set iterm [$cell findITerm $pin]
    if { $iterm eq "NULL" } {
      fail "$master has no pin $pin"
    }
    $iterm connect $net
    if { [lsearch -exact $::new_nets $net] < 0 } {
      touch $net
    }
  }
  $cell setLocation [lindex $anchor 0] [lindex $anchor 1]
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
  dict set ::anchors $cell $anchor
  return $cell
}

proc move_pin { inst_name pin net } {
  set iterm [[inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    touch $old
  }
  $iterm disconnect
  $iterm connect $net
  if { [lsearch -exact $::new_nets $net] < 0 } {
    touch $net
  }
}

proc check_master { inst_name pattern } {
  set master [[[inst $inst_name] getMaster] getName]
  if { ![string match $pattern $master] } {
    fail "$inst_name is a $master, not $pattern"
  }
}

# Record the starting layout
# Every cell but fillers and decaps must end where it starts, as it starts.
proc is_filler { inst } {
  return [string match {sg13g2_fill_*} [[$inst getMaster] getName]]
}
proc is_decap { inst } {
  return [string match {sg13g2_decap_*} [[$inst getMaster] getName]]
}
set start_cells [dict create]
foreach cell [$block getInsts] {
  if { [is_filler $cell] || [is_decap $cell] } {
    continue
  }
  dict set start_cells [$cell getName] [list [[$cell getMaster] getName] [$cell getLocation] [$cell getOrient]]
}
puts "ECO: [dict size $start_cells] cells to keep in place"

# Time it on extracted wires
proc extract_wires { stem } {
  set spef $::env(RESULTS_DIR)/6_0_change_$stem.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
proc report_slack { when } {
  puts [format "ECO: %s, setup %.3f ns at slow, hold %.3f ns at fast" $when \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
}
extract_wires before
report_slack before

global_route -start_incremental

# Existing nets that the change reads
set framer u_output_framer
set status u_output_framer.u_status
set stage_valid [named_net "$framer.stage_valid"]
set clear_flag "$status.error_flags\\\[0\\\]\$_DFF_PN0_"
set last_flag "$status.error_flags\\\[5\\\]\$_DFF_PN0_"

# Find the FIFO's refusal net
# The write side's ready is a NAND of both sides' out-of-reset flags and the
# full compare, buffered once on its way to the stage. The stage's advance
# NAND reads it beside stage_valid, so the net is confirmed there.
set fifo_alive [named_net "$framer.u_link_fifo.wr_alive"]
set refusal ""
foreach iterm [loads_of $fifo_alive] {
  set cell [$iterm getInst]
  set inputs {}
  foreach pin [$cell getITerms] {
    if { [$pin isInputSignal] && [$pin getNet] ne "NULL" } {
      lappend inputs [[$pin getNet] getName]
    }
  }
  if { [lsearch -exact $inputs "$framer.u_link_fifo.u_sync_to_wr.q\\\[0\\\]"] >= 0 } {
    set refusal [[$cell findITerm Y] getNet]
  }
}
if { $refusal eq "" } {
  fail "no NAND of the FIFO's ready found"
}
proc meets_stage { net } {
  foreach iterm [loads_of $net] {
    foreach pin [[$iterm getInst] getITerms] {
      if { [$pin getNet] eq $::stage_valid } {
        return 1
      }
    }
  }
  return 0
}
set candidates [list $refusal]
set refusal ""
while { [llength $candidates] > 0 && $refusal eq "" } {
  set next_candidates {}
  foreach candidate $candidates {
    if { [meets_stage $candidate] } {
      set refusal $candidate
      break
    }
    foreach iterm [loads_of $candidate] {
      if { [string match {sg13g2_buf_*} [master_of $iterm]] } {
        lappend next_candidates [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  set candidates $next_candidates
}
if { $refusal eq "" } {
  fail "the FIFO's refusal does not meet stage_valid"
}
puts "ECO: the FIFO's refusal reaches the stage on [$refusal getName]"

# Find the flags' clear input
# Each flag's hold gate is an a21o that keeps the flag's own output unless
# the clear is set, and reads the inverted clear on A1.
set flag_hold [driver_of [pin_net $clear_flag D]]
if { [master_of $flag_hold] ne "sg13g2_a21o_1" } {
  fail "error flag 0 is not held by an a21o"
}
set not_clear [[[$flag_hold getInst] findITerm A1] getNet]

# Find the no-flag term of the error pin
# stat_error and its hold stage read the NOR of the six flags.
set no_flag ""
foreach iterm [loads_of [pin_net $clear_flag Q]] {
  if { [string match {sg13g2_nor3_*} [master_of $iterm]] } {
    set no_flag [[[$iterm getInst] findITerm Y] getNet]
  }
}
if { $no_flag eq "" } {
  fail "no NOR of the error flags found"
}

# Find the status word's bit 6 select
# stage_word[6] is loaded through an a22oi whose A pair is the next word's
# bit and the advance, and whose B pair holds the stage's own bit.
set word_bit "$framer.stage_word\\\[6\\\]\$_DFFE_PN0P_"
set word_inverter [driver_of [pin_net $word_bit D]]
if { ![string match {sg13g2_inv_*} [master_of $word_inverter]] } {
  fail "stage_word\[6\] is not loaded through an inverter"
}
set word_select [driver_of [[[$word_inverter getInst] findITerm A] getNet]]
if { ![string match {sg13g2_a22oi_*} [master_of $word_select]] } {
  fail "stage_word\[6\] is not selected by an a22oi"
}
set word_select_name [[$word_select getInst] getName]
if { [[[$word_select getInst] findITerm B1] getNet] ne [pin_net $word_bit Q] } {
  fail "the a22oi of stage_word\[6\] does not hold the bit on B1"
}

# Find the status clock gate's enable
set status_gate "$status.u_clock_gate.u_cell"
check_master $status_gate sg13g2_slgcp_*
set gate_enable [pin_net $status_gate GATE]

# New nets
set ::new_nets {}
proc net { name } {
  set created [new_net $name]
  lappend ::new_nets $created
  return $created
}
for { set bit 0 } { $bit < 16 } { incr bit } {
  set count($bit) [net "$framer.stall_cycles\\\[$bit\\\]"]
  set toggle($bit) [net "$framer.stall_toggle_$bit"]
  set sum($bit) [net "$framer.stall_sum_$bit"]
  set next($bit) [net "$framer.stall_next_$bit"]
  set carry($bit) [net "$framer.stall_carry_$bit"]
}
foreach name {refused taken_low taken_high count_low count_high full_low0 full_low1 full_high0 full_high1 full \
    event gate_enable no_flag flag_next state_in_header word8 kind_word word_pick word_next} {
  set wire($name) [net "$framer.stall_$name"]
}
set flag [net "$status.error_flags\\\[6\\\]"]

# Anchors
set stage_anchor [location "$framer.stage_valid\$_DFFE_PN0P_"]
set flag_anchor [location $last_flag]
set gate_anchor [location $status_gate]
set word_anchor [location $word_select_name]
set no_flag_anchor [location [[[driver_of $no_flag] getInst] getName]]

# Refused and taken cycles
# Each stage of the counter drives eight bits at most, so the enable and the
# clear come as a low and a high copy.
add_cell eco_stall_refused sg13g2_and2_1 $stage_anchor [list A $stage_valid B $refusal X $wire(refused)]
add_cell eco_stall_taken_low sg13g2_nor2b_1 $stage_anchor [list A $refusal B_N $stage_valid Y $wire(taken_low)]
add_cell eco_stall_taken_high sg13g2_nor2b_1 $stage_anchor [list A $refusal B_N $stage_valid Y $wire(taken_high)]

# Detect the top count
add_cell eco_stall_full_low0 sg13g2_and4_1 $stage_anchor [list A $count(0) B $count(1) C $count(2) D $count(3) X $wire(full_low0)]
add_cell eco_stall_full_low1 sg13g2_and4_1 $stage_anchor [list A $count(4) B $count(5) C $count(6) D $count(7) X $wire(full_low1)]
add_cell eco_stall_full_high0 sg13g2_and4_1 $stage_anchor [list A $count(8) B $count(9) C $count(10) D $count(11) X $wire(full_high0)]
add_cell eco_stall_full_high1 sg13g2_and4_1 $stage_anchor [list A $count(12) B $count(13) C $count(14) D $count(15) X $wire(full_high1)]
add_cell eco_stall_full sg13g2_and4_1 $stage_anchor [list A $wire(full_low0) B $wire(full_low1) C $wire(full_high0) D $wire(full_high1) X $wire(full)]

# Count a refused cycle below the top
add_cell eco_stall_count_low sg13g2_nor2b_1 $stage_anchor [list A $wire(full) B_N $wire(refused) Y $wire(count_low)]
add_cell eco_stall_count_high sg13g2_nor2b_1 $stage_anchor [list A $wire(full) B_N $wire(refused) Y $wire(count_high)]

# Build the increment
# carry(n) holds bits 0 to n-1 all set, rippled, and toggle(n) enables it.
for { set bit 0 } { $bit < 16 } { incr bit } {
  set enable [expr { $bit < 8 ? $wire(count_low) : $wire(count_high) }]
  set clear [expr { $bit < 8 ? $wire(taken_low) : $wire(taken_high) }]
  if { $bit == 0 } {
    set toggle_net $enable
  } else {
    if { $bit == 1 } {
      set carry_net $count(0)
    } else {
      add_cell eco_stall_carry_$bit sg13g2_and2_1 $stage_anchor [list A $carry_in B $count([expr { $bit - 1 }]) X $carry($bit)]
      set carry_net $carry($bit)
    }
    set carry_in $carry_net
    add_cell eco_stall_toggle_$bit sg13g2_and2_1 $stage_anchor [list A $enable B $carry_net X $toggle($bit)]
    set toggle_net $toggle($bit)
  }
  add_cell eco_stall_sum_$bit sg13g2_xor2_1 $stage_anchor [list A $count($bit) B $toggle_net X $sum($bit)]
  add_cell eco_stall_next_$bit sg13g2_nor2b_1 $stage_anchor [list A $clear B_N $sum($bit) Y $next($bit)]
}

# Raise the stall event at the top count
add_cell eco_stall_event sg13g2_and2_1 $stage_anchor [list A $wire(refused) B $wire(full) X $wire(event)]

# Set the seventh flag, held like the others
add_cell eco_stall_flag_next sg13g2_a21o_1 $flag_anchor [list A1 $not_clear A2 $flag B1 $wire(event) X $wire(flag_next)]

# Open the status clock on the event
add_cell eco_stall_gate_enable sg13g2_or2_1 $gate_anchor [list A $gate_enable B $wire(event) X $wire(gate_enable)]
move_pin $status_gate GATE $wire(gate_enable)

# Take the flag into the error pin
foreach iterm [loads_of $no_flag] {
  move_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] $wire(no_flag)
}
add_cell eco_stall_no_flag sg13g2_nor2b_1 $no_flag_anchor [list A $flag B_N $no_flag Y $wire(no_flag)]

# Put the flag into bit 6 of status word 8
# The header word is taken in HEADER and the CRC states (state 1, 3 and 4 to
# 7), for a status packet (kind 1) at word 8.
set state0 [pin_net "$framer.state\\\[0\\\]\$_DFFE_PN0P_" Q]
set state2 [pin_net "$framer.state\\\[2\\\]\$_DFFE_PN0P_" Q]
set kind0 [pin_net "$framer.kind\\\[0\\\]\$_DFFE_PN0P_" Q]
set kind1 [pin_net "$framer.kind\\\[1\\\]\$_DFFE_PN0P_" Q]
for { set bit 0 } { $bit < 4 } { incr bit } {
  set index($bit) [pin_net "$framer.word_index\\\[$bit\\\]\$_DFFE_PN0P_" Q]
}
add_cell eco_stall_state_in_header sg13g2_or2_1 $word_anchor [list A $state0 B $state2 X $wire(state_in_header)]
add_cell eco_stall_word8 sg13g2_nor3_1 $word_anchor [list A $index(0) B $index(1) C $index(2) Y $wire(word8)]
add_cell eco_stall_kind_word sg13g2_and4_1 $word_anchor [list A $flag B $kind0 C $index(3) D $wire(word8) X $wire(kind_word)]
add_cell eco_stall_word_pick sg13g2_nor2b_1 $word_anchor [list A $kind1 B_N $wire(state_in_header) Y $wire(word_pick)]
set word_term [net "$framer.stall_word_term"]
add_cell eco_stall_word_term sg13g2_and2_1 $word_anchor [list A $wire(kind_word) B $wire(word_pick) X $word_term]
set old_next [[[$word_select getInst] findITerm A1] getNet]
add_cell eco_stall_word_next sg13g2_or2_1 $word_anchor [list A $old_next B $word_term X $wire(word_next)]
move_pin $word_select_name A1 $wire(word_next)

# Clock, reset and scan enable branches
# The counter's sixteen flops hang on two new leaf buffers beside a stage
# leaf, on that leaf's parent net, so that they are clocked as the stage is.
# Reset and scan enable come from the stage's nets through a new buffer for
# each eight flops. The flag joins a leaf of the gated status clock and nets
# of the other flags that have room for one more load.
proc room_on { net limit } {
  return [expr { [llength [loads_of $net]] < $limit }]
}
set clock_parent ""
foreach cell [$block getInsts] {
  if { ![string match "u_output_framer.stage_*" [$cell getName]] } {
    continue
  }
  set stage_leaf [driver_of [[$cell findITerm CLK] getNet]]
  set parent [[[$stage_leaf getInst] findITerm A] getNet]
  if { [room_on $parent 7] } {
    set leaf_master [master_of $stage_leaf]
    set clock_parent $parent
    break
  }
}
if { $clock_parent eq "" } {
  fail "no clock parent of the stage has room for two leaves"
}
puts "ECO: the counter's leaves hang on [$clock_parent getName], beside [[$stage_leaf getInst] getName]"
proc branch_net { pin } {
  foreach cell [$::block getInsts] {
    if { ![string match "u_output_framer.stage_word*" [$cell getName]] } {
      continue
    }
    set net [[$cell findITerm $pin] getNet]
    if { $net ne "NULL" && [room_on $net 8] && [lsearch -exact $::branch_nets $net] < 0 } {
      lappend ::branch_nets $net
      return $net
    }
  }
  fail "no $pin net of the stage with room for a branch"
}
set ::branch_nets {}
foreach half {low high} {
  set leaf($half) [net "$framer.stall_clock_$half"]
  set reset($half) [net "$framer.stall_reset_$half"]
  set scan_enable($half) [net "$framer.stall_scan_enable_$half"]
  add_cell eco_stall_clock_$half $leaf_master $stage_anchor [list A $clock_parent X $leaf($half)]
  add_cell eco_stall_reset_$half sg13g2_buf_2 $stage_anchor [list A [branch_net RESET_B] X $reset($half)]
  add_cell eco_stall_scan_enable_$half sg13g2_buf_2 $stage_anchor [list A [branch_net SCE] X $scan_enable($half)]
}
proc status_net { pin } {
  foreach cell [$::block getInsts] {
    if { ![string match "u_output_framer.u_status.*" [$cell getName]] || [string match "*clock_gate*" [$cell getName]] } {
      continue
    }
    set net [[$cell findITerm $pin] getNet]
    if { $net ne "NULL" && [room_on $net 8] } {
      return $net
    }
  }
  fail "no $pin net of the status unit has room for one more"
}
foreach pin {CLK RESET_B SCE} {
  set flag_net($pin) [status_net $pin]
}

# Find the scan links to cut
# The counter goes into the chain ahead of a stage flop whose scan input is
# another flop's output, and the flag between flag 5 and the flop after it.
set chain_flop ""
foreach cell [$block getInsts] {
  if { ![string match "u_output_framer.stage_word*" [$cell getName]] } {
    continue
  }
  set scan_in [[$cell findITerm SCD] getNet]
  if { [string match {sg13g2_sdf*} [master_of [driver_of $scan_in]]] } {
    set chain_flop [$cell getName]
    break
  }
}
if { $chain_flop eq "" } {
  fail "no stage flop reads a flop's output on its scan input"
}
set counter_scan_in [pin_net $chain_flop SCD]
set flag_scan_next ""
foreach iterm [loads_of [pin_net $last_flag Q]] {
  if { [[$iterm getMTerm] getName] eq "SCD" } {
    set flag_scan_next [[$iterm getInst] getName]
  }
}
if { $flag_scan_next eq "" } {
  fail "flag 5 feeds no scan input"
}
puts "ECO: counter chained ahead of $chain_flop, flag ahead of $flag_scan_next"

# Add the counter's flops
set scan_source $counter_scan_in
for { set bit 0 } { $bit < 16 } { incr bit } {
  set half [expr { $bit < 8 ? "low" : "high" }]
  add_cell "$framer.stall_cycles\\\[$bit\\\]\$_DFFE_PN0P_" sg13g2_sdfrbpq_1 $stage_anchor \
    [list CLK $leaf($half) RESET_B $reset($half) D $next($bit) SCD $scan_source SCE $scan_enable($half) Q $count($bit)]
  set scan_source $count($bit)
}
move_pin $chain_flop SCD $count(15)

# Add the flag's flop
add_cell "$status.error_flags\\\[6\\\]\$_DFF_PN0_" sg13g2_sdfrbpq_1 $flag_anchor \
  [list CLK $flag_net(CLK) RESET_B $flag_net(RESET_B) D $wire(flag_next) SCD [pin_net $last_flag Q] SCE $flag_net(SCE) Q $flag]
move_pin $flag_scan_next SCD $flag

puts "ECO: [llength $::new_cells] cells added, [llength $::new_nets] nets added, [llength $::touched_nets] nets changed"

# Clear room beside the anchors
# Fillers and decaps in a window round each anchor give up their sites, so
# that the new cells legalize next to the logic that they join. The window
# of the counter holds about four times its cell area.
proc clear_window { anchor half_width } {
  set x [lindex $anchor 0]
  set y [lindex $anchor 1]
  set half [expr { int($half_width * 1000) }]
  foreach cell [$::block getInsts] {
    if { !([is_filler $cell] || [is_decap $cell]) } {
      continue
    }
    set box [$cell getBBox]
    if { [$box xMax] < $x - $half || [$box xMin] > $x + $half || [$box yMax] < $y - $half || [$box yMin] > $y + $half } {
      continue
    }
    dict incr ::cleared [[$cell getMaster] getName]
    odb::dbInst_destroy $cell
  }
}
clear_window $stage_anchor 40
clear_window $flag_anchor 10
clear_window $gate_anchor 8
clear_window $word_anchor 10
clear_window $no_flag_anchor 8
dict for { master cleared_cells } $::cleared {
  puts "ECO: $cleared_cells $master cells gave up their sites"
}

# Legalize the new cells alone
# Every other cell is locked where it stands while the legalizer runs.
set statuses [dict create]
foreach cell [$block getInsts] {
  if { [lsearch -exact $::new_cells $cell] >= 0 } {
    continue
  }
  set placement_status [$cell getPlacementStatus]
  if { $placement_status in {PLACED FIRM} } {
    dict set statuses [$cell getName] $placement_status
    $cell setPlacementStatus LOCKED
  }
}
detailed_placement
dict for { name placement_status } $statuses {
  [$block findInst $name] setPlacementStatus $placement_status
}
set farthest 0
foreach cell $::new_cells {
  set anchor [dict get $::anchors $cell]
  set moved [expr { abs([lindex [$cell getLocation] 0] - [lindex $anchor 0]) + abs([lindex [$cell getLocation] 1] - [lindex $anchor 1]) }]
  set farthest [expr { max($farthest, $moved) }]
}
puts [format "ECO: new cells legalized within %.1f um of their anchors" [expr { $farthest / 1000.0 }]]

# Route the new and changed nets
# Nets whose pins changed lose their wires and are routed again.
foreach net $::touched_nets {
  set routing [$net getWire]
  if { $routing ne "NULL" } {
    odb::dbWire_destroy $routing
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_change_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)

# Fill the free sites and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time it again
proc worst_of { paths } {
  set worst 1e9
  foreach path $paths {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}
extract_wires after
report_slack after
foreach { label pins } [list \
    counter [get_pins -of_objects [get_cells "$framer.stall_cycles*"] -filter "direction == input"] \
    flag [get_pins "$status.error_flags\\\[6\\\]\$_DFF_PN0_/D"] \
    gate [get_pins "$status_gate/GATE"] \
    word [get_pins $word_bit/D] \
    error [get_pins "$framer.error_young\$_DFF_PN0_/D $framer.stat_error\$_DFFE_PN0P_/D"]] {
  puts [format "ECO: %s, setup %.3f ns at slow, hold %.3f ns at fast" $label \
    [worst_of [find_timing_paths -to $pins -path_delay max -scene slow]] \
    [worst_of [find_timing_paths -to $pins -path_delay min -scene fast]]]
}

report_checks -to [get_pins -of_objects [get_cells "$framer.stall_cycles*"] -filter "direction == input"] -path_delay max -scene slow -format full
report_checks -to [get_pins -of_objects [get_cells "$framer.stall_cycles*"] -filter "direction == input"] -path_delay min -scene fast -format full

# Check that the kept cells stand as they started
set missing 0
set changed 0
dict for { name kept } $start_cells {
  set cell [$block findInst $name]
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

# Write the change's database and constraints
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Trace the scan chains
# Each chain is walked back from its scan output pad to its scan input pad,
# and compared with the starting report: only the chains that took the new
# flops may differ, by their number.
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
  return $chains
}
set start_chains [read_chains $::env(CHANGE_CHAINS)]
set lane_length [lindex [dict get [read_chains $::env(CHANGE_LANE_CHAINS)] 0] 0]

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
    if { [string match {sg13g2_sdf*} $master] } {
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
    } elseif { [string match {sg13g2_IOPadIn} $master] } {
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

set report {}
set lengths {}
dict for { chain start } $start_chains {
  set traced [trace_chain $chain $lane_length]
  set added [expr { [lindex $traced 0] - [lindex $start 0] }]
  if { [lrange $traced 1 end] ne [lrange $start 1 end] || $added < 0 } {
    fail "chain $chain traced as $traced against $start"
  }
  puts "ECO: chain $chain length [lindex $traced 0], $added new flops, [lindex $traced 1] lockup latches"
  lappend report "chain $chain length [lindex $traced 0] lockups [lindex $traced 1] first [lindex $traced 2] last [lindex $traced 3]"
  lappend lengths [lindex $traced 0]
}
set spread [expr { 100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::min {*}$lengths] }]
puts [format "ECO: chains within %.2f%% of each other" $spread]
if { $spread > 5.0 } {
  fail "chains differ by more than 5%"
}
set handle [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $handle [join $report "\n"]
close $handle

puts "ECO: done"
