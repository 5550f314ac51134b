# Eudialyte-LWE

BUILD_DIR := $(abspath build/flow)
include tools/flow.mk

LANE := coder_lane
TOP := eudialyte
LANE_RESULTS := $(call flow_results,$(LANE))
TOP_RESULTS := $(call flow_results,$(TOP))
SCRIPTS := flow/scripts
LANE_VIEWS := $(LANE_RESULTS)/$(LANE).lef $(foreach corner,slow typ fast,$(LANE_RESULTS)/$(LANE)_$(corner).lib)

.PHONY: lane-synth lane-place lane-route lane-gds lane-views top-synth top-place top-route top-gds eco
.PHONY: signoff-lane signoff-top signoff-eco signoff-spares signoff-metal signoff-r2 signoff floorplan-check scan-checks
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
LANE_ROUTE_STAGES := $(addprefix $(BUILD_DIR)/$(LANE)/stamps/,4_1_cts 5_1_grt)
$(eval $(call stage_inputs,$(LANE),4_1_cts,$(SCRIPTS)/post_cts.tcl))
$(eval $(call stage_inputs,$(LANE),5_1_grt,$(SCRIPTS)/routing_capacity.tcl))

$(eval $(call stage_inputs,$(TOP),1_synth,$(LANE_RESULTS)/$(LANE).lef))
TOP_STAGES := $(addprefix $(BUILD_DIR)/$(TOP)/stamps/,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 3_3_place_gp 3_5_place_dp)
$(eval $(call stage_inputs,$(TOP),2_1_floorplan,flow/$(TOP)/config.mk $(SCRIPTS)/make_tracks.tcl $(SCRIPTS)/routing_layers.tcl $(SCRIPTS)/chip_plan.tcl $(SCRIPTS)/chip_size.tcl $(SCRIPTS)/pad_ring.tcl $(SCRIPTS)/chip_floorplan.tcl $(SCRIPTS)/scan_replace.tcl $(SCRIPTS)/scan_ports.tcl $(LANE_RESULTS)/cell_area.txt))
$(eval $(call stage_inputs,$(TOP),2_2_floorplan_macro,$(SCRIPTS)/chip_macros.tcl))
$(eval $(call stage_inputs,$(TOP),2_3_floorplan_tapcell,$(SCRIPTS)/chip_rows.tcl))
$(eval $(call stage_inputs,$(TOP),3_3_place_gp,$(SCRIPTS)/chip_placement.tcl $(SCRIPTS)/scan_stitch.tcl $(LANE_RESULTS)/scan_chains.txt))
$(eval $(call stage_inputs,$(TOP),3_5_place_dp,$(SCRIPTS)/chip_legalize.tcl $(SCRIPTS)/placement_report.tcl))
TOP_ROUTE_STAGES := $(addprefix $(BUILD_DIR)/$(TOP)/stamps/,4_1_cts 5_1_grt 5_2_route)
$(eval $(call stage_inputs,$(TOP),4_1_cts,$(SCRIPTS)/chip_post_cts.tcl $(SCRIPTS)/link_balance.tcl $(SCRIPTS)/post_cts.tcl $(LANE_VIEWS)))
$(eval $(call stage_inputs,$(TOP),5_1_grt,$(SCRIPTS)/routing_capacity.tcl))
$(eval $(call stage_inputs,$(TOP),5_2_route,$(SCRIPTS)/chip_decap.tcl))

# Coder lane
# Each level leaves its placed design as a DEF too, which open tools read.
lane-synth:
	$(call run_flow,$(LANE)) synthesis
	$(call run_flow,$(LANE)) $(LANE_RESULTS)/1_synth.odb

lane-place: lane-synth $(LANE_STAGES)
	$(call run_flow,$(LANE)) $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc
	$(MAKE) --no-print-directory $(LANE_RESULTS)/3_place.def $(LANE_RESULTS)/cell_area.txt

# Clock tree, routing and the final database
lane-route: lane-place $(LANE_ROUTE_STAGES)
	$(call run_flow,$(LANE)) $(LANE_RESULTS)/6_final.def

