include tools/flow.mk

CONFIG := signoff/qrx.toml
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

.PHONY: all ci bench function mutants units place check-floorplan check-floorplan-cases early signoff

all: ci

include mk/checks.mk
include mk/eco.mk
include mk/footprint.mk

# landing checks
ci: function units eco-function eco-units place check-floorplan equivalence-placed early

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# the bench with its coverage and mutants
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

# unit testbenches on the RTL; a bench passes only when its last line is BENCH PASS
UNITS = calib front top
unit_top_calib = qrx_calib_tb
unit_files_calib = tests/unit/calib/calib.f
unit_top_front = qrx_front_tb
unit_files_front = tests/unit/front/files.f
unit_top_top = top_tb
unit_files_top = tests/unit/top/files.f

units: $(addprefix unit-,$(UNITS))

unit-%:
	@mkdir -p build/units
	@$(call run_unit_bench,$(unit_top_$*),$(unit_files_$*)) > build/units/$*.log 2>&1; \
	  status=$$?; last=$$(tail -n 1 build/units/$*.log); echo "unit $*: $$last"; \
	  test "$$last" = "BENCH PASS" && exit $$status

place: flow-place

check-floorplan: flow-place
	openroad -exit scripts/check_floorplan.tcl

# bad copies of the placed layout, each failing one spare item of the floorplan check
check-floorplan-cases: flow-place
	tests/cases/spare_floorplan/run.sh $(FLOW_RESULTS) build/tests/spare_floorplan

early: flow-place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# every stage to GDS and the hand-off LEF, the whole sign-off, then the project's own scripts,
# and the same for the metal-only change on that base
# SIGNOFF_FLAGS=--record writes the figures of both runs to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: flow-finish flow-lef
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/qrx; status=$$?; \
	  $(MAKE) checks SIGNOFF_OUT=build/signoff/qrx || status=1; \
	  $(MAKE) signoff-mask || status=1; exit $$status

# the change's own scripts write their crossing report into its build folder, because the
# documents give the base's
MASK_CONFIG := signoff/qrx_mask.toml
MASK_SIGNOFF_OUT := build/signoff/qrx_mask
MASK_CHECK_DIR := build/checks/mask
MASK_SYNTH := build/eco/synth/qrx.v

.PHONY: signoff-mask
signoff-mask: flow-mask eco-tree $(MASK_SYNTH)
	signoff run $(MASK_CONFIG) $(SIGNOFF_FLAGS) --out $(MASK_SIGNOFF_OUT); status=$$?; \
	  $(MAKE) checks CHECK_RESULTS=$(MASK_RESULTS) SIGNOFF_OUT=$(MASK_SIGNOFF_OUT) CHECK_DIR=$(MASK_CHECK_DIR) \
	    CROSSING_DOC=$(MASK_CHECK_DIR)/crossing_report.rst || status=1; exit $$status

# hand-off views of the release 1.3 layout, beside those of the base
# The LEF is the base's. The LEF script takes the M7 columns from the floorplan's obstructions,
# which the change's database, read from DEF, lacks, and the change keeps the pins, the outline
# and every layer from V6 up, which sign-off's frozen check proves.
MASK_HANDOFF := $(QRX_ROOT)/build/handoff_mask

.PHONY: handoff-mask
handoff-mask: flow-mask flow-lef
	$(MAKE) handoff ECO_RESULTS=$(MASK_RESULTS) SIGNOFF_OUT=$(MASK_SIGNOFF_OUT) HANDOFF=$(MASK_HANDOFF) \
	  HANDOFF_CHECK=$(QRX_ROOT)/build/handoff_mask_check CHECK_DIR=$(MASK_CHECK_DIR) \
	  -o $(FLOW_WORK)/handoff/qrx.lef
