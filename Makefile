include tools/flow.mk

CONFIG := signoff/qrx.toml
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

.PHONY: all ci bench function mutants place check-floorplan early signoff

all: ci

include mk/checks.mk

# landing checks
ci: function place check-floorplan equivalence-placed early

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# the bench with its coverage and mutants
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

place: flow-place

check-floorplan: flow-place
	openroad -exit scripts/check_floorplan.tcl

early: flow-place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# every stage to GDS and the hand-off LEF, the whole sign-off, then the project's own scripts
signoff: flow-finish flow-lef
	signoff run $(CONFIG) --out build/signoff/qrx; status=$$?; \
	  $(MAKE) checks SIGNOFF_OUT=build/signoff/qrx || status=1; exit $$status
