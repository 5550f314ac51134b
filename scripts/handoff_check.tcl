# Read-back of the hand-off views

set kind $::env(CHECK_KIND)
set corner $::env(CHECK_CORNER)
set folder $::env(HANDOFF)
set top eudialyte
set block coder_lane
set unannotated_limit 0

proc fail {note} {
  global kind corner
  puts "handoff: FAIL, $kind views at $corner: $note"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

# Pick the kit's views of the corner
# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
switch $corner {
  slow {
    set cell_views slow_1p08V_125C
    set pad_views slow_1p08V_3p0V_125C
    set memory_views slow_1p08V_125C
  }
  typ {
    set cell_views typ_1p20V_25C
    set pad_views typ_1p2V_3p3V_25C
    set memory_views typ_1p20V_25C
  }
  fast {
    set cell_views fast_1p32V_m40C
    set pad_views fast_1p32V_3p6V_m40C
    set memory_views fast_1p32V_m55C
  }
  default {
    fail "no corner $corner"
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set tech_lef $platform/lef/sg13g2_tech.lef

# Read LEF and Liberty, stopping at the first file that does not load
proc read_views {lefs libraries} {
  foreach lef $lefs {
    if {[catch {read_lef [need $lef]} message]} {
      fail "read_lef $lef: $message"
    }
  }
  foreach library $libraries {
    if {[catch {read_liberty [need $library]} message]} {
      fail "read_liberty $library: $message"
    }
  }
  puts "handoff: read [llength $lefs] LEF and [llength $libraries] Liberty files"
}

# Print the worst setup and hold path in one line each
proc report_worst {} {
  foreach {min_max check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $min_max -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      fail "no constrained $check path"
    }
    set path [lindex $paths 0]
    puts [format "handoff: report_checks %s, slack %.3f ns, %s to %s" $check \
      [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# Count the nets that need parasitics and have none
# A net from a port to its pad cell has no wire in the layout, and a driver
# without a load needs none.
proc unannotated_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section none
  set missing {}
  set skipped 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section whole
      continue
    }
    if {[regexp {^Found \d+ partially} $line]} {
      set section partial
      continue
    }
    if {![regexp {^ (\S.*)$} $line -> name] || $section eq "none"} {
      continue
    }
    set name [string map {\\ {}} $name]
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
    # A spare cell's open output has no net, which the timer gives as NULL
    if {$net eq "NULL"} {
      set net ""
    }
    if {$section eq "whole" && ([llength $net] == 0
        || [llength [get_ports -quiet -of_objects $net]] > 0
        || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} {
      incr skipped
      continue
    }
    lappend missing $name
  }
  return [list $missing $skipped]
}

if {$kind eq "netlist"} {

  # Read the routed netlist on the kit's views and the lane's abstract
  set lefs [list $tech_lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef]
  foreach sram $srams {
    lappend lefs $kit/sg13g2_sram/lef/$sram.lef
  }
  lappend lefs $folder/$block.lef
  set libraries [list $platform/lib/sg13g2_stdcell_$cell_views.lib $kit/sg13g2_io/lib/sg13g2_io_$pad_views.lib]
  foreach sram $srams {
    lappend libraries $kit/sg13g2_sram/lib/${sram}_$memory_views.lib
  }
  lappend libraries $folder/${block}_$corner.lib
  read_views $lefs $libraries
  if {[catch {read_verilog [need $folder/$top.v]} message]} {
    fail "read_verilog $top.v: $message"
  }
  if {[catch {link_design $top} message]} {
    fail "link_design $top: $message"
  }
  set cells [get_cells *]
  set lanes [get_cells -quiet * -filter "ref_name == $block"]
  set pads [get_cells -quiet * -filter "ref_name =~ sg13g2_IOPad*"]
  puts "handoff: $top.v linked, [llength $cells] cells, [llength $lanes] of them $block, [llength $pads] pad cells, [llength [get_ports *]] ports"
  if {[llength $lanes] != 4} {
    fail "[llength $lanes] instances of $block, 4 expected"
  }

  # Apply the functional constraints, then the corner's parasitics
  if {[catch {read_sdc [need $folder/${top}_func.sdc]} message]} {
    fail "read_sdc ${top}_func.sdc: $message"
  }
  set_propagated_clock [all_clocks]
  if {[catch {read_spef [need $folder/${top}_$corner.spef]} message]} {
    fail "read_spef ${top}_$corner.spef: $message"
  }
  lassign [unannotated_nets] missing skipped
  puts "handoff: ${top}_$corner.spef read, [llength $missing] loaded nets unannotated, $skipped port or unloaded nets left out"
  foreach name [lrange $missing 0 9] {
    puts "handoff:   $name"
  }
  if {[llength $missing] > $unannotated_limit} {
    fail "[llength $missing] loaded nets without parasitics"
  }
  report_worst

  # Print the slack of each board interface
  foreach {interface from to} {
    "pixel inputs" {pix_data[*] pix_line pix_frame pix_pkt} {}
    "link outputs" {} {link_data[*] link_valid link_frame}
    "status outputs" {} {stat_alarm stat_error stat_busy}
    "link_ready" {link_ready} {}
    "rst_n" {rst_n} {}
  } {
    set ends {}
    if {$from ne ""} {
      lappend ends -from [get_ports $from]
    }
    if {$to ne ""} {
      lappend ends -to [get_ports $to]
    }
    set slacks {}
    foreach {min_max check} {max setup min hold} {
      set paths [find_timing_paths -path_delay $min_max {*}$ends -sort_by_slack -group_path_count 1]
      if {[llength $paths] == 0} {
        lappend slacks "$check none"
      } else {
        lappend slacks [format "%s %.3f ns" $check [get_property [lindex $paths 0] slack]]
      }
    }
    puts "handoff: $interface, [join $slacks {, }]"
  }

} elseif {$kind eq "abstract"} {

  # Read both abstracts on their own, as a user of the chip or the lane would
  read_views [list $tech_lef $folder/$top.lef $folder/$block.lef] \
    [list $folder/${top}_$corner.lib $folder/${block}_$corner.lib]
  foreach name [list $top $block] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      fail "no macro $name in $name.lef"
    }
    set size [format "%.2f x %.2f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
    puts "handoff: $name.lef macro $name, $size, [llength [$master getMTerms]] pins"
  }
  if {[catch {read_verilog [need $::env(CHECK_WRAPPER)]} message]} {
    fail "read_verilog: $message"
  }
  if {[catch {link_design handoff_abstracts} message]} {
    fail "link_design: $message"
  }

  # See every pin of each copy joined to its port
  foreach {instance name} [list u_chip $top u_lane $block] {
    set pins [get_pins -quiet $instance/*]
    set joined [get_pins -quiet $instance/* -filter "is_hierarchical == 0"]
    set ports [get_ports -quiet [string map {u_ {}} $instance]_*]
    puts "handoff: $instance ($name) linked, [llength $pins] pins, [llength $ports] ports on the wrapper"
    if {[llength $pins] != [llength $ports] || [llength $pins] == 0} {
      fail "$instance has [llength $pins] pins for [llength $ports] ports"
    }
  }
  puts "handoff: [llength [get_cells *]] cells, [llength [get_ports *]] ports, no parasitics in an abstract's wrapper"

  # Time both copies from their clock pins
  # Each data pin counts from the clock of its interface, with no budget
  # outside, and the clocks are asynchronous to each other.
  create_clock -name core_clk -period 8.695 [get_ports chip_core_clk]
  create_clock -name pix_clk -period 12.5 [get_ports chip_pix_clk]
  create_clock -name link_clk -period 10.0 [get_ports chip_link_clk]
  create_clock -name lane_clk -period 8.695 [get_ports lane_clk]
  set_clock_groups -asynchronous -group core_clk -group pix_clk -group link_clk -group lane_clk
  foreach port [get_ports *] {
    set name [get_full_name $port]
    switch -glob $name {
      *_clk - chip_link_fclk {
        continue
      }
      chip_pix_* {
        set clock pix_clk
      }
      chip_link_* {
        set clock link_clk
      }
      chip_* {
        set clock core_clk
      }
      default {
        set clock lane_clk
      }
    }
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0.0 -clock $clock $port
    } else {
      set_output_delay 0.0 -clock $clock $port
    }
  }
  report_worst

} else {
  fail "unknown kind $kind"
}
puts "handoff: $kind views at $corner load"
