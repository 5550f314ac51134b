# Lane pins

proc port_names { patterns } {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Pins on the east edge
# That edge faces the channel between the two lane columns at the chip top,
# where the lanes of the right-hand column are mirrored. Tokens from the
# dispatcher enter on the upper half, and words, pages and reports leave on the
# lower half towards the crossbar.
set die [[ord::get_db_block] getDieArea]
set height [ord::dbu_to_microns [$die dy]]
set middle [expr { round($height / 2.0) }]
set edge_margin 5

set_io_pin_constraint -region right:$middle-[expr { round($height) - $edge_margin }] \
  -pin_names [port_names {grp_* clk rst_n scan_in scan_en test_mode}]
set_io_pin_constraint -region right:$edge_margin-$middle \
  -pin_names [port_names {wr_* page_* done_* scan_out}]
