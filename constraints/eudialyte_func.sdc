# Eudialyte-LWE functional mode

source [file join [file dirname [info script]] eudialyte_functional.sdc]

# No scan shift
set_case_analysis 0 [get_ports scan_en]
