# Eudialyte-LWE constraints for synthesis and layout

# Leave scan_en free so that the shift paths get hold repair in the
# functional clocks' trees; sign-off holds it by case analysis in each mode.
source [file join [file dirname [info script]] eudialyte_functional.sdc]

# Leave the link outputs out of layout repair. They are timed against the
# forwarded clock, whose latency mixes the corners when the flow loads them
# together, so the flow would repair misses that no single corner has. The
# delay cells ahead of their pads are set by hand, and sign-off times the
# outputs one corner at a time in each mode's own constraints.
set_false_path -to [get_ports {link_data[*] link_valid link_frame}]
