# Rows

source [file join [file dirname [info script]] chip_plan.tcl]

# Keep standard cells a halo away from every macro
cut_rows -halo_width_x [plan_rule halo] -halo_width_y [plan_rule halo]

# End the rows short of the keep-out, so that no rail enters it
proc trim_rows_at_keepout { } {
  set block [ord::get_db_block]
  lassign [keepout_box $block] x1 y1 x2 y2
  set trimmed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $y1 || [$box xMax] <= $x1 } {
      continue
    }
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set sites [expr { ($x1 - $x) / [$site getWidth] }]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    if { $sites > 0 } {
      odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
    }
    incr trimmed
  }
  puts "Rows: $trimmed rows end short of the keep-out"
}

trim_rows_at_keepout