lane-gds: lane-route
	$(call run_flow,$(LANE)) $(LANE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory lane-views

# Views of the routed lane, one corner a session
# With several corners loaded, every view would get the slow corner's
# clock-to-output and hide hold misses at the top.
lane-views: $(LANE_VIEWS)

$(LANE_VIEWS) &: $(LANE_RESULTS)/6_final.odb
	$(call run_flow,$(LANE)) do-generate_abstract CORNERS=slow
	$(call run_flow,$(LANE)) do-generate_abstract CORNERS=typ
	$(call run_flow,$(LANE)) do-generate_abstract CORNERS=fast

$(LANE_RESULTS)/cell_area.txt: $(LANE_RESULTS)/1_synth.odb scripts/cell_area.tcl
	DESIGN_DB=$< AREA_FILE=$@ $(OPENROAD_EXE) -exit -no_splash scripts/cell_area.tcl

# Chip top
top-synth: lane-gds $(BUILD_DIR)/$(TOP)/stamps/1_synth
	$(call run_flow,$(TOP)) synthesis
	$(call run_flow,$(TOP)) $(TOP_RESULTS)/1_synth.odb
	$(MAKE) --no-print-directory $(TOP_RESULTS)/cell_area.txt

$(TOP_RESULTS)/cell_area.txt: $(TOP_RESULTS)/1_synth.odb scripts/cell_area.tcl
	DESIGN_DB=$< AREA_FILE=$@ $(OPENROAD_EXE) -exit -no_splash scripts/cell_area.tcl

top-place: top-synth $(TOP_STAGES)
	$(call run_flow,$(TOP)) $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc
	$(MAKE) --no-print-directory $(TOP_RESULTS)/3_place.def

# Clock tree, routing and the final database
top-route: top-place $(TOP_ROUTE_STAGES)
	$(call run_flow,$(TOP)) $(TOP_RESULTS)/6_final.def

%/3_place.def: %/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_splash $(FLOW_HOME)/scripts/write_def.tcl

# Chip GDS
# The flow's GDS holds the lane's. The kit's seal ring goes round the die,
# Activ tiles crossed by GatPoly bars into the free room outside the cells,
# then the kit's metal fill over the whole chip. Metal2 to Metal5 fill then
# goes between the wires outside the macros, where the kit's fill leaves a
# tile short of its density. The keep-out gets no fill below TopMetal1.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KIT_KLAYOUT)/tech/scripts
kit_klayout = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz

top-gds: top-route
	$(call run_flow,$(TOP)) $(TOP_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(TOP_RESULTS)/$(TOP).gds

%/$(TOP).gds: %/6_final.gds %/6_final.def $(SCRIPTS)/chip_fill.py
	$(kit_klayout) -r $(KIT_SCRIPTS)/sealring.py -rd input=$< -rd output=$*/6_2_sealed.gds \
	  $$(awk '/^DIEAREA/ {print "-rd width=" ($$7 - $$3) / 1000, "-rd height=" ($$8 - $$4) / 1000; exit}' $*/6_final.def)
	python3 $(SCRIPTS)/chip_fill.py front $*/6_2_sealed.gds $*/6_3_front_fill.gds $*/6_final.def
	$(kit_klayout) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$*/6_4_kit_fill.gds -rd no_activ $*/6_3_front_fill.gds
	python3 $(SCRIPTS)/chip_fill.py metal $*/6_4_kit_fill.gds $@ $*/6_final.def

# Engineering change
# Timing rounds on the routed chip, written as a flow variant of its own
# whose final report and GDS are the flow's: one with the layout constraints,
# one in scan shift for the test inputs' hold. The script's status is lost in
# the flow's log pipe, so each round's database stands for it.
ECO_RESULTS := $(BUILD_DIR)/$(TOP)/results/ihp-sg13g2/$(TOP)/eco
run_eco = $(call run_flow,$(TOP)) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath $(SCRIPTS)/eco.tcl)

eco: top-route
	rm -f $(ECO_RESULTS)/6_0_eco.odb $(ECO_RESULTS)/6_1_fill.odb
	$(run_eco) RUN_LOG_NAME_STEM=6_0_eco ECO_OUT=6_0_eco ECO_REPAIR=all \
	  ECO_DB=$(TOP_RESULTS)/6_final.odb ECO_SDC=$(TOP_RESULTS)/6_1_fill.sdc
	test -f $(ECO_RESULTS)/6_0_eco.odb
	$(run_eco) RUN_LOG_NAME_STEM=6_0_eco_shift ECO_OUT=6_1_fill ECO_REPAIR=hold \
	  ECO_DB=$(ECO_RESULTS)/6_0_eco.odb ECO_SDC=$(abspath constraints/$(TOP)_shift.sdc)
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_0_eco.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call run_flow,$(TOP)) FLOW_VARIANT=eco do-6_report do-gds
	$(MAKE) --no-print-directory $(ECO_RESULTS)/$(TOP).gds

# Late change: the link stall flag
# Release 1.1 changes the routed chip by a scripted ECO on the database that
# the timing rounds above leave. The RTL and bench changes stand as a patch,
# applied to a copy of the sources. The copy is rewritten only where a file's
# content changes, so that the synthesis behind it follows content, not dates.
CHANGE := link_stall
CHANGE_SOURCES := build/eco/src
CHANGE_RESULTS := $(BUILD_DIR)/$(TOP)/results/ihp-sg13g2/$(TOP)/$(CHANGE)
CHANGE_NETLIST := $(BUILD_DIR)/$(TOP)/synth_$(CHANGE)/$(TOP).v
.PHONY: eco-sources eco-synth eco-change

eco-sources:
	rm -rf build/eco/staging
	mkdir -p build/eco/staging $(CHANGE_SOURCES)
	cp -r rtl tb tests model build/eco/staging/
	patch -s -d build/eco/staging -p1 < eco/$(CHANGE).patch
	rsync -rc --delete build/eco/staging/ $(CHANGE_SOURCES)/
	rm -rf build/eco/staging

# Synthesis of the changed RTL, which the equivalence checks take as the
# reference of the changed layout
eco-synth: eco-sources lane-gds
	$(call run_flow,$(TOP)) FLOW_VARIANT=$(CHANGE) SYNTH_NETLIST_FILES=$(abspath $(CHANGE_NETLIST)) \
	  VERILOG_FILES="$(abspath $(CHANGE_SOURCES))/rtl/lane_table.sv $$(ls $(abspath $(CHANGE_SOURCES))/rtl/*.sv | grep -v /lane_table.sv | tr "\n" " ")" \
	  synthesis

# The change on the routed chip
# The script adds the new cells beside the logic that they join, routes the
# touched nets and writes its own scan chain report. The flow's final report
# and GDS then follow as for the timing rounds.
run_change = $(call run_flow,$(TOP)) FLOW_VARIANT=$(CHANGE) run RUN_SCRIPT=$(abspath $(SCRIPTS)/eco_link_stall.tcl)

eco-change: eco eco-synth
	rm -f $(CHANGE_RESULTS)/6_1_fill.odb $(CHANGE_RESULTS)/scan_chains.txt
	$(run_change) RUN_LOG_NAME_STEM=6_0_change CHANGE_DB=$(ECO_RESULTS)/6_final.odb \
	  CHANGE_SDC=$(ECO_RESULTS)/6_final.sdc CHANGE_CHAINS=$(TOP_RESULTS)/scan_chains.txt \
	  CHANGE_LANE_CHAINS=$(LANE_RESULTS)/scan_chains.txt
	test -f $(CHANGE_RESULTS)/6_1_fill.odb
	test -f $(CHANGE_RESULTS)/scan_chains.txt
	cp $(CHANGE_RESULTS)/6_1_fill.sdc $(CHANGE_RESULTS)/6_final.sdc
	$(call run_flow,$(TOP)) FLOW_VARIANT=$(CHANGE) do-6_report do-gds
	$(MAKE) --no-print-directory $(CHANGE_RESULTS)/$(TOP).gds

