# Coder lane scan shift mode

set lane_period 20.0
source [file join [file dirname [info script]] coder_lane_common.sdc]

# Hold the lane in scan shift for this mode
set_case_analysis 1 [get_ports scan_en]
# Test mode is high throughout scan
set_case_analysis 1 [get_ports test_mode]
