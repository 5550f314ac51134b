# Scan flop swap

# Scan twins of the same drive
set ::scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

source [file join [file dirname [info script]] scan_ports.tcl]

proc replace_scan_flops { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [core_net_of_port $block scan_en]

  # Find the flops
  set flops {}
  foreach inst [$block getInsts] {
    if { [dict exists $::scan_twins [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }

  # Swap them
  # The masters differ in their pins, so each flop is built anew under its
  # own name. Its scan data pin stays open until the chains are stitched
  # after global placement.
  foreach flop $flops {
    set name [$flop getName]
    set twin [$db findMaster [dict get $::scan_twins [[$flop getMaster] getName]]]
    set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$flop getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
        [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $flop
    $scan_flop rename $name
  }
  puts "Scan: [llength $flops] flops swapped for scan flops, enable on [$scan_enable getName]"
}

replace_scan_flops
