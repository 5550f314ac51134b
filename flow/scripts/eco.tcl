# Timing ECO on the routed chip

source $::env(SCRIPTS_DIR)/load.tcl

# Load the routed design
# A round takes one mode's constraints: the layout's own, then scan shift,
# which puts every domain on the core clock and times the test inputs that
# the layout constraints leave free.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Time it on extracted wires
# The timer sees an extraction only once it is read back as SPEF.
proc report_eco { when } {
  puts [format "ECO: %s, setup %.3f ns at slow, hold %.3f ns at fast" $when \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
}
proc extract_wires { } {
  set spef $::env(RESULTS_DIR)/$::env(ECO_OUT)_extracted.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
extract_wires
report_eco before

# Take the fillers out
remove_fillers

# Repair timing
# The layout round repairs setup and hold, the scan shift round hold alone.
# New and resized cells are legalized, and the nets they touch are routed
# again from what is left of their wires.
global_route -start_incremental
if { $::env(ECO_REPAIR) eq "hold" } {
  repair_timing_helper -hold
} else {
  # Mend slew and load first
  # Extracted wires can put a driver over its Liberty capacitance limit
  # where the estimate before routing kept it under, and sign-off's
  # extraction read one long net 12% above this one's, so a fifth of each
  # load limit and a tenth of each slew limit stay in hand.
  repair_design -cap_margin 20 -slew_margin 10
  repair_timing_helper
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)

# Put the fillers back and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time it again
extract_wires
report_eco after

# Write the round's database and constraints
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
