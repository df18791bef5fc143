include tools/flow.mk

CONFIG := signoff/$(BLOCK).toml
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

.PHONY: all ci ci-block bench bench-1200 function mutants units place check-floorplan check-floorplan-cases early \
	signoff signoff-block checks handoff check-grades check-grades-cases check-clock-cases check-spare-draw-cases

all: ci

include mk/checks.mk
include mk/footprint.mk

# landing checks: the grades and unit benches once, then each block's bench with coverage and
# mutants, placement, floorplan and scan check, equivalence and early sign-off
ci: check-grades check-grades-cases units check-clock-cases
	for block in $(QRX_BLOCKS); do $(MAKE) BLOCK=$$block ci-block || exit 1; done

ci-block: function bench-1200 place check-floorplan equivalence-placed early

# each grade's design description against the grades table
check-grades:
	python3 scripts/grade_design.py check

# bad copies of the descriptions of both blocks, each failing the check on the file it changes
check-grades-cases:
	tests/cases/grades/run.sh build/tests/grades

# faulty copies of the clock unit, each failing its unit bench
check-clock-cases:
	BENCH_COMMAND='$(call run_unit_bench,$(unit_top_clock),files.f)' tests/cases/clock_unit/run.sh build/tests/clock_unit

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench$(BLOCK_TAG)

# the bench again at the 1.2 GHz grade's period
bench-1200:
	signoff run $(SIGNOFF_CONFIG_1200) --only lock,design,bench --out build/signoff/bench_1200$(BLOCK_TAG)

# the bench with its coverage and mutants
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function$(BLOCK_TAG)

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants$(BLOCK_TAG)

# unit testbenches on the RTL; a bench passes only when its last line is BENCH PASS
UNITS = calib front top top3 clock
unit_top_calib = qrx_calib_tb
unit_files_calib = tests/unit/calib/calib.f
unit_top_front = qrx_front_tb
unit_files_front = tests/unit/front/files.f
unit_top_top = top_tb
unit_files_top = tests/unit/top/files.f
# the register file and core link again at TONES = 3
unit_top_top3 = top3_tb
unit_files_top3 = tests/unit/top/files.f
unit_top_clock = qrx_clock_tb
unit_files_clock = tests/unit/clock/files.f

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
	tests/cases/spare_floorplan/run.sh $(FLOW_RESULTS) build/tests/spare_floorplan$(BLOCK_TAG)

# the trial draw on a netlist of four registers, where it must pass over a register that shares
# a path with one drawn before it
check-spare-draw-cases:
	tests/cases/spare_draw/run.sh build/tests/spare_draw

# at the 1.2 GHz grade, which the layout is built for
early: flow-place
	signoff run $(SIGNOFF_CONFIG_1200) --early $(PLACED_DEF) --out build/signoff/early$(BLOCK_TAG)

# every stage to GDS and the hand-off LEF of each block, the whole sign-off of each block at
# each grade, one run at a time, then the project's own scripts for each block at both grades
# SIGNOFF_FLAGS=--record writes the figures of the runs to runs/signoff.csv.
# BLOCK=qrx or BLOCK=qrx3 on the command line takes one block only.
SIGNOFF_FLAGS ?=
SELECTED_BLOCKS := $(if $(filter command line,$(origin BLOCK)),$(BLOCK),$(QRX_BLOCKS))

# Every part runs after a failure of another, so that all their results are there. Two sign-off
# runs side by side run out of memory.
signoff:
	for block in $(SELECTED_BLOCKS); do $(MAKE) BLOCK=$$block flow-finish flow-lef || exit 1; done
	status=0; \
	  for block in $(SELECTED_BLOCKS); do $(MAKE) BLOCK=$$block signoff-block || status=1; done; \
	  for block in $(SELECTED_BLOCKS); do $(MAKE) -k BLOCK=$$block block-checks || status=1; done; \
	  exit $$status

signoff-block:
	status=0; \
	  signoff run $(SIGNOFF_CONFIG_1200) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_1200) || status=1; \
	  signoff run $(SIGNOFF_CONFIG_1100) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_1100) || status=1; \
	  exit $$status

# the project's own scripts and the hand-off views, for each selected block
checks:
	status=0; for block in $(SELECTED_BLOCKS); do $(MAKE) -k BLOCK=$$block block-checks || status=1; done; \
	  exit $$status

handoff:
	for block in $(SELECTED_BLOCKS); do $(MAKE) BLOCK=$$block block-handoff || exit 1; done
