# Eudialyte-LWE scan shift mode

source [file join [file dirname [info script]] eudialyte_test.sdc]

# Hold scan shift on in this mode
set_case_analysis 1 [get_ports scan_en]
