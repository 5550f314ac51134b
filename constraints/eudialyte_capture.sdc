# Eudialyte-LWE scan capture mode

source [file join [file dirname [info script]] eudialyte_test.sdc]

# Capture with scan shift off
set_case_analysis 0 [get_ports scan_en]
# The same constant on the pad's core-side pin
set_case_analysis 0 [get_pins u_pad_scan_en/p2c]
