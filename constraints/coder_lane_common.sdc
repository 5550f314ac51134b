# Coder lane clock and port budgets

if {![info exists lane_period]} {
  set lane_period 8.695
}

# Lane clock
create_clock -name core_clk -period $lane_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Budgets at the lane's edge: the top spends 40% of the period on either
# side, counted from the mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set lane_inputs [all_inputs -no_clocks]
set lane_outputs [all_outputs]
set_input_delay {*}$outside -max [expr {0.4 * $lane_period}] $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs
set_output_delay {*}$outside -max [expr {0.4 * $lane_period}] $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs

# Loads at the lane's edge: the top's gates and their wires
set_load 0.01 $lane_outputs
