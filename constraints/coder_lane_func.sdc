# Coder lane functional mode

source [file join [file dirname [info script]] coder_lane_common.sdc]

# No scan shift
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
