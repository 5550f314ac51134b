# Release field in metal alone

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
read_db $::env(FIELD_DB)
read_sdc $::env(FIELD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]

# Release field
# Major release in bits 15:12 and minor release in bits 11:8 of status
# word 12.
set major 1
set minor 2
set field [expr { ($major << 4) | $minor }]

# Record every cell, fill and decaps too
# A change in metal alone leaves the base layers as they are.
set start_cells [dict create]
foreach cell [$block getInsts] {
  dict set start_cells [$cell getName] [list [[$cell getMaster] getName] [$cell getLocation] [$cell getOrient]]
}
puts "ECO: [dict size $start_cells] cells, none to be added, moved, resized or removed"

extract_wires field_before
report_slack before

# Stage register bits that take the field
set framer u_output_framer
set stage_flops {}
for { set bit 8 } { $bit < 16 } { incr bit } {
  set flop($bit) "$framer.stage_word\\\[$bit\\\]\$_DFFE_PN0P_"
  lappend stage_flops [inst $flop($bit)]
}
set sum_x 0
set sum_y 0
foreach cell $stage_flops {
  lassign [centre_of $cell] x y
  incr sum_x $x
  incr sum_y $y
}
set stage_x [expr { $sum_x / [llength $stage_flops] }]
set stage_y [expr { $sum_y / [llength $stage_flops] }]

