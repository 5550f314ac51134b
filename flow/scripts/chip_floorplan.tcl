# Keep-out, forwarded clock and scan flops

source [file join [file dirname [info script]] chip_plan.tcl]

# Keep-out
# Hold the north-east corner of the core for the process monitor: no cell,
# no pin and no shape below TopMetal1.
proc make_keepout { } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  lassign [keepout_box $block] x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  puts [format "Keep-out: %.2f %.2f %.2f %.2f um" [um $block $x1] [um $block $y1] [um $block $x2] [um $block $y2]]
}

# Forwarded clock path
# The clock delay cells and the link clock mux stay as drawn, with the nets
# inside the delay chain and the net to the pad: the delay they make against
# the data's clock tree sets the link output window, so no repair or tree
# step may size, buffer or remove them.
proc keep_forwarded_clock { } {
  set block [ord::get_db_block]
  set cells 0
  set nets 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set in_delay [string match u_output_framer.u_clock_delay.* $name]
    if { !$in_delay && ![string match u_clock_reset.u_link_clock_mux.* $name] } {
      continue
    }
    $inst setDoNotTouch 1
    incr cells
    if { !$in_delay } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net ne "NULL" } {
        $net setDoNotTouch 1
        incr nets
      }
    }
  }
  puts "Forwarded clock: $cells cells and $nets nets kept"
}

make_keepout
keep_forwarded_clock
source [file join [file dirname [info script]] scan_replace.tcl]
