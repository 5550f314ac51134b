# Link output balance

# Delay on each link data output
# The forwarded clock's delay chain holds the link window only if the data
# side has a little more delay than its tree leaf and clock-to-output give.
# Without it, hold at the receiver misses at the slow corner; with two large
# delay cells, and the second of them driving the pad's slow input edge,
# setup missed there by 1.1 ns while hold had 1.9 ns to spare. So one small
# delay cell and a strong buffer go between each output register and its
# pad, about 0.5 ns at the slow corner. The flow times all corners in one
# session, which mixes the forwarded clock's corners, so the cells are set by
# hand and kept from repair.
set ::link_delay_masters {sg13g2_dlygate4sd2_1 sg13g2_buf_4}
set ::link_data_ports {^link_(data\\?\[[0-9]+\\?\]|valid|frame)$}

proc balance_link_outputs { } {
  set block [ord::get_db_block]
  set masters [lmap name $::link_delay_masters {[ord::get_db] findMaster $name}]
  set count 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if { ![regexp $::link_data_ports $port] } {
      continue
    }

    # Find the pad's core pin
    set pad_pin "NULL"
    foreach iterm [[$bterm getNet] getITerms] {
      set pad [$iterm getInst]
      if { [[$pad getMaster] isPad] } {
        set pad_pin [$pad findITerm c2p]
      }
    }
    if { $pad_pin eq "NULL" } {
      utl::error FLW 30 "Link balance: no pad on $port"
    }

    # Chain the delay cells ahead of the pad
    set net [$pad_pin getNet]
    $pad_pin disconnect
    lassign [$pad_pin getAvgXY] found x y
    foreach master $masters {
      set name "link_delay_${count}"
      set cell [odb::dbInst_create $block $master $name]
      set next [odb::dbNet_create $block "${name}_x"]
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $next
      $cell setLocation [expr { round($x) }] [expr { round($y) }]
      $cell setPlacementStatus PLACED
      $cell setDoNotTouch 1
      set net $next
      incr count
    }
    $pad_pin connect $net
  }
  puts "Link balance: $count cells ahead of the link data pads"
}

balance_link_outputs
