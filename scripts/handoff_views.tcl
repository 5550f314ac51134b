# Timing view and abstract of the routed chip

set corner $::env(VIEW_CORNER)
set libraries $::env(VIEW_LIBS)

# Check the inputs
foreach path [concat $libraries [list $::env(VIEW_DB) $::env(VIEW_SDC) $::env(VIEW_SPEF)]] {
  if {![file readable $path]} {
    puts "handoff: FAIL, missing $path"
    exit 1
  }
}

# Read one corner's views and the routed database
puts "handoff: $corner, reading [llength $libraries] Liberty files and $::env(VIEW_DB)"
foreach library $libraries {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# Apply the constraints before the parasitics
# A load set after read_spef is not timed until the SPEF is read again.
read_sdc $::env(VIEW_SDC)
puts "handoff: reading $::env(VIEW_SPEF)"
read_spef $::env(VIEW_SPEF)

# Time the built trees from the clock pins
# The model would otherwise carry the source latency in every arc.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the corner's timing view
puts "handoff: writing $::env(VIEW_LIB)"
write_timing_model $::env(VIEW_LIB)

# Write the abstract once
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  puts "handoff: writing $::env(VIEW_LEF)"
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
puts "handoff: $corner done"
