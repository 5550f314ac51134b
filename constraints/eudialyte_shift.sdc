# Eudialyte-LWE scan shift mode

source [file join [file dirname [info script]] eudialyte_test.sdc]

# Hold scan shift on in this mode
set_case_analysis 1 [get_ports scan_en]
# The same constant on the pad's core-side pin
set_case_analysis 1 [get_pins u_pad_scan_en/p2c]
