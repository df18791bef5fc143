QRX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(QRX_ROOT)/mk/blocks.mk

-include $(QRX_ROOT)/tools/synth/synth.mk
-include $(QRX_ROOT)/tools/synth/eco.mk

FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    := $(QRX_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(BLOCK)/base
# the same relative names as the synthesis rules, so that make finds those rules
FLOW_NETLIST ?= $(SYNTH_DIR)/$(BLOCK).v
FLOW_SDC     ?= $(SYNTH_DIR)/$(BLOCK).sdc
FLOW_CORES   ?= 8

# laypnr runs every OpenROAD stage of the stock flow. The synthesized netlist is copied in
# by hand and marked old with -o, so the flow never starts its own synthesis.
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(QRX_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(shell command -v laypnr) \
	NUM_CORES=$(FLOW_CORES) \
	QRX_BLOCK=$(BLOCK) \
	QRX_ESTIMATE_HOOK=$(QRX_ROOT)/tools/hooks/estimates.tcl \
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

# hold cells of the tree stage by class, to judge a clock setting before routing
.PHONY: flow-tree-classes
flow-tree-classes:
	$(ORFS) RUN_SCRIPT=$(QRX_ROOT)/scripts/tree_hold_classes.tcl RUN_LOG_NAME_STEM=4_2_tree_classes run
	grep '^tree hold' $(FLOW_WORK)/logs/asap7/$(BLOCK)/base/4_2_tree_classes.log

# hold ECO on the routed database, in a flow variant of its own that ends in its own GDS
ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(BLOCK)/eco
.PHONY: flow-eco
flow-eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(QRX_ROOT)/flow/hooks/eco.tcl \
  $(QRX_ROOT)/flow/hooks/modes.tcl
	mkdir -p $(@D)
	for suffix in odb sdc spef; do cp $(FLOW_RESULTS)/6_final.$$suffix $(@D)/6_0_routed.$$suffix; done
	$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(QRX_ROOT)/flow/hooks/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# hand-off LEF of the layout after the ECO, written by laypnr because the database is its own
# LEF_DIR stays outside the results, because the GDS merge reads every LEF there
LEF_DIR ?= $(if $(filter qrx,$(BLOCK)),$(FLOW_WORK)/handoff,$(QRX_ROOT)/$(BLOCK_BUILD)/lef)
.PHONY: flow-lef
flow-lef: $(LEF_DIR)/$(BLOCK).lef

$(LEF_DIR)/$(BLOCK).lef: $(ECO_RESULTS)/6_final.gds scripts/handoff_lef.tcl
	RESULTS_DIR=$(ECO_RESULTS) HANDOFF_DIR=$(@D) laypnr -threads $(FLOW_CORES) -exit scripts/handoff_lef.tcl

# hand-off views of the signed-off layout, with the parasitics that the sign-off of the layout's
# grade extracted
HANDOFF := $(QRX_ROOT)/$(BLOCK_BUILD)/handoff
HANDOFF_FILES := $(addprefix $(BLOCK),.gds .lef .v _SS.spef _FF.spef _SS.lib _FF.lib _shift_SS.lib _shift_FF.lib)

# the constraints of each mode, corner and grade and their check against sign-off, in mk/handoff.mk
include $(QRX_ROOT)/mk/handoff.mk

.PHONY: block-handoff
block-handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES) $(HANDOFF_SDC)) check-handoff-sdc check-views
	HANDOFF_DIR=$(HANDOFF) sta -no_init -no_splash -threads 1 -exit scripts/check_views.tcl

# the netlist is written with the GDS, which stands for the whole layout
$(HANDOFF)/$(BLOCK).gds: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(BLOCK).v: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.v $@

# sign-off's own extraction, refused when it is older than the layout
$(HANDOFF)/$(BLOCK)_%.spef: $(SIGNOFF_OUT_$(LAYOUT_GRADE))/parasitics/%.spef $(ECO_RESULTS)/6_final.gds
	test $< -nt $(ECO_RESULTS)/6_final.odb || { echo "$< is older than the layout"; exit 1; }
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(BLOCK).lef: $(LEF_DIR)/$(BLOCK).lef
	mkdir -p $(@D)
	cp $< $@

# one laypnr session for each mode and corner, because a second corner in the session gives
# the FF view the SS clock-to-output delays
# VIEW_SDC, in mk/handoff.mk, names the constraints of mode $(1) at corner $(2) that a view is
# written from.
view_name = $(if $(filter func,$(1)),$(BLOCK)_$(2),$(BLOCK)_$(1)_$(2))

define view_rule
$(HANDOFF)/$(call view_name,$(1),$(2)).lib: $(call VIEW_SDC,$(1),$(2)) $(HANDOFF)/$(BLOCK)_$(2).spef \
		$(ECO_RESULTS)/6_final.gds scripts/timing_view.tcl
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(call VIEW_SDC,$(1),$(2)) VIEW_SPEF=$(HANDOFF)/$(BLOCK)_$(2).spef \
	  RESULTS_DIR=$(ECO_RESULTS) HANDOFF_DIR=$(HANDOFF) laypnr -threads 4 -exit scripts/timing_view.tcl
endef
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call view_rule,$(mode),$(corner)))))

flow-clean:
	rm -rf $(FLOW_WORK)

-include $(QRX_ROOT)/tools/eqcheck/placed.mk
-include $(QRX_ROOT)/tools/eqcheck/eco.mk

# the metal-only change on the base layout
include $(QRX_ROOT)/tools/mask.mk
