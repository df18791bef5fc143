# metal-only change on the base layout, in the flow variant mask, with laypnr sessions of
# MASK_CORES threads. The base stays at FLOW_CORES, the count its DEF hash is recorded with.
MASK_RESULTS := $(FLOW_WORK)/results/asap7/$(BLOCK)/mask
MASK_CORES   ?= 4
MASK_CHANGES ?= build/eco/changes/changes.txt
BASE_DEF     := $(patsubst $(QRX_ROOT)/%,%,$(ECO_RESULTS))/6_final.def
# each block has a base record of its own
BASE_RECORD  := tools/base_layout$(BLOCK_TAG).txt
BASE_LOGS    := $(FLOW_WORK)/logs/asap7/$(BLOCK)/base $(FLOW_WORK)/logs/asap7/$(BLOCK)/eco

MASK_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(QRX_ROOT)/flow/mask.mk \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(shell command -v laypnr) \
	NUM_CORES=$(MASK_CORES) \
	QRX_BLOCK=$(BLOCK) \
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
TRIAL_CHANGES := build/eco/trial$(BLOCK_TAG)/spare_buffers.changes
$(TRIAL_CHANGES): $(ECO_RESULTS)/6_final.gds tests/cases/mask_eco/spare_buffers.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MASK_DEF=$(BASE_DEF) MASK_TOP_LAYER=M5 MASK_CHANGES=$@ \
	  laypnr -threads $(MASK_CORES) -exit tests/cases/mask_eco/spare_buffers.tcl

# a change from spares at their full reach, up to eight paths through spares of the clusters
# that serve the registers, for a trial of the stage on a base with spare cells. The registers
# come from the base's coverage table: MASK_DRAW full takes those that the spare rule covers,
# floor those just above their D floor. Neither takes a register that a path joins to one drawn
# before it, and the log gives each register passed over with its reason.
# make -f tools/flow.mk flow-mask MASK_CHANGES=$(FULL_REACH_CHANGES)
MASK_REGISTERS ?= $(CHECK_DIR)/spares/registers.tsv
MASK_DRAW      ?= full
FULL_REACH_CHANGES := build/eco/trial$(BLOCK_TAG)/$(MASK_DRAW)_reach.changes

.PHONY: full-reach-changes full-reach-paths
full-reach-changes: $(FULL_REACH_CHANGES)

$(FULL_REACH_CHANGES): $(ECO_RESULTS)/6_final.gds $(MASK_REGISTERS) tests/cases/mask_eco/full_reach.tcl \
  tests/cases/mask_eco/shared_paths.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MASK_DEF=$(BASE_DEF) MASK_SDC=constraints/qrx_func_1200.sdc \
	  MASK_REGISTERS=$(MASK_REGISTERS) MASK_DRAW=$(MASK_DRAW) MASK_TOP_LAYER=M6 MASK_CHANGES=$@ \
	  laypnr -threads $(MASK_CORES) -exit tests/cases/mask_eco/full_reach.tcl \
	  > $(@D)/$(MASK_DRAW)_reach.log 2>&1 || { tail -5 $(@D)/$(MASK_DRAW)_reach.log; exit 1; }
	sed -n '/^path /,$$p' $(@D)/$(MASK_DRAW)_reach.log

# setup and hold of those paths in both modes at SS and FF, and the worst setup through each
# register's output at SS, on a layout and the parasitics that sign-off extracted from it
# Functional mode is timed in openroad, the timer that sign-off runs, because on the release 2.0
# base with sign-off's parasitics laypnr put the path from tone 0 u_nco/sin1_magnitude[5] to
# sin1[10] 35.1 ps under it. Shift mode stays in laypnr, because openroad with the platform's
# libraries leaves the D checks of the scan flip-flops out while scan_en is high.
FULL_REACH_DEF      ?= $(MASK_RESULTS)/6_final.def
FULL_REACH_SPEF_DIR ?= build/signoff/trial$(BLOCK_TAG)/parasitics
FULL_REACH_REPORT   ?= build/eco/trial$(BLOCK_TAG)/$(MASK_DRAW)_reach_paths.txt
full-reach-paths: $(FULL_REACH_CHANGES)
	rm -f $(FULL_REACH_REPORT)
	for mode in func shift; do for corner in SS FF; do \
	  case $$mode in \
	    func) sdc=constraints/qrx_func_1200.sdc; timer=openroad ;; \
	    *) sdc=constraints/qrx_shift.sdc; timer=laypnr ;; \
	  esac; \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PATHS_DEF=$(FULL_REACH_DEF) \
	    PATHS_SPEF=$(FULL_REACH_SPEF_DIR)/$$corner.spef PATHS_CORNER=$$corner PATHS_MODE=$$mode \
	    PATHS_SDC=$$sdc PATHS_CHANGES=$(FULL_REACH_CHANGES) PATHS_REPORT=$(FULL_REACH_REPORT) \
	    $$timer -threads $(MASK_CORES) -exit tests/cases/mask_eco/full_reach_paths.tcl \
	    > $(FULL_REACH_REPORT).log 2>&1 || { tail -5 $(FULL_REACH_REPORT).log; exit 1; }; \
	done; done
	cat $(FULL_REACH_REPORT)
