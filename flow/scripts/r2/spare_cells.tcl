# Spare cluster contents

# Every cluster holds the library's common gates, one scan flip-flop, a tie
# of each kind and an antenna diode, as in the release 1.2 spare base, whose
# stage script is frozen and so is not shared. The
# cluster at the framer's word stage holds the muxes and decoding gates for
# a status field of a byte as well, and a tie of each value for each bit of
# the release field, so that a metal revision can turn any bit.
set ::spare_common_cells {
  nand2 sg13g2_nand2_1 1
  nor2 sg13g2_nor2_1 1
  inv sg13g2_inv_1 1
  and2 sg13g2_and2_1 1
  or2 sg13g2_or2_1 1
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  mux2 sg13g2_mux2_1 1
  xor2 sg13g2_xor2_1 1
  flop sg13g2_sdfrbpq_1 1
  tiehi sg13g2_tiehi 1
  tielo sg13g2_tielo 1
  diode sg13g2_antennanp 1
}
set ::spare_stage_cells {
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_1 1
  and2 sg13g2_and2_1 3
  or2 sg13g2_or2_1 3
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  mux2 sg13g2_mux2_1 8
  xor2 sg13g2_xor2_1 1
  flop sg13g2_sdfrbpq_1 1
  tiehi sg13g2_tiehi 8
  tielo sg13g2_tielo 8
  diode sg13g2_antennanp 2
}

# Tie nets feed at most the library's fanout limit
set ::spare_tie_fanout 8
set ::spare_tie_master sg13g2_tielo

# Share of the top's logic cells
set ::spare_share 0.02

proc spare_input_pins { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 31 "Spares: no master $master_name"
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT" } {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Cells, tie drivers and area of a cluster
proc spare_cluster_size { contents } {
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  set inputs 0
  foreach { function master count } $contents {
    set lib_master [$db findMaster $master]
    set area [expr { $area + $count * double([$lib_master getWidth]) * [$lib_master getHeight] / $dbu / $dbu }]
    incr cells $count
    incr inputs [expr { $count * [llength [spare_input_pins $master]] }]
  }
  set ties [expr { ($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout }]
  set tie [$db findMaster $::spare_tie_master]
  set area [expr { $area + $ties * double([$tie getWidth]) * [$tie getHeight] / $dbu / $dbu }]
  return [list [expr { $cells + $ties }] $ties $area]
}

# Clusters for a count of logic cells
# One stage cluster and as many common ones as bring the spares to the
# share of the top's logic cells.
proc spare_cluster_count { logic_cells } {
  lassign [spare_cluster_size $::spare_common_cells] common_count
  lassign [spare_cluster_size $::spare_stage_cells] stage_count
  set common [expr { max(0, round(($::spare_share * $logic_cells - $stage_count) / double($common_count))) }]
  return [expr { $common + 1 }]
}
