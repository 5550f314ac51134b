# Release 2.0 rows

source [file join [file dirname [info script]] .. chip_rows.tcl]
source [file join [file dirname [info script]] plan.tcl]

# Clear the passage of rows
# The passage is a routing channel alone: its rows end at its edges, so
# that no rail needs a strap's via stack in it, and a hard blockage keeps
# global placement out.
proc clear_passage { } {
  set block [ord::get_db_block]
  lassign [passage_box $block] x1 y1 x2 y2
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $y1 || [$box yMax] > $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2 } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set west_sites [expr { max(0, ($x1 - $x) / $site_width) }]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $x $y $orient $direction $west_sites $spacing
    }
    set east_x [expr { $x + (($x2 - $x + $site_width - 1) / $site_width) * $site_width }]
    set east_sites [expr { $sites - ($east_x - $x) / $site_width }]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient $direction $east_sites $spacing
    }
    incr cut
  }
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  puts [format "Rows: %d rows end at the passage, %.2f %.2f %.2f %.2f um" $cut \
    [um $block $x1] [um $block $y1] [um $block $x2] [um $block $y2]]
}

clear_passage
