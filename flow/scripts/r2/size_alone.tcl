# Chip size alone

# Runs the sizing script on the synthesized netlist and changes nothing.
# Each arrangement is sized from the starting utilization, not from the side
# that the layout keeps.
read_db $::env(RESULTS_DIR)/1_synth.odb
set ::env(CHIP_CORE_SIDE) ""
set ::env(R2_PLAN_FILE) $::env(RESULTS_DIR)/size_$::env(R2_ARRANGEMENT).txt
source [file join [file dirname [info script]] size.tcl]
