# Flat timing of the chip

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set result_file $::env(FLAT_RESULT)
set report_file $::env(FLAT_REPORT)
set unannotated_limit 4

# Record one result line and end the session
proc finish {status setup tns hold setup_end hold_end note} {
  global mode corner result_file
  set out [open $result_file w]
  puts $out [join [list $mode $corner $setup $tns $hold $setup_end $hold_end $status $note] \t]
  close $out
  puts "flat: $mode $corner $status $note"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

proc fail {note} {
  finish FAIL - - - - - $note
}

proc need {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

# Pick the Liberty views of the corner
# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
switch -glob $corner {
  slow* {
    set cells slow_1p08V_125C
    set pads slow_1p08V_3p0V_125C
    set memories slow_1p08V_125C
  }
  fast* {
    set cells fast_1p32V_m40C
    set pads fast_1p32V_3p6V_m40C
    set memories fast_1p32V_m55C
  }
  default {
    fail "no Liberty views for corner $corner"
  }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib \
  $kit/sg13g2_io/lib/sg13g2_io_$pads.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$memories.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$memories.lib \
  flow/views/bondpad_70x70.lib]

# Check the inputs
foreach path [concat $libraries [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
    $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_BLOCK_SPEF) $::env(FLAT_SDC)]] {
  need $path
}

# Read the views and both netlists
puts "flat: $mode $corner, reading views and netlists"
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BLOCK_NETLIST)
if {[catch {link_design $top}]} {
  fail "link of $top failed"
}
set blocks [get_cells * -quiet -filter "ref_name == $block"]
if {[llength $blocks] == 0} {
  fail "no instance of $block in $top"
}

# Apply the constraints
# The clock trees are built, so every clock is propagated, as sign-off
# times it. The SDC comes before the parasitics, because a load that is set
# after read_spef is not timed until the SPEF is read again.
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics, the block's once for each instance
puts "flat: reading $::env(FLAT_TOP_SPEF)"
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} read] || $read eq "0"} {
  fail "unread SPEF $::env(FLAT_TOP_SPEF)"
}
foreach instance $blocks {
  set path [get_full_name $instance]
  puts "flat: reading $::env(FLAT_BLOCK_SPEF) for $path"
  if {[catch {read_spef -path $path $::env(FLAT_BLOCK_SPEF)} read] || $read eq "0"} {
    fail "unread SPEF $::env(FLAT_BLOCK_SPEF) for $path"
  }
}

# Count the unannotated nets
# Nets from a port to its pad cell have no wire in the layout, and a driver
# with no load (an unused SRAM output, a spare tie cell) needs none. Every
# other net must carry parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section none
set unannotated {}
set skipped 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
    continue
  }
  if {[regexp {^Found \d+ partially} $line]} {
    set section partial
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  set name [string map {\\ {}} $name]
  if {$section eq "partial"} {
    lappend unannotated $name
    continue
  }
  if {$section ne "whole"} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    incr skipped
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || [llength [get_ports -quiet -of_objects $net]] > 0} {
    incr skipped
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} {
    incr skipped
    continue
  }
  lappend unannotated $name
}
puts "flat: [llength $unannotated] loaded nets without parasitics, $skipped port or unloaded drivers left out"
foreach name [lrange $unannotated 0 9] {
  puts "flat:   $name"
}
if {[llength $unannotated] > $unannotated_limit} {
  fail "[llength $unannotated] loaded nets without parasitics"
}

# Report the worst paths
puts "flat: timing"
report_wns
report_tns
report_worst_slack -min
sta::redirect_file_begin $report_file
puts "Flat timing of $top, mode $mode, corner $corner"
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
sta::redirect_file_end

# Report the scan enable's own paths
# The capture mode leaves scan_en free, so that its fall before the capture
# edge and its rise after it are timed at every scan enable and clock gate
# test enable; the log gives their worst setup and hold. A capture mode
# without such a path fails; the other modes hold scan_en constant.
foreach {min_max check} {max setup min hold} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $min_max -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    if {$mode eq "capture"} {
      fail "no timed $check path from scan_en"
    }
    puts "flat: scan_en $check, no timed path in mode $mode"
    continue
  }
  set path [lindex $paths 0]
  puts [format "flat: scan_en %s %.3f ns at %s" $check [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
  sta::redirect_file_append_begin $report_file
  report_checks -from [get_ports scan_en] -path_delay $min_max -format full_clock_expanded -fields {slew cap fanout} -digits 3
  sta::redirect_file_end
}

# Judge setup and hold
proc worst {min_max} {
  set ends [find_timing_paths -path_delay $min_max -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    fail "no constrained $min_max paths"
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}
lassign [worst max] setup setup_end
lassign [worst min] hold hold_end
set tns [total_negative_slack -max]
set status PASS
set note ""
if {$setup < 0 || $hold < 0} {
  set status FAIL
  set note "negative slack"
}
finish $status [format %.3f $setup] [format %.3f $tns] [format %.3f $hold] $setup_end $hold_end $note
