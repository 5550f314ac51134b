# Placement summary

proc report_placement { } {
  set block [ord::get_db_block]
  estimate_parasitics -placement

  # Setup at slow, hold at fast
  set lines {}
  lappend lines [format "setup slow: worst %.3f ns" [worst_slack -max -scene slow]]
  lappend lines [format "hold fast:  worst %.3f ns" [worst_slack -min -scene fast]]
  lappend lines [format "hold slow:  worst %.3f ns" [worst_slack -min -scene slow]]
  set negative 0.0
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -slack_max 0.0] {
    set negative [expr { $negative + [get_property $path slack] }]
  }
  lappend lines [format "setup slow: total negative %.3f ns" $negative]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] {
    set clock [get_property $path endpoint_clock]
    lappend lines [format "setup slow: worst %.3f ns to %s" [get_property $path slack] \
      [expr { $clock eq "" ? "unclocked ends" : [get_full_name $clock] }]]
  }

  # Cell area
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isCore] } {
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
    }
  }
  lappend lines [format "standard cell area: %.0f um2" $area]

  # Worst paths by start, end and slack
  foreach {delay scene count} {max slow 20 min fast 10} {
    lappend lines "worst $delay paths at $scene:"
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count $count -sort_by_slack] {
      lappend lines [format "  %8.3f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  set file [open $::env(REPORTS_DIR)/3_place_summary.txt w]
  puts $file [join $lines "\n"]
  close $file
  puts "Placement summary:\n[join [lrange $lines 0 10] \n]"
}

report_placement
