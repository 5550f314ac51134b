# Coder lane functional mode

source [file join [file dirname [info script]] coder_lane_common.sdc]

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional mode
set_case_analysis 0 [get_ports test_mode]

# Drivers at the lane's edge
# Only the sign-off modes name a driver. The lane's timing views come from the
# layout constraints without one, since a view would count the clock driver
# into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
