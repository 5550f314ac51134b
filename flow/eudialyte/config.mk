# Eudialyte-LWE chip top

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SCRIPTS := $(PROJECT_DIR)/flow/scripts

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = eudialyte
export DESIGN_NICKNAME = eudialyte

# Sources and constraints
# The lane is hardened on its own, so only its ports are read here.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/lane_table.sv \
                       $(filter-out %/lane_table.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_BLACKBOXES = coder_lane
export SDC_FILE = $(PROJECT_DIR)/constraints/eudialyte_flow.sdc
export SDC_READ_DIR = /opt/signoff

# Views of the routed lane
# A build folder given to make on its command line reaches this file too, so
# the lane's views come from the same build as the chip's.
LANE_RESULTS ?= $(or $(BUILD_DIR),$(PROJECT_DIR)/build/flow)/coder_lane/results/ihp-sg13g2/coder_lane/base
export LANE_CELL_AREA = $(shell awk '/^cell_area_um2/ {print $$2}' $(LANE_RESULTS)/cell_area.txt 2>/dev/null)
export SCAN_BLOCK_LENGTH = $(shell awk '/^chain/ {print $$4}' $(LANE_RESULTS)/scan_chains.txt 2>/dev/null)

# Pads, SRAMs and lanes
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(PLATFORM_LIB)/lef/sg13g2_io.lef \
                         $(PLATFORM_LIB)/lef/bondpad_70x70.lef \
                         $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
                         $(LANE_RESULTS)/coder_lane.lef
export ADDITIONAL_GDS = $(PLATFORM_LIB)/gds/sg13g2_io.gds \
                        $(PLATFORM_LIB)/gds/bondpad_70x70.gds \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) \
                        $(LANE_RESULTS)/6_final.gds

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_LIB)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                        $(LANE_RESULTS)/coder_lane_slow.lib
export FAST_LIB_FILES = $(PLATFORM_LIB)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_LIB)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
                        $(LANE_RESULTS)/coder_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_LIB)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                             $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Synthesis
# Pads are placed by hand and never used as buffers. Scan flops come in after
# the floorplan, and delay cells and latches only where the flow puts them.
export DONT_USE_CELLS += sg13g2_IOPad*
export SYNTH_DONT_USE = $(DONT_USE_CELLS) sg13g2_sdf* sg13g2_dl*
export DONT_BUFFER_PORTS = 1
export SYNTH_KEEP_CELLS = sg13g2_IOPad*

# Floorplan
# The core side fixed at RTL freeze, which the sites and rows round up to
# 1837.44 x 1840.86 um; the plan checks that the stack still fits.
export CHIP_CORE_SIDE = 1837.21
export PRE_FLOORPLAN_TCL = $(SCRIPTS)/chip_size.tcl
export FOOTPRINT_TCL = $(SCRIPTS)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(SCRIPTS)/chip_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/chip_macros.tcl
export TAPCELL_TCL = $(SCRIPTS)/chip_rows.tcl
export PDN_TCL = $(SCRIPTS)/chip_pdn.tcl
export MAKE_TRACKS = $(SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(SCRIPTS)/routing_layers.tcl

# Placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(SCRIPTS)/chip_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(SCRIPTS)/chip_legalize.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/placement_report.tcl
export SCAN_CHAINS = 4

# Clock tree
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most eight registers. Unbounded, the tree builder spends about 1 ns of skew
# between the gated branches and the rest, so the skew is held to 0.25 ns. A
# root buffer distance only deepened this tree (23 levels against 13), so the
# builder places the root buffers itself. Clock nets keep the default rule,
# since wider spacing on 160 mm of tree wire overflowed global routing. The
# SRAM inputs need 0.1 ns of hold margin.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(SCRIPTS)/chip_post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Routing
# Decap cells go into the free row space ahead of detailed routing, which
# then keeps its Metal1 clear of them.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPTS)/chip_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(SCRIPTS)/chip_decap.tcl

# Fill cells
# Plain fillers alone after routing, since decap cells put in next to routed
# wires break the Metal1 spacing rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Reports
# Timing reports from a port through the clock muxes do not end, so the
# stages leave out their metrics.
export SKIP_REPORT_METRICS = 1
