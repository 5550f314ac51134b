# Pad ring and the release field's ties

source [file join [file dirname [info script]] .. pad_ring.tcl]
source [file join [file dirname [info script]] plan.tcl]

# Hold the release field's ties
# The floorplan's tie fanout repair replaces every tie by new ones under
# generated names, so the field's eight ties and their nets are held before
# it runs. A metal revision finds them by name.
proc hold_field_ties { } {
  set block [ord::get_db_block]
  set ties [field_ties $block]
  if { [dict size $ties] != 8 } {
    utl::error FLW 35 "Release field: [dict size $ties] of its eight ties in the netlist"
  }
  set value 0
  dict for { bit inst } $ties {
    set master [[$inst getMaster] getName]
    set pin [expr { $master eq "sg13g2_tiehi" ? "L_HI" : "L_LO" }]
    set net [[$inst findITerm $pin] getNet]
    if { $net eq "NULL" } {
      utl::error FLW 36 "Release field: tie of bit $bit drives no net"
    }
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    if { $master eq "sg13g2_tiehi" } {
      set value [expr { $value | (1 << $bit) }]
    }
  }
  puts [format "Release field: eight ties held, value 0x%02X" $value]
}

hold_field_ties
