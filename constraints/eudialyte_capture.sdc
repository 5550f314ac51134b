# Eudialyte-LWE scan capture mode

source [file join [file dirname [info script]] eudialyte_test.sdc]

# scan_en is free in this mode and timed as a tester input, within 5 ns after
# the rising edge of core_clk (the tester strobes of eudialyte_test.sdc): its
# fall after the last shift edge has a setup check at the capture edge, and
# its rise after the capture edge a hold check, at every scan enable and at
# every clock gate's test enable. The paths with scan_en high repeat the shift
# mode's.
