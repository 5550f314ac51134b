# Keep-out and scan flops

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

make_keepout
source [file join [file dirname [info script]] scan_replace.tcl]
