# Chip size alone

# Runs the sizing script on the synthesized netlist and changes nothing.
read_db $::env(RESULTS_DIR)/1_synth.odb
set ::env(R2_PLAN_FILE) $::env(RESULTS_DIR)/size_$::env(R2_ARRANGEMENT).txt
source [file join [file dirname [info script]] size.tcl]
