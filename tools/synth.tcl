# Synthesis script

set design $::env(DESIGN_NAME)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $netlist] $reports

set_thread_count $::env(NUM_CORES)

# Libraries, slow corner
# The standard cells come first because the first library sets the units;
# macro views come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Barred cells
set_dont_use $::env(SYNTH_DONT_USE)

# Technology
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)

# Registers as written
# Keep every register of the RTL, also the constant and equal ones, so that
# the netlist pairs register by register with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set blackbox_options {}
if { [info exists ::env(SYNTH_BLACKBOXES)] } {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackbox_options -blackbox $module
  }
}
read_rtl -top $design {*}$blackbox_options {*}$::env(SYNTH_VERILOG)

# Tie cells and port buffers
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
if { [info exists ::env(DONT_BUFFER_PORTS)] && $::env(DONT_BUFFER_PORTS) } {
  set_layout_estimate -no_port_buffers
}

# Hand-placed cells
# Pads stay whether or not the core reads them, since the ring needs all of
# them.
if { [info exists ::env(SYNTH_KEEP_CELLS)] } {
  foreach pattern $::env(SYNTH_KEEP_CELLS) {
    set kept [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern"]
    if { [llength $kept] > 0 } {
      set_dont_touch $kept
    }
  }
}

# Constraints
if { [info exists ::env(SDC_READ_DIR)] } {
  read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)
} else {
  read_sdc $::env(SDC_FILE)
}

# Build
synthesize

# Reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_estimate > $reports/synth_estimate.txt

write_netlist $netlist
