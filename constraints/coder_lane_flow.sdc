# Coder lane constraints for synthesis and layout

# Leave scan_en free so that the shift paths get hold repair
source [file join [file dirname [info script]] coder_lane_common.sdc]
# Test mode is low in the functional clocks
set_case_analysis 0 [get_ports test_mode]
