# release 1.3: the frozen sources stay as they are, and the TONE_MASK change is a patch applied to a copy

ECO_PATCH   := eco/tone_mask.patch
ECO_DIR     := build/eco
ECO_TREE    := $(ECO_DIR)/tree
ECO_DESIGN  := $(ECO_DIR)/design.json
ECO_CONFIG  := signoff/qrx_mask.toml
ECO_SOURCES := $(shell git ls-files design.json rtl model tb tests)

.PHONY: eco-tree eco-bench eco-function eco-units

eco-tree: $(ECO_DESIGN)

# Sign-off reads the paths of a design description from the repository root, so the copy's
# description names its own files through the tree, and the rest (documents, flow) from the root.
$(ECO_DESIGN): $(ECO_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp --parents -t $(ECO_TREE) $(ECO_SOURCES)
	patch -p1 -s -N -d $(ECO_TREE) < $(ECO_PATCH)
	python3 -c 'import json, os, sys; \
	  tree, out = sys.argv[1:]; \
	  design = json.load(open(os.path.join(tree, "design.json"))); \
	  place = lambda path: os.path.join(tree, path) if os.path.exists(os.path.join(tree, path)) else path; \
	  design["files"] = [place(path) for path in design["files"]]; \
	  design["bench"]["files"] = [place(path) for path in design["bench"]["files"]]; \
	  design["model"] = place(design["model"]); \
	  json.dump(design, open(out, "w"), indent=2)' $(ECO_TREE) $@

eco-bench: eco-tree
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco-bench

eco-function: eco-tree
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/eco-function

# the unit benches of the copy, and the register file and core link again at TONES = 3
ECO_UNITS = calib front top top3
unit_top_top3 = top3_tb
unit_files_top3 = tests/unit/top/files.f

eco-units: $(addprefix eco-unit-,$(ECO_UNITS))

eco-unit-%: eco-tree
	@mkdir -p $(ECO_DIR)/units
	@cd $(ECO_TREE) && $(call run_unit_bench,$(unit_top_$*),$(unit_files_$*)) > $(CURDIR)/$(ECO_DIR)/units/$*.log 2>&1; \
	  status=$$?; last=$$(tail -n 1 $(CURDIR)/$(ECO_DIR)/units/$*.log); echo "eco unit $*: $$last"; \
	  test "$$last" = "BENCH PASS" && exit $$status

# the copy's own description comes with the copy
$(ECO_TREE)/design.json: $(ECO_DESIGN) ;
