# Coder lane partition

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SCRIPTS := $(PROJECT_DIR)/flow/scripts

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = coder_lane
export DESIGN_NICKNAME = coder_lane

# Sources and constraints
export VERILOG_FILES = $(PROJECT_DIR)/rtl/lane_table.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/coder_lane*.sv)) \
                       $(PROJECT_DIR)/rtl/clock_gate.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/coder_lane_flow.sdc
export SDC_READ_DIR = /opt/signoff

# Corners
LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib

# Synthesis
# Scan flops come in after the floorplan, and delay cells and latches only
# where the flow puts them.
export SYNTH_DONT_USE = $(DONT_USE_CELLS) sg13g2_sdf* sg13g2_dl*

# Floorplan
export CORE_UTILIZATION = 65
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
export MAKE_TRACKS = $(SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(SCRIPTS)/routing_layers.tcl
export IO_CONSTRAINTS = $(SCRIPTS)/lane_pins.tcl
export POST_FLOORPLAN_TCL = $(SCRIPTS)/scan_replace.tcl
export PDN_TCL = $(SCRIPTS)/lane_pdn.tcl

# Placement
export PLACE_DENSITY = 0.80
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/placement_report.tcl
export SCAN_CHAINS = 1

# Clock tree
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most eight registers.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPTS)/routing_capacity.tcl

# Fill cells
# Decap cells break the Metal1 spacing rule next to some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Reports
export SKIP_REPORT_METRICS = 1
