include tools/flow.mk

CONFIG := signoff/qrx.toml
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

.PHONY: all ci bench mutants place check-floorplan early

all: ci

# landing checks
ci: bench place check-floorplan early

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

place: flow-place

check-floorplan: flow-place
	openroad -exit scripts/check_floorplan.tcl

early: flow-place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early
