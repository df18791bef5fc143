QRX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

-include $(QRX_ROOT)/tools/synth/synth.mk

FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    := $(QRX_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/qrx/base
# the same relative names as the synthesis rules, so that make finds those rules
FLOW_NETLIST ?= build/synth/qrx.v
FLOW_SDC     ?= build/synth/qrx.sdc
FLOW_CORES   ?= 8

# laypnr runs every OpenROAD stage of the stock flow. The synthesized netlist is copied in
# by hand and marked old with -o, so the flow never starts its own synthesis.
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(QRX_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(shell command -v laypnr) \
	NUM_CORES=$(FLOW_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	SDC_FILE=$(abspath $(FLOW_SDC)) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# -o also hides a new netlist from make, so its copy removes the database read from the old one
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

.PHONY: flow-floorplan flow-place flow-cts flow-grt flow-route flow-finish flow-clean
flow-floorplan flow-place flow-cts flow-grt flow-route flow-finish: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) $(patsubst flow-%,%,$@)

# hand-off LEF, written by laypnr because the final database is its own
.PHONY: flow-lef
flow-lef: $(FLOW_WORK)/handoff/qrx.lef

$(FLOW_WORK)/handoff/qrx.lef: $(FLOW_RESULTS)/6_final.odb scripts/handoff_lef.tcl
	RESULTS_DIR=$(FLOW_RESULTS) HANDOFF_DIR=$(@D) laypnr -threads $(FLOW_CORES) -exit scripts/handoff_lef.tcl

flow-clean:
	rm -rf $(FLOW_WORK)

-include $(QRX_ROOT)/tools/eqcheck/placed.mk
