# Eudialyte-LWE test clocks and tester timing

set test_period 20.0

# Scan clock on the core clock pad; the clock muxes put every domain on it
create_clock -name core_clk -period $test_period [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test mode is high throughout scan
set_case_analysis 1 [get_ports test_mode]
# The same constant on the pad's core-side pin, so that analyses which stop
# at the pad cell also see the reset and clock bypasses of test mode
set_case_analysis 1 [get_pins u_pad_test_mode/p2c]

# The forwarded link clock carries the test clock, inverted and delayed, in
# the scan modes as in functional mode: it is a clock output, not a data pin
# that the tester strobes
create_generated_clock -name link_fclk -source [get_ports core_clk] -divide_by 1 -invert [get_ports link_fclk]

source [file join [file dirname [info script]] eudialyte_common.sdc]

# Tester strobes: a quarter period each side for the scan and data pins
set test_inputs [get_ports {scan_in[*] scan_en pix_data[*] pix_line pix_frame pix_pkt link_ready}]
set test_outputs [get_ports {scan_out[*] link_data[*] link_valid link_frame stat_alarm stat_error stat_busy}]
set_input_delay -clock core_clk -max 5.0 $test_inputs
set_input_delay -clock core_clk -min 0.0 $test_inputs
set_output_delay -clock core_clk -max 5.0 $test_outputs
set_output_delay -clock core_clk -min 0.0 $test_outputs

# Bound rst_n to one test period: in test mode it drives the resets directly
set_max_delay $test_period -ignore_clock_latency -from [get_ports rst_n]
# The asynchronous reset has no hold relation to the scan clock
set_false_path -hold -from [get_ports rst_n]
