# Eudialyte-LWE functional clocks and interfaces

set core_period 8.695
set pix_period 12.5
set link_period 10.0

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Pixel clock
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]

# Link clock
create_clock -name link_clk -period $link_period [get_ports link_clk]

# Forwarded clock on its pad, link_clk inverted and delayed
create_generated_clock -name link_fclk -source [get_ports link_clk] -divide_by 1 -invert [get_ports link_fclk]

# Uncertainty
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Widen link_clk to link_fclk by 0.5 ns each way: the link_clk duty cycle is
# 45 to 55%, so the inverted edge that clocks the receiver moves by 0.5 ns.
set_clock_uncertainty -setup 0.8 -from [get_clocks link_clk] -to [get_clocks link_fclk]
set_clock_uncertainty -hold 0.55 -from [get_clocks link_clk] -to [get_clocks link_fclk]

# Functional clocking: the clock muxes pass the pixel and link pads
set_case_analysis 0 [get_ports test_mode]
# The same constant on the pad's core-side pin, so that analyses which stop
# at the pad cell also see the reset synchronizers and clock muxes in
# functional mode
set_case_analysis 0 [get_pins u_pad_test_mode/p2c]

source [file join [file dirname [info script]] eudialyte_common.sdc]

# Pixel bus against pix_clk at its pin
set pixel_inputs [get_ports {pix_data[*] pix_line pix_frame pix_pkt}]
set_input_delay -clock pix_clk -max 5.5 $pixel_inputs
set_input_delay -clock pix_clk -min 1.0 $pixel_inputs

# Link outputs against the forwarded clock at the receiver
set link_outputs [get_ports {link_data[*] link_valid link_frame}]
set_output_delay -clock link_fclk -max 4.0 $link_outputs
set_output_delay -clock link_fclk -min -1.0 $link_outputs

# Status pins: 12 ns from core_clk at its pin to the pad
set status_outputs [get_ports {stat_alarm stat_error stat_busy}]
set_output_delay -clock core_clk -max -3.3 $status_outputs
set_output_delay -clock core_clk -min 0.0 $status_outputs

# Anchor link_ready to its synchronizer's clock, so that its first stage is
# an endpoint; the maximum delay below bounds it as asynchronous
set_input_delay -clock link_clk 0.0 [get_ports link_ready]

# Bound the asynchronous inputs to one core period: rst_n asserts every
# domain at once and link_ready only feeds a synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n link_ready}]
# Asynchronous inputs have no hold relation to any clock
set_false_path -hold -from [get_ports {rst_n link_ready}]

# Scan pins at tester timing, also in functional mode where they are idle
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay -clock core_clk -max 2.0 $scan_inputs
set_input_delay -clock core_clk -min 0.0 $scan_inputs
set_output_delay -clock core_clk -max 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# Bound each clock domain crossing to one core period, because Gray pointers
# and two-stage synchronizers need the data settled within one period of the
# faster side
foreach {launch capture} {pix_clk core_clk core_clk pix_clk core_clk link_clk link_clk core_clk} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
}

# Crossings have no hold relation between unrelated clocks
foreach {launch capture} {pix_clk core_clk core_clk pix_clk core_clk link_clk link_clk core_clk} {
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
