# Timing repair behind the clock tree

# Read the constraints again
# With the tree built, the port budgets count from the mean clock arrival at
# the registers, and every clock is propagated.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
