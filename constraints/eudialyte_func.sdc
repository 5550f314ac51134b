# Eudialyte-LWE functional mode

source [file join [file dirname [info script]] eudialyte_functional.sdc]

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]
