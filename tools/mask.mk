# metal-only change on the base layout, in the flow variant mask, with laypnr sessions of
# MASK_CORES threads. The base stays at FLOW_CORES, the count its DEF hash is recorded with.
MASK_RESULTS := $(FLOW_WORK)/results/asap7/qrx/mask
MASK_CORES   ?= 4
MASK_CHANGES ?= build/eco/changes/changes.txt
BASE_DEF     := $(patsubst $(QRX_ROOT)/%,%,$(ECO_RESULTS))/6_final.def
BASE_RECORD  := tools/base_layout.txt
BASE_LOGS    := $(FLOW_WORK)/logs/asap7/qrx/base $(FLOW_WORK)/logs/asap7/qrx/eco

MASK_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(QRX_ROOT)/flow/mask.mk \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(shell command -v laypnr) \
	NUM_CORES=$(MASK_CORES) \
	FLOW_VARIANT=mask \
	QRX_MASK_CHANGES="$(abspath $(MASK_CHANGES))"

.PHONY: check-base record-base flow-mask
check-base:
	tools/base_layout.sh check $(BASE_RECORD) $(BASE_DEF) $(FLOW_CORES) $(BASE_LOGS)

# run once on the final base, whose hash then stays in the record
record-base: $(ECO_RESULTS)/6_final.gds
	tools/base_layout.sh record $(BASE_RECORD) $(BASE_DEF) $(FLOW_CORES) $(BASE_LOGS)

# the base is read only once its hash, thread count and tool versions match the record
$(MASK_RESULTS)/6_0_base.def: $(ECO_RESULTS)/6_final.gds $(BASE_RECORD)
	tools/base_layout.sh check $(BASE_RECORD) $(BASE_DEF) $(FLOW_CORES) $(BASE_LOGS)
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(@D)/6_0_base.sdc
	cp $(BASE_DEF) $@

MASK_HOOKS = $(addprefix $(QRX_ROOT)/flow/hooks/,mask_layout.tcl mask_patch.tcl mask_route.tcl \
	mask_finish.tcl modes.tcl)

# the edits on the base, the touched nets routed in a scratch session and spliced back
$(MASK_RESULTS)/6_1_fill.odb: $(MASK_RESULTS)/6_0_base.def $(MASK_CHANGES) $(MASK_HOOKS) \
  $(QRX_ROOT)/flow/mask.mk
	$(MASK_ORFS) RUN_SCRIPT=$(QRX_ROOT)/flow/hooks/mask_patch.tcl RUN_LOG_NAME_STEM=6_0_mask_patch run
	$(MASK_ORFS) RUN_SCRIPT=$(QRX_ROOT)/flow/hooks/mask_route.tcl RUN_LOG_NAME_STEM=6_0_mask_route run
	$(MASK_ORFS) RUN_SCRIPT=$(QRX_ROOT)/flow/hooks/mask_finish.tcl RUN_LOG_NAME_STEM=6_0_mask_finish run

$(MASK_RESULTS)/6_final.gds: $(MASK_RESULTS)/6_1_fill.odb
	$(MASK_ORFS) do-6_report do-gds

flow-mask: $(MASK_RESULTS)/6_final.gds

# a change that keeps the function, three spare buffers put in front of loads, for a trial of
# the stage on a base with spare cells: make -f tools/flow.mk flow-mask MASK_CHANGES=$(TRIAL_CHANGES)
TRIAL_CHANGES := build/eco/trial/spare_buffers.changes
$(TRIAL_CHANGES): $(ECO_RESULTS)/6_final.gds tests/cases/mask_eco/spare_buffers.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MASK_DEF=$(BASE_DEF) MASK_TOP_LAYER=M5 MASK_CHANGES=$@ \
	  laypnr -threads $(MASK_CORES) -exit tests/cases/mask_eco/spare_buffers.tcl