# Release 1.2
# The release field of the status packet comes in two stages. Stage A adds
# spare clusters to the routed release 1.1 chip in every layer. Stage B
# wires the field from spares in metal alone. The RTL and bench change stands
# as a second patch, applied to a copy of the release 1.1 sources.
FIELD := release_field
FIELD_SOURCES := build/eco/src_1.2
FIELD_RESULTS := $(BUILD_DIR)/$(TOP)/results/ihp-sg13g2/$(TOP)/$(FIELD)
FIELD_NETLIST := $(BUILD_DIR)/$(TOP)/synth_$(FIELD)/$(TOP).v
SPARES_RESULTS := $(BUILD_DIR)/$(TOP)/results/ihp-sg13g2/$(TOP)/spares
.PHONY: field-sources field-synth spares spares-plan field-change

field-sources: eco-sources
	rm -rf build/eco/staging
	mkdir -p build/eco/staging $(FIELD_SOURCES)
	cp -r $(CHANGE_SOURCES)/. build/eco/staging/
	patch -s -d build/eco/staging -p1 < eco/$(FIELD).patch
	rsync -rc --delete build/eco/staging/ $(FIELD_SOURCES)/
	rm -rf build/eco/staging

# Synthesis of the release 1.2 RTL, the reference of stage B's layout
field-synth: field-sources lane-gds
	$(call run_flow,$(TOP)) FLOW_VARIANT=$(FIELD) SYNTH_NETLIST_FILES=$(abspath $(FIELD_NETLIST)) \
	  VERILOG_FILES="$(abspath $(FIELD_SOURCES))/rtl/lane_table.sv $$(ls $(abspath $(FIELD_SOURCES))/rtl/*.sv | grep -v /lane_table.sv | tr "\n" " ")" \
	  synthesis

# Stage A: the spare base
# A grid pitch of 280 um gives 31 clusters on the standard-cell area, 555
# spare cells or 2.0% of the top's 28,451 logic cells. spares-plan prints
# the plan and changes nothing.
SPARE_PITCH := 280
run_spares = $(call run_flow,$(TOP)) FLOW_VARIANT=spares run RUN_SCRIPT=$(abspath $(SCRIPTS)/eco_spares.tcl) \
	SPARE_PITCH=$(SPARE_PITCH) SPARES_DB=$(CHANGE_RESULTS)/6_final.odb SPARES_SDC=$(CHANGE_RESULTS)/6_final.sdc \
	SPARES_CHAINS=$(CHANGE_RESULTS)/scan_chains.txt SPARES_LANE_CHAINS=$(LANE_RESULTS)/scan_chains.txt

spares-plan:
	$(run_spares) RUN_LOG_NAME_STEM=6_0_spares_plan SPARES_PLAN_ONLY=1

spares: eco-change
	rm -f $(SPARES_RESULTS)/6_1_fill.odb $(SPARES_RESULTS)/scan_chains.txt
	$(run_spares) RUN_LOG_NAME_STEM=6_0_spares
	test -f $(SPARES_RESULTS)/6_1_fill.odb
	test -f $(SPARES_RESULTS)/scan_chains.txt
	cp $(SPARES_RESULTS)/6_1_fill.sdc $(SPARES_RESULTS)/6_final.sdc
	cp $(CHANGE_RESULTS)/1_2_yosys.v $(CHANGE_RESULTS)/1_2_yosys.sdc $(SPARES_RESULTS)/
	$(call run_flow,$(TOP)) FLOW_VARIANT=spares do-6_report do-gds
	$(MAKE) --no-print-directory $(SPARES_RESULTS)/$(TOP).gds

# Stage B: the release field in metal alone
run_field = $(call run_flow,$(TOP)) FLOW_VARIANT=$(FIELD) run RUN_SCRIPT=$(abspath $(SCRIPTS)/eco_release_field.tcl) \
	FIELD_DB=$(SPARES_RESULTS)/6_final.odb FIELD_SDC=$(SPARES_RESULTS)/6_final.sdc \
	FIELD_CHAINS=$(SPARES_RESULTS)/scan_chains.txt FIELD_LANE_CHAINS=$(LANE_RESULTS)/scan_chains.txt

field-change: spares field-synth
	rm -f $(FIELD_RESULTS)/6_1_fill.odb $(FIELD_RESULTS)/scan_chains.txt
	$(run_field) RUN_LOG_NAME_STEM=6_0_field
	test -f $(FIELD_RESULTS)/6_1_fill.odb
	test -f $(FIELD_RESULTS)/scan_chains.txt
	cp $(FIELD_RESULTS)/6_1_fill.sdc $(FIELD_RESULTS)/6_final.sdc
	$(call run_flow,$(TOP)) FLOW_VARIANT=$(FIELD) do-6_report do-gds
	$(MAKE) --no-print-directory $(FIELD_RESULTS)/$(TOP).gds

# Release 2.0
# A derivative die, every layer new, in the outline that the 52% starting
# utilization gives. It has release 1.2's function with a release field of
# 2.0, a third patch on a copy of the release 1.2 sources. Its flow settings
# and hooks are files of their own, so that every release 1.x input stays as
# it was.
R2_PATCH := release_2_0
R2_SOURCES := build/eco/src_2.0
.PHONY: r2-sources

r2-sources: field-sources
	rm -rf build/eco/staging
	mkdir -p build/eco/staging $(R2_SOURCES)
	cp -r $(FIELD_SOURCES)/. build/eco/staging/
	patch -s -d build/eco/staging -p1 < eco/$(R2_PATCH).patch
	rsync -rc --delete build/eco/staging/ $(R2_SOURCES)/
	rm -rf build/eco/staging