proc field_pins { } {
  set pins {}
  for { set bit 8 } { $bit < 16 } { incr bit } {
    lappend pins [get_pins "$::flop($bit)/D"]
  }
  return $pins
}
proc worst_of { paths } {
  set worst 1e9
  foreach path $paths {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}
proc report_field { when } {
  set pins [field_pins]
  puts [format "ECO: %s, word stage bits 15:8 setup %.3f ns at slow, hold %.3f ns at fast" $when \
    [worst_of [find_timing_paths -to $pins -path_delay max -scene slow]] \
    [worst_of [find_timing_paths -to $pins -path_delay min -scene fast]]]
}
report_field before

# Registers the decode reads
proc register_q { name } {
  return [pin_net "$::framer.$name\$_DFFE_PN0P_" Q]
}
set state0 [register_q "state\\\[0\\\]"]
set state2 [register_q "state\\\[2\\\]"]
set kind0 [register_q "kind\\\[0\\\]"]
set kind1 [register_q "kind\\\[1\\\]"]
for { set bit 0 } { $bit < 4 } { incr bit } {
  set index($bit) [register_q "word_index\\\[$bit\\\]"]
}

# Find the stage's advance
# advance is the NAND of stage_valid and the FIFO's refusal, which the link
# stall change reads on its refusal AND. A buffer of it with room for a load
# serves as well.
set stage_valid [$block findNet "$framer.stage_valid"]
if { $stage_valid eq "NULL" } {
  fail "no net $framer.stage_valid"
}
set refusal [pin_net eco_stall_refused B]
set advance ""
foreach iterm [loads_of $stage_valid] {
  if { ![string match {sg13g2_nand2_*} [master_of $iterm]] } {
    continue
  }
  set cell [$iterm getInst]
  set other [expr { [[$iterm getMTerm] getName] eq "A" ? "B" : "A" }]
  if { [[$cell findITerm $other] getNet] eq $refusal } {
    set advance [[$cell findITerm Y] getNet]
  }
}
if { $advance eq "" } {
  fail "no NAND of stage_valid and the refusal found"
}
set candidates [list $advance]
foreach iterm [loads_of $advance] {
  if { [string match {sg13g2_buf_*} [master_of $iterm]] } {
    lappend candidates [[[$iterm getInst] findITerm X] getNet]
  }
}
set advance_tap ""
foreach net $candidates {
  set loads [llength [loads_of $net]]
  if { $loads < 8 && ($advance_tap eq "" || $loads < [llength [loads_of $advance_tap]]) } {
    set advance_tap $net
  }
}
if { $advance_tap eq "" } {
  fail "advance and its buffers have no room for a load"
}
puts "ECO: advance taken from [$advance_tap getName], [llength [loads_of $advance_tap]] loads"

# Pick the nearest free spares
# A spare is free while each input is on its cluster's tie net and its
# output drives nothing. The cells that drive the tie nets are no spares.
proc is_free { cell } {
  if { [regexp {^spare_\d+_tie\d+$} [$cell getName]] } {
    return 0
  }
  foreach iterm [$cell getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      if { $net ne "NULL" && [llength [loads_of $net]] > 0 } {
        return 0
      }
    } elseif { $net eq "NULL" || ![string match {spare_*_low*} [$net getName]] } {
      return 0
    }
  }
  return 1
}
set ::taken {}
proc pick_spare { master } {
  set best ""
  set best_distance 0
  foreach cell [$::block getInsts] {
    if { ![string match {spare_*} [$cell getName]] || [[$cell getMaster] getName] ne $master } {
      continue
    }
    if { [lsearch -exact $::taken $cell] >= 0 || ![is_free $cell] } {
      continue
    }
    lassign [centre_of $cell] x y
    set distance [expr { abs($x - $::stage_x) + abs($y - $::stage_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $cell
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    fail "no free $master spare"
  }
  lappend ::taken $best
  puts [format "ECO: %s %s, %.1f um from the word stage" $master [$best getName] [um $best_distance]]
  return $best
}

# Netlist edits
# A spare's input leaves its tie net for the new connection, and every net
# that gains or loses a pin is routed again.
set ::touched_nets {}
proc touch { net } {
  if { $net ne "NULL" && [lsearch -exact $::touched_nets $net] < 0 } {
    lappend ::touched_nets $net
  }
}
proc new_net { name } {
  set net [odb::dbNet_create $::block "$::framer.$name"]
  if { $net eq "NULL" } {
    fail "net $::framer.$name exists already"
  }
  touch $net
  return $net
}
proc connect { cell pin net } {
  set iterm [$cell findITerm $pin]
  if { $iterm eq "NULL" } {
    fail "[$cell getName] has no pin $pin"
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}
proc use_spare { master connections } {
  set cell [pick_spare $master]
  foreach { pin net } $connections {
    connect $cell $pin $net
  }
  return $cell
}

global_route -start_incremental

# Take a register's net with room for one more load
proc tap { net } {
  if { [llength [loads_of $net]] >= 8 } {
    fail "[$net getName] has no room for another load"
  }
  return $net
}

# Decode status word 12 in the header states on an advance
# select = advance & (state[0] | state[2]) & kind == 1 & word_index == 12.
# The link stall change already decodes state[0] | state[2], and word
# index bit 3 is read from its inverter, since the register's output is at
# the fanout limit.
set header_state [pin_net eco_stall_state_in_header X]
if { [pin_net eco_stall_state_in_header A] ne $state0 || [pin_net eco_stall_state_in_header B] ne $state2 } {
  fail "eco_stall_state_in_header does not read state\[0\] and state\[2\]"
}
set not_index3 ""
foreach iterm [loads_of $index(3)] {
  if { [string match {sg13g2_inv_*} [master_of $iterm]] } {
    set not_index3 [[[$iterm getInst] findITerm Y] getNet]
  }
}
if { $not_index3 eq "" } {
  fail "no inverter of word index bit 3"
}
set low_ones [new_net release_low_ones]
set some_ones [new_net release_some_ones]
set other_ones [new_net release_other_ones]
set index_kind [new_net release_index_kind]
set not_advance [new_net release_not_advance]
set word [new_net release_word]
set select [new_net release_select]
use_spare sg13g2_or2_1 [list A [tap $kind1] B [tap $index(1)] X $low_ones]
use_spare sg13g2_or2_1 [list A $low_ones B [tap $index(0)] X $some_ones]
use_spare sg13g2_or2_1 [list A $some_ones B [tap $not_index3] X $other_ones]
use_spare sg13g2_and2_1 [list A [tap $index(2)] B [tap $kind0] X $index_kind]
use_spare sg13g2_nand2_1 [list A $index_kind B [tap $advance_tap] Y $not_advance]
use_spare sg13g2_nor2_1 [list A $other_ones B $not_advance Y $word]
use_spare sg13g2_and2_1 [list A $word B [tap $header_state] X $select]

# Select the field into each stage bit
# Each bit reads a tie cell of its own, high for a one and low for a zero,
# on the tie's own net, so that a later release changes a bit by moving the
# mux input to another tie.
for { set bit 8 } { $bit < 16 } { incr bit } {
  set value [expr { ($field >> ($bit - 8)) & 1 }]
  set tie [pick_spare [expr { $value ? "sg13g2_tiehi" : "sg13g2_tielo" }]]
  set constant [[$tie findITerm [expr { $value ? "L_HI" : "L_LO" }]] getNet]
  if { $constant eq "NULL" } {
    fail "[$tie getName] has no output net"
  }
  touch $constant
  set old_next [pin_net $flop($bit) D]
  set next [new_net "release_next_$bit"]
  use_spare sg13g2_mux2_1 [list A0 $old_next A1 $constant S $select X $next]
  connect [inst $flop($bit)] D $next
}
puts "ECO: [llength $::taken] spares used, [llength $::touched_nets] nets touched"

# Route the touched nets again
foreach net $::touched_nets {
  set routing [$net getWire]
  if { $routing ne "NULL" } {
    odb::dbWire_destroy $routing
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_field_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
global_connect

# Hold the base layers to the start
set changed 0
foreach cell [$block getInsts] {
  set name [$cell getName]
  if { ![dict exists $start_cells $name] } {
    puts "ECO: $name added"
    incr changed
  } elseif { [dict get $start_cells $name] ne [list [[$cell getMaster] getName] [$cell getLocation] [$cell getOrient]] } {
    puts "ECO: $name moved or changed"
    incr changed
  }
}
if { $changed > 0 || [llength [$block getInsts]] != [dict size $start_cells] } {
  fail "$changed cells added, moved or changed, [llength [$block getInsts]] cells against [dict size $start_cells]"
}
puts "ECO: all [dict size $start_cells] cells stand as they started"

# Time it and check the new wires
extract_wires field_after
report_slack after
report_field after
report_checks -to [field_pins] -path_delay max -scene slow -format full
report_checks -to [field_pins] -path_delay min -scene fast -format full
set antenna_nets [check_antennas]
if { ![string is integer -strict $antenna_nets] } {
  fail "the antenna check returned $antenna_nets"
}
if { $antenna_nets > 0 } {
  fail "$antenna_nets nets break the antenna rule"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

check_chains $::env(FIELD_CHAINS) $::env(FIELD_LANE_CHAINS)
puts "ECO: done"
