# Eudialyte-LWE functional mode

source [file join [file dirname [info script]] eudialyte_functional.sdc]

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]
# The same constant on the pad's core-side pin
set_case_analysis 0 [get_pins u_pad_scan_en/p2c]
