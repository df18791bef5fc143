# resynthesis of the patched RTL for the metal change, included by tools/flow.mk

ECO_DIR ?= build/eco
ECO_TREE ?= $(ECO_DIR)/tree
ECO_SYNTH_DIR ?= $(ECO_DIR)/synth

# the patched copy brings its own file list, read when the recipe runs
eco_sources = $(addprefix $(ECO_TREE)/,$(filter-out rtl/macros/%,$(shell python3 -c \
	'import json; print(" ".join(json.load(open("$(ECO_TREE)/design.json"))["files"]))')))

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_DIR)/qrx.v

# The base script with its settings unchanged, so that the reference differs from the base
# netlist only where the RTL does.
$(ECO_SYNTH_DIR)/qrx.v: $(ECO_TREE)/design.json $(wildcard $(ECO_TREE)/rtl/*.sv) tools/synth/qrx_synth.tcl \
		$(addprefix constraints/,qrx_func.sdc qrx_func_1200.sdc grades.tcl)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	gatesyn --run-record $(ECO_SYNTH_DIR)/run.json tools/synth/qrx_synth.tcl $(ECO_SYNTH_DIR) $(TONES) \
		$(eco_sources) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-046|PROOF-001' $(ECO_SYNTH_DIR)/synth.log

# change list of the metal change: the new logic between base signals, synthesized onto the
# masters of the base's spare cells and assigned to named spares
ECO_BASE ?= build/flow/results/asap7/qrx/eco
ECO_CHANGES_DIR ?= $(ECO_DIR)/changes
ECO_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
ECO_LIBS = $(SYNTH_LIBS) $(ASAP7_LIB)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(ASAP7_LIB)/asap7sc7p5t_$(group)_SLVT_SS_nldm_211120.lib.gz)
# Each new flip-flop holds its register's own value, because a register that holds the complement is
# paired with no register of the reference by the equivalence checks (sign-off's equiv and rtl
# failed on 12 such flip-flops).
ECO_CHANGES_FLAGS ?= --same-polarity

.PHONY: eco-changes eco-netlist

eco-changes: $(ECO_CHANGES_DIR)/changes.txt

$(ECO_CHANGES_DIR)/changes.txt: $(ECO_SYNTH_DIR)/qrx.v $(ECO_BASE)/6_final.v $(ECO_BASE)/6_final.def \
		scripts/eco_changes.py tools/synth/eco_remap.tcl
	mkdir -p $(ECO_CHANGES_DIR)
	python3 scripts/eco_changes.py derive --reference $(ECO_SYNTH_DIR)/qrx.v \
		--base $(ECO_BASE)/6_final.v --def $(ECO_BASE)/6_final.def $(addprefix --lib ,$(ECO_LIBS)) \
		$(foreach vt,R L SL,--lef $(ECO_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		--remap "env FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth/eco_remap.tcl" --ignore-port 'scan_out*' \
		--out $(ECO_CHANGES_DIR) $(ECO_CHANGES_FLAGS) > $(ECO_CHANGES_DIR)/derive.log 2>&1 \
		|| { tail -20 $(ECO_CHANGES_DIR)/derive.log; exit 1; }
	grep -E '^(base|changed|spares used|farthest|solver|base cells)' $(ECO_CHANGES_DIR)/derive.log

# the base's final netlist with the change list applied
eco-netlist: $(ECO_CHANGES_DIR)/qrx_changed.v

$(ECO_CHANGES_DIR)/qrx_changed.v: $(ECO_CHANGES_DIR)/changes.txt $(ECO_BASE)/6_final.v
	python3 scripts/eco_changes.py apply --netlist $(ECO_BASE)/6_final.v --changes $< --out $@
