# Link output drive on the routed chip

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Weak repair cells on the link outputs
# Sign-off times each link output against the window that the forwarded
# clock sets, and the output registers stand by the framer and the clock's
# delay chain, a long wire from the upper link pads. Repair left single and
# double strength buffers and inverters on some of those wires, so each of
# them on the way from a register to its pad's balance cells takes the
# eight-strength cell of its function. The registers stay where they are,
# since their clock's arrival holds the window. The layout's constraints
# leave these outputs to sign-off, so its run judges the result.
proc weak_link_cells { block } {
  set cells {}
  foreach bterm [$block getBTerms] {
    if { ![regexp {^link_(data|valid|frame)} [$bterm getName]] || [$bterm getIoType] ne "OUTPUT" } {
      continue
    }
    set pad "NULL"
    foreach iterm [[$bterm getNet] getITerms] {
      if { [[[$iterm getInst] getMaster] isPad] } {
        set pad [$iterm getInst]
      }
    }
    set net [[$pad findITerm c2p] getNet]
    for { set depth 0 } { $net ne "NULL" && $depth < 8 } { incr depth } {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver eq "NULL" } {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { [$inst isDoNotTouch] && [regexp {^sg13g2_(buf|dlygate)} $master] } {
        set net [[$inst findITerm A] getNet]
        continue
      }
      if { ![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> function strength] } {
        break
      }
      if { $strength < 4 } {
        lappend cells [list $inst sg13g2_${function}_8]
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return $cells
}

set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
set touched {}
foreach entry [weak_link_cells $block] {
  lassign $entry inst master_name
  puts "ECO: [$inst getName] [[$inst getMaster] getName] to $master_name"
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend touched $net
    }
  }
}
if { [llength $touched] == 0 } {
  puts "ECO: no weak cell on the link outputs"
}
detailed_placement
foreach net [lsort -unique $touched] {
  foreach wire [list [$net getWire]] {
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_link_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "ECO: [llength [lsort -unique $touched]] nets of the link outputs routed again"

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
