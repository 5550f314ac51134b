# Eudialyte-LWE constraints for synthesis and layout

# Leave scan_en free so that the shift paths get hold repair in the
# functional clocks' trees; sign-off holds it by case analysis in each mode.
source [file join [file dirname [info script]] eudialyte_functional.sdc]