# Flow of release 2.0
# The chip's flow as a variant of its own, with the release's settings and
# hooks, on the synthesis of the release 2.0 sources.
R2_CONFIG := flow/$(TOP)_r2/config.mk
R2_SCRIPTS := $(SCRIPTS)/r2
R2_RESULTS := $(BUILD_DIR)/$(TOP)/results/ihp-sg13g2/$(TOP)/r2
R2_NETLIST := $(BUILD_DIR)/$(TOP)/synth_r2/$(TOP).v
run_r2 = $(call run_flow,$(TOP)) DESIGN_CONFIG=$(abspath $(R2_CONFIG)) FLOW_VARIANT=r2 \
	SYNTH_NETLIST_FILES=$(R2_NETLIST) -o $(R2_RESULTS)/1_2_yosys.v -o $(R2_RESULTS)/1_2_yosys.sdc
.PHONY: r2-synth r2-size r2-place r2-route r2-gds

# $(1) stage database, $(2) inputs
define r2_stage_inputs
$(BUILD_DIR)/$(TOP)/stamps_r2/$(1): $(2)
	@mkdir -p $$(dir $$@)
	rm -f $(R2_RESULTS)/$(1).odb
	@touch $$@
endef

R2_STAGES := $(addprefix $(BUILD_DIR)/$(TOP)/stamps_r2/,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 3_3_place_gp 3_5_place_dp)
$(eval $(call r2_stage_inputs,1_synth,$(LANE_RESULTS)/$(LANE).lef))
$(eval $(call r2_stage_inputs,2_1_floorplan,$(R2_CONFIG) flow/$(TOP)/config.mk $(SCRIPTS)/make_tracks.tcl $(SCRIPTS)/routing_layers.tcl $(SCRIPTS)/chip_plan.tcl $(R2_SCRIPTS)/plan.tcl $(R2_SCRIPTS)/size.tcl $(R2_SCRIPTS)/spare_cells.tcl $(SCRIPTS)/pad_ring.tcl $(R2_SCRIPTS)/pad_ring.tcl $(SCRIPTS)/chip_floorplan.tcl $(SCRIPTS)/scan_replace.tcl $(SCRIPTS)/scan_ports.tcl $(LANE_RESULTS)/cell_area.txt))
$(eval $(call r2_stage_inputs,2_2_floorplan_macro,$(R2_SCRIPTS)/macros.tcl))
$(eval $(call r2_stage_inputs,2_3_floorplan_tapcell,$(SCRIPTS)/chip_rows.tcl $(R2_SCRIPTS)/rows.tcl))
$(eval $(call r2_stage_inputs,2_4_floorplan_pdn,$(SCRIPTS)/chip_pdn.tcl $(R2_SCRIPTS)/pdn_vias.tcl))
$(eval $(call r2_stage_inputs,3_3_place_gp,$(SCRIPTS)/chip_placement.tcl $(R2_SCRIPTS)/placement.tcl $(SCRIPTS)/scan_stitch.tcl $(R2_SCRIPTS)/stitch_spares.tcl $(LANE_RESULTS)/scan_chains.txt))
$(eval $(call r2_stage_inputs,3_5_place_dp,$(SCRIPTS)/chip_legalize.tcl $(R2_SCRIPTS)/legalize.tcl $(SCRIPTS)/placement_report.tcl $(R2_SCRIPTS)/placement_report.tcl))
R2_ROUTE_STAGES := $(addprefix $(BUILD_DIR)/$(TOP)/stamps_r2/,4_1_cts 5_1_grt 5_2_route)
$(eval $(call r2_stage_inputs,4_1_cts,$(SCRIPTS)/chip_post_cts.tcl $(SCRIPTS)/link_balance.tcl $(SCRIPTS)/post_cts.tcl $(LANE_VIEWS)))
$(eval $(call r2_stage_inputs,5_1_grt,$(SCRIPTS)/routing_capacity.tcl $(SCRIPTS)/chip_global_route.tcl))
$(eval $(call r2_stage_inputs,5_2_route,$(SCRIPTS)/chip_decap.tcl))

r2-synth: r2-sources lane-gds $(BUILD_DIR)/$(TOP)/stamps_r2/1_synth
	$(run_r2) synthesis
	$(run_r2) $(R2_RESULTS)/1_synth.odb
	$(MAKE) --no-print-directory $(R2_RESULTS)/cell_area.txt

$(R2_RESULTS)/cell_area.txt: $(R2_RESULTS)/1_synth.odb scripts/cell_area.tcl
	DESIGN_DB=$< AREA_FILE=$@ $(OPENROAD_EXE) -exit -no_splash scripts/cell_area.tcl

# Sizing alone
# The sizing script on the synthesized netlist, once for each arrangement
# of the north row, in seconds. Each writes its figures to its own file.
R2_ARRANGEMENTS := release_1 lane_edges edge_fed
r2-size:
	$(foreach arrangement,$(R2_ARRANGEMENTS),$(run_r2) run RUN_SCRIPT=$(abspath $(R2_SCRIPTS)/size_alone.tcl) \
	  RUN_LOG_NAME_STEM=size_$(arrangement) R2_ARRANGEMENT=$(arrangement) &&) true
	$(foreach arrangement,$(R2_ARRANGEMENTS),echo && cat $(R2_RESULTS)/size_$(arrangement).txt &&) true

r2-place: r2-synth $(R2_STAGES)
	$(run_r2) $(R2_RESULTS)/3_place.odb $(R2_RESULTS)/3_place.sdc
	$(MAKE) --no-print-directory $(R2_RESULTS)/3_place.def

r2-route: r2-place $(R2_ROUTE_STAGES)
	$(run_r2) $(R2_RESULTS)/6_final.def

# Timing rounds on the routed release 2.0 chip
# The same two rounds as release 1.0's, in a flow variant of their own: one
# with the layout constraints, one in scan shift for the test inputs' hold.
# A third round gives the link outputs' repair cells their drive. The final
# report and the GDS with seal ring and fill follow as for release 1.x.
R2_FINAL := $(BUILD_DIR)/$(TOP)/results/ihp-sg13g2/$(TOP)/r2_eco
run_r2_eco = $(call run_flow,$(TOP)) DESIGN_CONFIG=$(abspath $(R2_CONFIG)) FLOW_VARIANT=r2_eco \
	SYNTH_NETLIST_FILES=$(R2_NETLIST) run RUN_SCRIPT=$(abspath $(SCRIPTS)/eco.tcl)
