# Placement settings

source [file join [file dirname [info script]] chip_plan.tcl]

# Channel density
# Cap the cell density in each channel between two facing SRAMs, so that the
# buses along the channel and the wires into the pin edges keep their room.
set ::channel_density [expr { round(100 * [plan_rule channel_density]) }]
set ::channel_reach 300.0

proc limit_channels { } {
  set block [ord::get_db_block]
  set srams {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
      lappend srams $inst
    }
  }
  set reach [expr { round($::channel_reach * [$block getDbUnitsPerMicron]) }]
  foreach upper $srams {
    if { [$upper getOrient] ne "R0" } {
      continue
    }
    set top [$upper getBBox]
    foreach lower $srams {
      if { [$lower getOrient] ne "MX" } {
        continue
      }
      set bottom [$lower getBBox]
      set x1 [expr { max([$top xMin], [$bottom xMin]) }]
      set x2 [expr { min([$top xMax], [$bottom xMax]) }]
      set y1 [$bottom yMax]
      set y2 [$top yMin]
      if { $x2 > $x1 && $y2 > $y1 && $y2 - $y1 <= $reach } {
        set region [list [um $block $x1] [um $block $y1] [um $block $x2] [um $block $y2]]
        create_blockage -region $region -max_density $::channel_density
        puts [format "Placement: channel %.2f %.2f %.2f %.2f at %d%%" {*}$region $::channel_density]
      }
    }
  }
}

limit_channels
