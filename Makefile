# Eudialyte-LWE

BUILD_DIR := $(abspath build/flow)
include tools/flow.mk

LANE := coder_lane
TOP := eudialyte
LANE_RESULTS := $(call flow_results,$(LANE))
TOP_RESULTS := $(call flow_results,$(TOP))
SCRIPTS := flow/scripts

.PHONY: lane-synth lane-place lane-views top-synth top-place floorplan-check
.DEFAULT_GOAL := top-place

# Each flow step takes NUM_CORES threads of its own, and the levels build in
# order.
.NOTPARALLEL:

# Stage inputs
# The flow rebuilds a stage when the stage before it is newer, or when its
# macro placement, rows or grid script changes. Other hooks and settings are
# not among its inputs, so a change to them removes the stage's database here,
# and the flow starts again from that stage.
# $(1) level, $(2) stage database, $(3) inputs
define stage_inputs
$(BUILD_DIR)/$(1)/stamps/$(2): $(3)
	@mkdir -p $$(dir $$@)
	rm -f $(call flow_results,$(1))/$(2).odb
	@touch $$@
endef

LANE_STAGES := $(addprefix $(BUILD_DIR)/$(LANE)/stamps/,2_1_floorplan 3_3_place_gp 3_5_place_dp)
$(eval $(call stage_inputs,$(LANE),2_1_floorplan,flow/$(LANE)/config.mk $(SCRIPTS)/make_tracks.tcl $(SCRIPTS)/routing_layers.tcl $(SCRIPTS)/lane_pins.tcl $(SCRIPTS)/scan_replace.tcl $(SCRIPTS)/scan_ports.tcl))
$(eval $(call stage_inputs,$(LANE),3_3_place_gp,$(SCRIPTS)/scan_stitch.tcl))
$(eval $(call stage_inputs,$(LANE),3_5_place_dp,$(SCRIPTS)/placement_report.tcl))

TOP_STAGES := $(addprefix $(BUILD_DIR)/$(TOP)/stamps/,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 3_3_place_gp 3_5_place_dp)
$(eval $(call stage_inputs,$(TOP),2_1_floorplan,flow/$(TOP)/config.mk $(SCRIPTS)/make_tracks.tcl $(SCRIPTS)/routing_layers.tcl $(SCRIPTS)/chip_plan.tcl $(SCRIPTS)/chip_size.tcl $(SCRIPTS)/pad_ring.tcl $(SCRIPTS)/chip_floorplan.tcl $(SCRIPTS)/scan_replace.tcl $(SCRIPTS)/scan_ports.tcl $(LANE_RESULTS)/cell_area.txt))
$(eval $(call stage_inputs,$(TOP),2_2_floorplan_macro,$(SCRIPTS)/chip_macros.tcl))
$(eval $(call stage_inputs,$(TOP),2_3_floorplan_tapcell,$(SCRIPTS)/chip_rows.tcl))
$(eval $(call stage_inputs,$(TOP),3_3_place_gp,$(SCRIPTS)/chip_placement.tcl $(SCRIPTS)/scan_stitch.tcl $(LANE_RESULTS)/scan_chains.txt))
$(eval $(call stage_inputs,$(TOP),3_5_place_dp,$(SCRIPTS)/placement_report.tcl))

# Coder lane
# Each level leaves its placed design as a DEF too, which open tools read.
lane-synth:
	$(call run_flow,$(LANE)) synthesis
	$(call run_flow,$(LANE)) $(LANE_RESULTS)/1_synth.odb

lane-place: lane-synth $(LANE_STAGES)
	$(call run_flow,$(LANE)) $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc
	$(MAKE) --no-print-directory lane-views $(LANE_RESULTS)/3_place.def

# Views of the placed lane, one corner a session
LANE_VIEWS := $(LANE_RESULTS)/$(LANE).lef $(LANE_RESULTS)/$(LANE)_slow.lib $(LANE_RESULTS)/$(LANE)_fast.lib
lane-views: $(LANE_VIEWS) $(LANE_RESULTS)/cell_area.txt

$(LANE_VIEWS) &: $(LANE_RESULTS)/3_place.odb
	$(call run_flow,$(LANE)) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(call run_flow,$(LANE)) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast

$(LANE_RESULTS)/cell_area.txt: $(LANE_RESULTS)/1_synth.odb scripts/cell_area.tcl
	DESIGN_DB=$< AREA_FILE=$@ $(OPENROAD_EXE) -exit -no_splash scripts/cell_area.tcl

# Chip top
top-synth: lane-place
	$(call run_flow,$(TOP)) synthesis
	$(call run_flow,$(TOP)) $(TOP_RESULTS)/1_synth.odb
	$(MAKE) --no-print-directory $(TOP_RESULTS)/cell_area.txt

$(TOP_RESULTS)/cell_area.txt: $(TOP_RESULTS)/1_synth.odb scripts/cell_area.tcl
	DESIGN_DB=$< AREA_FILE=$@ $(OPENROAD_EXE) -exit -no_splash scripts/cell_area.tcl

top-place: top-synth $(TOP_STAGES)
	$(call run_flow,$(TOP)) $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc
	$(MAKE) --no-print-directory $(TOP_RESULTS)/3_place.def

%/3_place.def: %/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_splash $(FLOW_HOME)/scripts/write_def.tcl

# Floorplan and scan targets
floorplan-check:
	FLOORPLAN_DB=$(TOP_RESULTS)/3_place.odb \
	TOP_AREA_FILE=$(TOP_RESULTS)/cell_area.txt \
	LANE_AREA_FILE=$(LANE_RESULTS)/cell_area.txt \
	SCAN_BLOCK_LENGTH=$$(awk '/^chain/ {print $$4}' $(LANE_RESULTS)/scan_chains.txt) \
	$(OPENROAD_EXE) -exit -no_splash scripts/check_floorplan.tcl