.PHONY: r2-eco

r2-eco: r2-route
	rm -f $(R2_FINAL)/6_0_eco.odb $(R2_FINAL)/6_0_eco_shift.odb $(R2_FINAL)/6_1_fill.odb
	$(run_r2_eco) RUN_LOG_NAME_STEM=6_0_eco ECO_OUT=6_0_eco ECO_REPAIR=all \
	  ECO_DB=$(R2_RESULTS)/6_final.odb ECO_SDC=$(R2_RESULTS)/6_1_fill.sdc
	test -f $(R2_FINAL)/6_0_eco.odb
	$(run_r2_eco) RUN_LOG_NAME_STEM=6_0_eco_shift ECO_OUT=6_0_eco_shift ECO_REPAIR=hold \
	  ECO_DB=$(R2_FINAL)/6_0_eco.odb ECO_SDC=$(abspath constraints/$(TOP)_shift.sdc)
	test -f $(R2_FINAL)/6_0_eco_shift.odb
	$(call run_flow,$(TOP)) DESIGN_CONFIG=$(abspath $(R2_CONFIG)) FLOW_VARIANT=r2_eco \
	  SYNTH_NETLIST_FILES=$(R2_NETLIST) run RUN_SCRIPT=$(abspath $(R2_SCRIPTS)/eco_link.tcl) \
	  RUN_LOG_NAME_STEM=6_0_eco_link ECO_OUT=6_1_fill ECO_DB=$(R2_FINAL)/6_0_eco_shift.odb ECO_SDC=$(R2_FINAL)/6_0_eco.sdc
	test -f $(R2_FINAL)/6_1_fill.odb
	cp $(R2_FINAL)/6_0_eco.sdc $(R2_FINAL)/6_1_fill.sdc
	cp $(R2_FINAL)/6_1_fill.sdc $(R2_FINAL)/6_final.sdc
	$(call run_flow,$(TOP)) DESIGN_CONFIG=$(abspath $(R2_CONFIG)) FLOW_VARIANT=r2_eco \
	  SYNTH_NETLIST_FILES=$(R2_NETLIST) do-6_report do-gds
	$(MAKE) --no-print-directory $(R2_FINAL)/$(TOP).gds

r2-gds: r2-eco

# Sign-off
# Each level's run keeps its reports under build/signoff. The full run
# rebuilds both levels to the ECO's GDS and the change on it, checks the
# floorplan on the change's final layout, runs the sign-off command on the
# lane, the release 1.0 chip and the changed chip, and then the own checks on
# the changed chip. SIGNOFF_ARGS=--record records the runs' figures in
# runs/signoff.csv.
SIGNOFF_OUT := build/signoff
SIGNOFF_ARGS ?=

signoff-lane:
	signoff run signoff/$(LANE).toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(LANE)

signoff-top:
	signoff run signoff/$(TOP).toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(TOP)

signoff-eco:
	signoff run signoff/$(TOP)_eco.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(TOP)_eco

signoff-spares:
	signoff run signoff/$(TOP)_spares.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(TOP)_spares

signoff-metal:
	signoff run signoff/$(TOP)_metal.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(TOP)_metal

signoff-r2:
	signoff run signoff/$(TOP)_r2.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(TOP)_r2

