# Chip power grid

source [file join [file dirname [info script]] chip_plan.tcl]

# Supply connections
# The pads' supply pins were joined with the pad ring.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 runs north to south and TopMetal2 east to west over Metal1 rails.
# The ring is fed by the supply pads. TopMetal2 lines wider than 5 um keep
# 5 um apart where they run side by side, so the ring keeps that spacing and
# the straps stay narrower.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 5.0 -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch [plan_rule strap_pitch] -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch [plan_rule strap_pitch] -offset 20.0 -extend_to_core_ring
# Two via columns a strap join the rails, since a full stack at every row
# closed about nine of the fifteen vertical Metal2 and Metal4 tracks under each
# strap and left global routing with overflow along the strap columns
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns [plan_rule strap_via_columns]
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs
# Their supply pins run north to south on Metal4: Metal5 straps cross them
# and join the TopMetal1 straps above. Two pairs a macro leave Metal5 free for
# the buses that cross the banks.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid srams -layer Metal5 -width 4.0 -pitch 90.0 -offset 25.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

# Lanes
# Their supply pins are TopMetal1 straps, joined from the TopMetal2 straps.
define_pdn_grid -name lanes -macro -cells {coder_lane} -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
