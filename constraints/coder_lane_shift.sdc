# Coder lane scan shift and capture mode

set lane_period 20.0
source [file join [file dirname [info script]] coder_lane_common.sdc]

# scan_en is free in this mode and timed as an input within the lane's budget:
# the shift paths with it high, the capture paths with it low, and its fall
# before the capture edge and rise after it (setup and hold) at every scan
# enable and clock gate test enable of the lane
# Test mode is high throughout scan
set_case_analysis 1 [get_ports test_mode]

# Drivers at the lane's edge
# Only the sign-off modes name a driver. The lane's timing views come from the
# layout constraints without one, since a view would count the clock driver
# into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