# Release 2.0, the main partition, is built and signed off first, then
# every release 1.x configuration as before. The chips' runs go one after
# the other. Side by side, with a CI run beside them, they went past the
# machine's 47 GB, and the kernel stopped one of them. The scan checks also
# run on the spare base, whose spare flip-flops stand outside the chains.
signoff:
	$(MAKE) --no-print-directory r2-gds
	$(MAKE) --no-print-directory field-change
	status=0; \
	$(MAKE) --no-print-directory floorplan-check RELEASE=2.0 FLOORPLAN_DB=$(R2_FINAL)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory signoff-lane || status=1; \
	$(MAKE) --no-print-directory signoff-r2 || status=1; \
	$(MAKE) --no-print-directory own-checks RELEASE=2.0 || status=1; \
	$(MAKE) --no-print-directory floorplan-check RELEASE=1.2 FLOORPLAN_DB=$(FIELD_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-spares || status=1; \
	$(MAKE) --no-print-directory signoff-metal || status=1; \
	$(MAKE) --no-print-directory own-checks RELEASE=1.2 || status=1; \
	$(MAKE) --no-print-directory scan-checks RELEASE=spares || status=1; \
	exit $$status

# Chip of the own checks, the views and the pages
# RELEASE=2.0, the default, takes the derivative die: its layout after the
# timing rounds, its chain report, its sign-off run and the release 2.0 RTL.
# RELEASE=1.2 takes the chip after the metal-only change, RELEASE=spares the
# spare base, RELEASE=1.1 the link stall change and RELEASE=1.0 the timing
# rounds' layout, each with its run and RTL.
RELEASE ?= 2.0
RELEASE_AREA := $(TOP_RESULTS)/cell_area.txt
ifeq ($(RELEASE),2.0)
RELEASE_BUILD := r2-gds
RELEASE_RESULTS := $(R2_FINAL)
RELEASE_CHAINS := $(R2_RESULTS)/scan_chains.txt
RELEASE_RTL := $(R2_SOURCES)/rtl
RELEASE_RUN := $(TOP)_r2
RELEASE_SIGNOFF_TARGET := signoff-r2
RELEASE_AREA := $(R2_RESULTS)/cell_area.txt
else ifeq ($(RELEASE),1.2)
RELEASE_BUILD := field-change
RELEASE_RESULTS := $(FIELD_RESULTS)
RELEASE_CHAINS := $(FIELD_RESULTS)/scan_chains.txt
RELEASE_RTL := $(FIELD_SOURCES)/rtl
RELEASE_RUN := $(TOP)_metal
RELEASE_SIGNOFF_TARGET := signoff-metal
else ifeq ($(RELEASE),spares)
RELEASE_BUILD := spares
RELEASE_RESULTS := $(SPARES_RESULTS)
RELEASE_CHAINS := $(SPARES_RESULTS)/scan_chains.txt
RELEASE_RTL := $(CHANGE_SOURCES)/rtl
RELEASE_RUN := $(TOP)_spares
RELEASE_SIGNOFF_TARGET := signoff-spares
else ifeq ($(RELEASE),1.0)
RELEASE_BUILD := eco
RELEASE_RESULTS := $(ECO_RESULTS)
RELEASE_CHAINS := $(TOP_RESULTS)/scan_chains.txt
RELEASE_RTL := rtl
RELEASE_RUN := $(TOP)
RELEASE_SIGNOFF_TARGET := signoff-top
else ifeq ($(RELEASE),1.1)
RELEASE_BUILD := eco-change
RELEASE_RESULTS := $(CHANGE_RESULTS)
RELEASE_CHAINS := $(CHANGE_RESULTS)/scan_chains.txt
RELEASE_RTL := $(CHANGE_SOURCES)/rtl
RELEASE_RUN := $(TOP)_eco
RELEASE_SIGNOFF_TARGET := signoff-eco
else
$(error RELEASE is 1.0, 1.1, spares, 1.2 or 2.0, not $(RELEASE))
endif
RELEASE_SIGNOFF := $(abspath $(SIGNOFF_OUT)/$(RELEASE_RUN))
RELEASE_CONFIG := $(RELEASE_RUN)

# The project's own checks of what the sign-off command does not measure,
# on the release's final layout and its sign-off run's files
.PHONY: own-checks
own-checks:
	status=0; \
	$(MAKE) --no-print-directory reset-xcheck CHIP_RTL=$(RELEASE_RTL) || status=1; \
	$(MAKE) --no-print-directory scan-shift CHIP_NETLIST=$(RELEASE_RESULTS)/6_final.v LANE_NETLIST=$(LANE_RESULTS)/6_final.v \
	  CHIP_CHAINS=$(RELEASE_CHAINS) || status=1; \
	$(MAKE) --no-print-directory latency-netlist CHIP_NETLIST=$(RELEASE_RESULTS)/6_final.v LANE_NETLIST=$(LANE_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory em-check CHIP_SIGNOFF=$(RELEASE_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory flat-timing CHIP_SIGNOFF=$(RELEASE_SIGNOFF) CHIP_RESULTS=$(RELEASE_RESULTS) || status=1; \
	$(MAKE) --no-print-directory floorplan-record || status=1; \
	$(MAKE) --no-print-directory overflow-check || status=1; \
	exit $$status

# Floorplan, scan and shift checks of the release's layout
scan-checks:
	status=0; \
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_DB=$(RELEASE_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory scan-shift CHIP_NETLIST=$(RELEASE_RESULTS)/6_final.v LANE_NETLIST=$(LANE_RESULTS)/6_final.v \
	  CHIP_CHAINS=$(RELEASE_CHAINS) || status=1; \
	exit $$status

# Floorplan and scan targets
FLOORPLAN_DB ?= $(if $(filter 2.0,$(RELEASE)),$(R2_RESULTS),$(TOP_RESULTS))/3_place.odb
floorplan-check:
	FLOORPLAN_DB=$(FLOORPLAN_DB) FLOORPLAN_CONFIG=$(RELEASE_CONFIG) \
	TOP_AREA_FILE=$(RELEASE_AREA) \
	LANE_AREA_FILE=$(LANE_RESULTS)/cell_area.txt \
	SCAN_BLOCK_LENGTH=$$(awk '/^chain/ {print $$4}' $(LANE_RESULTS)/scan_chains.txt) \
	$(OPENROAD_EXE) -exit -no_splash scripts/check_floorplan.tcl

# The floorplan check on bad inputs: release 2.0's layout without one
# release field tie, release 2.0 given release 1.2's utilization row, and
# release 1.2 given that row keyed to release 2.0. Each must fail.
.PHONY: floorplan-check-cases
floorplan-check-cases:
	FC_WORK=$(abspath build/checks/floorplan_cases) FC_R2_DB=$(R2_FINAL)/6_final.odb \
	FC_R12_DB=$(FIELD_RESULTS)/6_final.odb tests/floorplan_cases/run.sh

# Own sign-off scripts
# Run alone, each check reads the release 1.0 chip unless it is given its
# files: CHIP_NETLIST and LANE_NETLIST (else the last stage that each level
# reached, whose netlist is written from its database where the flow left
# none), CHIP_CHAINS for the chip's chain report, CHIP_RTL for the RTL folder,
# CHIP_SIGNOFF for the chip's sign-off run and CHIP_RESULTS for its flow
# results. own-checks gives them the release's files.
.PHONY: reset-xcheck scan-shift latency-netlist em-check overflow-check

# Release 2.0's sources bring their own models of the tie cells that they
# instantiate, which the simulator reads besides the checkout's models.
reset-xcheck:
	XCHECK_RTL=$(CHIP_RTL) tests/reset_xcheck/run.sh $(wildcard $(CHIP_RTL)/../tb/cells/sg13g2_tie*.v)

scan-shift:
	FLOW_DIR=$(BUILD_DIR) CHIP_NETLIST=$(CHIP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) CHIP_CHAINS=$(CHIP_CHAINS) \
	  tests/scan_shift/run.sh

latency-netlist:
	FLOW_DIR=$(BUILD_DIR) CHIP_NETLIST=$(CHIP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) tests/latency/run_netlist.sh

# Global route overflow of the release's layout, from the router's log
overflow-check:
	FLOW_DIR=$(BUILD_DIR) OVERFLOW_CONFIG=$(RELEASE_CONFIG) tools/route_overflow.sh

em-check:
	tests/em_check/run.sh
	SIGNOFF_DIR=$(abspath $(SIGNOFF_OUT)) scripts/em_check.sh $(LANE) $(or $(CHIP_SIGNOFF),$(TOP))

# Flat timing
# Each lane's routed netlist and parasitics stand in for its Liberty view, in
# every mode at the slow and fast corner, one corner a session. The timer is
# OpenSTA's own, because its clock reconvergence credit on the inverted
# forwarded clock equals sign-off's, where the layout tool gave the link
# outputs 55 ps less slack.
.PHONY: flat-timing floorplan-record
FLAT_TIMER ?= sta
flat-timing:
	FLOW_DIR=$(BUILD_DIR) SIGNOFF_DIR=$(abspath $(SIGNOFF_OUT)) FLAT_TIMER=$(FLAT_TIMER) \
	  FLAT_CHIP_RUN=$(CHIP_SIGNOFF) FLAT_CHIP_RESULTS=$(CHIP_RESULTS) scripts/flat_timing.sh

# Floorplan record
# doc/floorplan_record.rst is written by this target from release 2.0's final
# layout, and doc/floorplan_record_1.2.rst and the like from a release 1.x
# layout, with the bank read latency measured in RTL and on the routed netlist.
RECORD_DEF ?= $(RELEASE_RESULTS)/6_final.def
RECORD_PAGE ?= doc/floorplan_record$(if $(filter 2.0,$(RELEASE)),,_$(RELEASE)).rst
floorplan-record:
	FLOW_DIR=$(BUILD_DIR) RECORD_CONFIG=$(RELEASE_CONFIG) RECORD_DEF=$(RECORD_DEF) RECORD_PAGE=$(abspath $(RECORD_PAGE)) CHIP_NETLIST=$(CHIP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) \
	  scripts/floorplan_record.sh

# Continuous integration
# The placed-design check reads each level's placed database with the flow's
# own constraints and the slow corner's Liberty, both as the flow sets them.
.PHONY: check-placed equiv early ci

# $(1) flow call, $(2) results folder
define check_placed
settings=$$($(1) print-SDC_FILE print-SLOW_LIB_FILES); \
PLACED_DB=$(2)/3_place.odb \
PLACED_SDC=$$(echo "$$settings" | sed -n 's/^SDC_FILE: //p') \
PLACED_LIBS="$$(echo "$$settings" | sed -n 's/^SLOW_LIB_FILES: //p')" \
$(OPENROAD_EXE) -exit -no_splash scripts/check_placed.tcl
endef

# The lane and release 2.0's chip, the main partition, or with
# CHIP=1.0 the release 1.0 chip
CHIP ?= 2.0
ifeq ($(CHIP),1.0)
CHIP_FLOW = $(call run_flow,$(TOP))
CHIP_PLACED := $(TOP_RESULTS)
CHIP_CONFIG := $(TOP)
else
CHIP_FLOW = $(run_r2)
CHIP_PLACED := $(R2_RESULTS)
CHIP_CONFIG := $(TOP)_r2
endif

check-placed:
	@status=0; \
	$(call check_placed,$(call run_flow,$(LANE)),$(LANE_RESULTS)) || status=1; \
	$(call check_placed,$(CHIP_FLOW),$(CHIP_PLACED)) || status=1; \
	exit $$status

equiv:
	status=0; \
	tools/equiv.sh $(LANE) || status=1; \
	tools/equiv.sh $(CHIP_CONFIG) || status=1; \
	exit $$status

early:
	status=0; \
	signoff run signoff/$(LANE).toml -j $(NUM_CORES) --early $(LANE_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early_$(LANE) || status=1; \
	signoff run signoff/$(CHIP_CONFIG).toml -j $(NUM_CORES) --early $(CHIP_PLACED)/3_place.def --out $(SIGNOFF_OUT)/early_$(CHIP_CONFIG) || status=1; \
	exit $$status

ci:
	$(if $(filter command line,$(origin NUM_CORES)),NUM_CORES=$(NUM_CORES)) .ci/run

# Layout picture of the README
# doc/eudialyte_r2.png is written by this target from release 2.0's final
# layout, and doc/eudialyte.png with RELEASE=1.2 from release 1.2's.
PICTURE_DEF ?= $(RELEASE_RESULTS)/6_final.def
PICTURE_PNG ?= doc/eudialyte$(if $(filter 2.0,$(RELEASE)),_r2).png
PICTURE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(LANE_RESULTS)/coder_lane.lef
picture:
	PICTURE_LEFS="$(PICTURE_LEFS)" \
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(abspath $(PICTURE_PNG)) PICTURE_PIXELS=480 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl

# Congestion map of release 2.0's global route
# The map is drawn from the route guides that the global route stage
# leaves, over the placed design's outline and macros. CONGESTION_SPOTS
# takes --spot X Y pairs in microns to circle.
CONGESTION_PNG ?= runs/r2_congestion.png
CONGESTION_SPOTS ?=
SRAM_LEFS := $(foreach sram,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
.PHONY: r2-congestion-map
r2-congestion-map:
	python3 scripts/congestion_map.py $(R2_RESULTS)/route.guide $(R2_RESULTS)/3_place.def $(CONGESTION_PNG) \
	  $(foreach lef,$(SRAM_LEFS) $(LANE_RESULTS)/$(LANE).lef,--lef $(lef)) $(CONGESTION_SPOTS)

# Picture of the link stall change
# doc/link_stall_eco.png is written by this target from the change's final
# layout: the cells round the framer's stage and status logic, the new ones
# highlighted.
CHANGE_AREA ?= 700 1220 940 1430
change-picture:
	PICTURE_LEFS="$(PICTURE_LEFS)" \
	PICTURE_DEF=$(CHANGE_RESULTS)/6_final.def PICTURE_PNG=$(abspath doc/link_stall_eco.png) PICTURE_PIXELS=480 \
	PICTURE_AREA="$(CHANGE_AREA)" PICTURE_HIGHLIGHT="eco_stall_* u_output_framer.stall_cycles* u_output_framer.u_status.error_flags\\[6\\]*" \
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/change_picture.tcl

# Pictures of release 1.2
# doc/spare_base.png shows the spare clusters over the core of the spare
# base, and doc/release_field.png the cells round the framer's word stage
# after the metal-only change, with the word stage's cluster highlighted.
SPARES_AREA ?= 362 362 2204 2204
FIELD_AREA ?= 780 1300 980 1470
release-pictures:
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(SPARES_RESULTS)/6_final.def PICTURE_PNG=$(abspath doc/spare_base.png) \
	  PICTURE_PIXELS=480 PICTURE_AREA="$(SPARES_AREA)" PICTURE_HIGHLIGHT="spare_*" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/change_picture.tcl
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(FIELD_RESULTS)/6_final.def PICTURE_PNG=$(abspath doc/release_field.png) \
	  PICTURE_PIXELS=480 PICTURE_AREA="$(FIELD_AREA)" PICTURE_HIGHLIGHT="spare_17_*" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/change_picture.tcl

# Picture of release 2.0's read stages
# doc/r2_read_stages.png shows the crossbar gap between the bank columns'
# channels, with the stations' read data registers and the reader's
# registers highlighted (run record Release 2.0, run 6).
R2_STAGES_AREA ?= 1200 680 1820 1300
r2-stages-picture:
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(R2_FINAL)/6_final.def PICTURE_PNG=$(abspath doc/r2_read_stages.png) \
	  PICTURE_PIXELS=480 PICTURE_AREA="$(R2_STAGES_AREA)" \
	  PICTURE_HIGHLIGHT="gen_bank*u_bank_station.rdata* u_reorder_reader.* u_bank_crossbar.bank_req_*" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/change_picture.tcl

# Hand-off views
# The chip's GDS, abstract, timing views, netlist and constraints by mode,
# the lane's views, the sign-off run's parasitics and the pad list, each read
# back once written. handoff-views collects them from the release's finished
# layout and its sign-off run without touching either, release 2.0's unless
# RELEASE names another.
HANDOFF := build/handoff
PAD_PAGE ?= doc/pads.rst
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
PARASITICS := $(foreach corner,$(HANDOFF_CORNERS),$(RELEASE_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef)
HANDOFF_FILES := $(TOP).gds $(TOP).lef $(TOP).v pads.csv $(LANE).gds $(LANE).lef $(LANE).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef $(LANE)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(TOP)_$(mode).sdc)
.PHONY: handoff handoff-views handoff-check pad-page picture change-picture release-pictures r2-stages-picture

handoff: $(RELEASE_BUILD)
	$(MAKE) --no-print-directory handoff-views

# The parasitics come from the release's sign-off run, made again when the
# layout is newer.
$(PARASITICS) &: $(RELEASE_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(RELEASE_SIGNOFF_TARGET)

# Timing view of the chip at one corner, in a session of its own
# It takes the functional constraints without the board's driving cell, whose
# delay would go into every input arc. The flow's typical list has no lane
# view, because the flow never times that corner. The slow session writes
# the abstract too.
# $(1) corner
flow_setting = $(shell $(call run_flow,$(TOP)) print-$(1) | sed -n 's/^$(1): //p')
define timing_view
	VIEW_CORNER=$(1) VIEW_DB=$(RELEASE_RESULTS)/6_final.odb VIEW_SDC=$(HANDOFF)/work/timing_func.sdc \
	VIEW_LIBS="$(call flow_setting,$(shell echo $(1) | tr a-z A-Z)_LIB_FILES) $(if $(filter typ,$(1)),$(LANE_RESULTS)/$(LANE)_typ.lib)" \
	VIEW_SPEF=$(RELEASE_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(1)).spef \
	VIEW_LIB=$(HANDOFF)/$(TOP)_$(1).lib VIEW_LEF=$(if $(filter slow,$(1)),$(HANDOFF)/$(TOP).lef) \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit -no_splash scripts/handoff_views.tcl \
	  > $(HANDOFF)/work/views_$(1).log 2>&1 || { tail -n 20 $(HANDOFF)/work/views_$(1).log; exit 1; }
	grep '^handoff:' $(HANDOFF)/work/views_$(1).log

endef

handoff-views: $(PARASITICS)
	mkdir -p $(HANDOFF)/work
	rm -f $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	$(foreach mode,$(HANDOFF_MODES),python3 scripts/handoff_sdc.py constraints/$(TOP)_$(mode).sdc $(HANDOFF)/$(TOP)_$(mode).sdc &&) true
	python3 scripts/handoff_sdc.py --no-driving-cell constraints/$(TOP)_func.sdc $(HANDOFF)/work/timing_func.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call timing_view,$(corner)))
	DESIGN_DB=$(RELEASE_RESULTS)/6_final.odb NETLIST=$(HANDOFF)/$(TOP).v \
	  $(OPENROAD_EXE) -exit -no_splash scripts/handoff_netlist.tcl
	cp $(RELEASE_RESULTS)/$(TOP).gds $(HANDOFF)/
	$(foreach corner,$(HANDOFF_CORNERS),cp $(RELEASE_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef $(HANDOFF)/$(TOP)_$(corner).spef &&) true
	cp $(LANE_VIEWS) $(HANDOFF)/
	cp $(LANE_RESULTS)/6_final.gds $(HANDOFF)/$(LANE).gds
	cp $(LANE_RESULTS)/6_final.v $(HANDOFF)/$(LANE).v
	DEF_FILE=$(RELEASE_RESULTS)/6_final.def PAD_LIST=$(HANDOFF)/pads.csv PAD_PAGE=$(PAD_PAGE) python3 scripts/pad_list.py
	$(MAKE) --no-print-directory handoff-check

# Read-back of every view, as a user of the chip or the lane would load it
handoff-check:
	HANDOFF=$(HANDOFF) scripts/handoff_check.sh

# Pad list page
# doc/pads.rst is written by this target, and by handoff-views, from the
# release's final layout.
PAD_DEF ?= $(RELEASE_RESULTS)/6_final.def
pad-page:
	DEF_FILE=$(PAD_DEF) PAD_PAGE=$(PAD_PAGE) python3 scripts/pad_list.py
