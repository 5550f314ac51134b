# Global routing settings

source [file join [file dirname [info script]] routing_capacity.tcl]

# Antenna diodes at the lanes
# The lane's abstract carries no antenna values, so a net across its edge can
# break the antenna rule in the GDS while the router's own check passes. A
# diode goes beside each lane input and beside each gate that a lane drives.
proc place_lane_diodes { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set diode [$db findMaster sg13g2_antennanp]
  set count 0
  foreach lane [$block getInsts] {
    if { ![[$lane getMaster] isBlock] || [[$lane getMaster] findMTerm scan_in] eq "NULL" } {
      continue
    }
    foreach iterm [$lane getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
        continue
      }

      # Pins to guard
      if { [$iterm isInputSignal] } {
        set guarded [list $iterm]
      } else {
        set guarded {}
        foreach load [$net getITerms] {
          if { [$load isInputSignal] && [$load getInst] ne $lane } {
            lappend guarded $load
          }
        }
      }

      # Put a diode on each, legalized below
      foreach pin $guarded {
        lassign [$pin getAvgXY] found x y
        if { !$found } {
          set box [[$pin getInst] getBBox]
          set x [$box xMin]
          set y [$box yMin]
        }
        set cell [odb::dbInst_create $block $diode "lane_diode_$count"]
        [$cell findITerm A] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr count
      }
    }
  }
  global_connect
  detailed_placement
  puts "Antennas: $count diodes at the lanes"
}

place_lane_diodes
