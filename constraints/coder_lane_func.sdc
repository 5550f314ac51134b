# Coder lane functional mode

source [file join [file dirname [info script]] coder_lane_common.sdc]

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional mode
set_case_analysis 0 [get_ports test_mode]
