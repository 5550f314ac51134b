# Placed design check

set failures 0
set checks 0

proc report { name ok detail } {
  global failures checks
  incr checks
  if { $ok } {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc first_of { items { count 5 } } {
  set shown [join [lrange $items 0 [expr { $count - 1 }]] ", "]
  if { [llength $items] > $count } {
    append shown " and [expr { [llength $items] - $count }] more"
  }
  return $shown
}

# Load the placed design
foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
puts "Checking $::env(PLACED_DB) with $::env(PLACED_SDC)"

# Read the constraints
# An object that a constraint names and the design lacks only gives a
# warning, so the warnings are kept while the file is read.
utl::teeStringBegin
set sdc_error [catch { read_sdc $::env(PLACED_SDC) } sdc_message]
set sdc_log [utl::teeStringEnd]
set unmatched {}
foreach line [split $sdc_log "\n"] {
  if { [regexp {^\[WARNING STA-\d+\]} $line] && [regexp -nocase {not found|no match|there is no|matches nothing|does nothing|no valid} $line] } {
    lappend unmatched [string trim $line]
  }
}
if { $sdc_error } {
  report "constraints read" 0 $sdc_message
} else {
  report "constraints match" [expr { [llength $unmatched] == 0 }] \
    [expr { [llength $unmatched] ? "[llength $unmatched] match nothing: [first_of $unmatched 3]" : "every object that the constraints name is found" }]
}

# Unconstrained endpoints
# A port that carries a clock, such as a forwarded clock, is no data
# endpoint, so clock sources are left out.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::redirectStringEnd]
set unconstrained {}
set listing 0
foreach line [split $setup_log "\n"] {
  if { [regexp {unconstrained endpoint} $line] } {
    set listing 1
  } elseif { $listing && [regexp {^\s+(\S+)} $line -> pin] } {
    if { $pin ni $clock_sources } {
      lappend unconstrained $pin
    }
  } else {
    set listing 0
  }
}
set kinds [dict create]
foreach pin $unconstrained {
  dict lappend kinds [expr { [string first / $pin] < 0 ? "port" : "pin [lindex [split $pin /] end]" }] $pin
}
set groups {}
dict for {kind pins} $kinds {
  lappend groups "[llength $pins] at $kind ([first_of $pins 2])"
}
report "constrained endpoints" [expr { [llength $unconstrained] == 0 }] \
  [expr { [llength $unconstrained] ? "[llength $unconstrained] unconstrained: [join $groups {; }]" : "every endpoint is timed" }]

# Legal placement
set placement_error [catch { check_placement -verbose } placement_message]
report "legal placement" [expr { !$placement_error }] \
  [expr { $placement_error ? $placement_message : "no placement fault" }]

# Macros inside the core, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set macro_faults {}
foreach macro $macros {
  set box [$macro getBBox]
  if { ![$macro isPlaced] } {
    lappend macro_faults "[$macro getName] not placed"
  } elseif { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend macro_faults "[$macro getName] outside the core"
  }
}
set count [llength $macros]
for { set i 0 } { $i < $count } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
report "macros" [expr { [llength $macro_faults] == 0 }] \
  [expr { [llength $macro_faults] ? [first_of $macro_faults] : "$count placed inside the core, none overlapping" }]

# Power grid
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    report "grid $net_name" 0 "no net $net_name"
    continue
  }
  set grid_error [catch { check_power_grid -net $net_name } grid_message]
  report "grid $net_name" [expr { !$grid_error }] \
    [expr { $grid_error ? $grid_message : "every shape connected" }]
}

# Supply pins
set open_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      incr supply_pins
      if { [$iterm getNet] eq "NULL" } {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
report "supply pins" [expr { [llength $open_pins] == 0 }] \
  [expr { [llength $open_pins] ? "[llength $open_pins] of $supply_pins open: [first_of $open_pins 6]" : "all $supply_pins connected" }]

puts "[expr { $checks - $failures }] of $checks checks passed"
exit [expr { $failures > 0 }]
