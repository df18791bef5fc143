# equivalence of the placed netlist to the RTL, included by tools/flow.mk

PLACED_EQ_DIR ?= $(if $(filter qrx,$(BLOCK)),build/flow/eq_placed,$(BLOCK_BUILD)/eq_placed)
ASAP7_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Repair brings in SLVT cells, which synthesis never maps.
PLACED_LIBS := $(SYNTH_LIBS) $(ASAP7_LIB)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(ASAP7_LIB)/asap7sc7p5t_$(group)_SLVT_SS_nldm_211120.lib.gz)

.PHONY: eqcheck-placed

# Taps have no logic. scan_out leaves both sides, since the chains drive it only in the layout.
# Without the synthesis stages as hints the proof found no register pairing in 15 minutes.
eqcheck-placed: $(FLOW_RESULTS)/3_place.odb $(SYNTH_DIR)/$(BLOCK).v
	rm -rf $(PLACED_EQ_DIR)
	mkdir -p $(PLACED_EQ_DIR)/eq
	gatesyn ref --top $(BLOCK) $(addprefix --lib ,$(PLACED_LIBS)) --remove-port scan_out \
		--findings $(PLACED_EQ_DIR)/eq/ref.findings -o $(PLACED_EQ_DIR)/eq/ref.v $(SYNTH_SOURCES) \
		> $(PLACED_EQ_DIR)/eq/ref.log 2>&1 || { tail -20 $(PLACED_EQ_DIR)/eq/ref.log; exit 1; }
	printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL*} %s\n' \
		$(FLOW_RESULTS)/3_place.odb $(abspath $(PLACED_EQ_DIR))/placed.v > $(PLACED_EQ_DIR)/write_netlist.tcl
	laypnr -exit $(PLACED_EQ_DIR)/write_netlist.tcl > $(PLACED_EQ_DIR)/write_netlist.log 2>&1
	sed -e '1,/);/s/,\? *scan_out)/)/' -e '1,/);/{/^ *scan_out,$$/d}' \
		-e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
		$(PLACED_EQ_DIR)/placed.v > $(PLACED_EQ_DIR)/eq/$(BLOCK).v
	cp -r $(SYNTH_DIR)/stages $(PLACED_EQ_DIR)/stages
	sed -e 's|@LIBS@|$(subst $(synth_space),$(synth_comma) ,$(PLACED_LIBS))|' \
		tools/eqcheck/qrx.job -e 's|@TOP@|$(BLOCK)|g' > $(PLACED_EQ_DIR)/eq/$(BLOCK).job
	cd $$(realpath $(PLACED_EQ_DIR)) && eqcheck --config eq/$(BLOCK).job > eq/eqcheck.log 2>&1; \
		status=$$?; tail -3 eq/eqcheck.log; exit $$status

# the name that the top Makefile uses
.PHONY: equivalence-placed
equivalence-placed: eqcheck-placed
