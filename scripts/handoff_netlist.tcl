# Routed netlist of the chip for hand-off

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# Leave out the cells without a signal pin and the bond pads
# The flow's own netlist also leaves out the antenna diodes, which the
# parasitics name, so the netlist is written again with them in. The supply
# pads stay, as the ring's instances, and the bond pads go, since they are
# metal over the pad cells with no wire to extract.
set physical {}
set kept 0
set used {}
foreach inst [$block getInsts] {
  dict incr used [$inst getMaster]
}
dict for {master count} $used {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  set cover [expr {[$master getType] eq "COVER"}]
  if {$cover || ($signals == 0 && ![string match sg13g2_IOPad* [$master getName]])} {
    lappend physical [$master getName]
  } else {
    incr kept $count
  }
}
puts "handoff: [$block getName], $kept cells kept, [llength $physical] physical masters left out"
write_verilog -remove_cells $physical $::env(NETLIST)
