# Eudialyte-LWE chip top, release 2.0

# Release 1.x's settings, then the derivative die's own
include $(dir $(DESIGN_CONFIG))../eudialyte/config.mk
R2_SCRIPTS := $(SCRIPTS)/r2

# Sources
# Release 1.2's RTL with the release field of 2.0, as make r2-sources
# writes it
R2_RTL := $(PROJECT_DIR)/build/eco/src_2.0/rtl
export VERILOG_FILES = $(R2_RTL)/lane_table.sv \
                       $(filter-out %/lane_table.sv,$(sort $(wildcard $(R2_RTL)/*.sv)))

# Synthesis keeps the release field's eight tie cells
export SYNTH_KEEP_CELLS = sg13g2_IOPad* sg13g2_tiehi sg13g2_tielo

# Floorplan
# The core came from the 52% starting utilization on this netlist, a side of
# 1,826.40 um on the sites and 483 rows, and keeps that side from the first
# full layout on; the plan checks that the stack still fits.
export CHIP_CORE_SIDE = 1826.40
export PRE_FLOORPLAN_TCL = $(R2_SCRIPTS)/size.tcl
export FOOTPRINT_TCL = $(R2_SCRIPTS)/pad_ring.tcl
export MACRO_PLACEMENT_TCL = $(R2_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(R2_SCRIPTS)/rows.tcl
export POST_PDN_TCL = $(R2_SCRIPTS)/pdn_vias.tcl

# Placement
export PRE_GLOBAL_PLACE_TCL = $(R2_SCRIPTS)/placement.tcl
export POST_GLOBAL_PLACE_TCL = $(R2_SCRIPTS)/stitch_spares.tcl
export PRE_DETAIL_PLACE_TCL = $(R2_SCRIPTS)/legalize.tcl
export POST_DETAIL_PLACE_TCL = $(R2_SCRIPTS)/placement_report.tcl

