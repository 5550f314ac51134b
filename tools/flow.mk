# Tools of the flow

GATESYN ?= /usr/local/bin/gatesyn
LAYPNR ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

export OPENROAD_EXE := $(LAYPNR)

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

ifeq ($(origin RESULTS_DIR), undefined)

# Flow call for one level
# The netlist comes from the synthesis step below, so the flow's own
# synthesis outputs are marked old (-o) and never rebuilt by it.
flow_results = $(BUILD_DIR)/$(1)/results/ihp-sg13g2/$(1)/base
synth_netlist = $(BUILD_DIR)/$(1)/synth/$(1).v
run_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(TOOLS_DIR)/flow.mk \
	DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	WORK_HOME=$(BUILD_DIR)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(LAYPNR) \
	SYNTH_NETLIST_FILES=$(call synth_netlist,$(1)) \
	-o $(call flow_results,$(1))/1_2_yosys.v \
	-o $(call flow_results,$(1))/1_2_yosys.sdc

else

# Synthesis step
# Runs inside the flow's make, so every setting of the level's config.mk is
# in the environment. The flow reads the SDC through a one-line wrapper, so
# that files the SDC sources are found beside it.
.PHONY: synthesis
synthesis: $(SYNTH_NETLIST_FILES)

$(SYNTH_NETLIST_FILES): $(VERILOG_FILES) $(SDC_FILE) $(SLOW_LIB_FILES) $(TOOLS_DIR)/synth.tcl $(DESIGN_CONFIG)
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR) $(RESULTS_DIR)
	@echo "Synthesis of $(DESIGN_NAME), log in $(LOG_DIR)/1_2_yosys.log"
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(REPORTS_DIR) SYNTH_LIBS="$(SLOW_LIB_FILES)" \
	SYNTH_VERILOG="$(VERILOG_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(TIME_CMD) $(GATESYN) $(TOOLS_DIR)/synth.tcl > $(LOG_DIR)/1_2_yosys.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/1_2_yosys.log; exit 1)
	@grep -h "FLOW-04[0-2]" $(LOG_DIR)/1_2_yosys.log || true
	cp -p $@ $(RESULTS_DIR)/1_2_yosys.v
	echo "source $(SDC_FILE)" > $(RESULTS_DIR)/1_2_yosys.sdc
	rm -f $(RESULTS_DIR)/1_synth.odb

endif
