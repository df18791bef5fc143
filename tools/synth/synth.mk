# synthesis and its equivalence check, included by tools/flow.mk

ASAP7_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The memories are Liberty cells here, so their simulation models stay out of the sources.
SYNTH_SOURCES ?= $(filter-out rtl/macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_1100)"))["files"]))'))

SYNTH_LIBS := $(strip $(foreach vt,RVT LVT, \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
	$(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeregfile_128x64.lib)

synth_space := $(subst ,, )
synth_comma := ,

.PHONY: synth eqcheck

synth: $(SYNTH_DIR)/$(BLOCK).v $(SYNTH_DIR)/$(BLOCK).sdc

$(SYNTH_DIR)/$(BLOCK).v: $(DESIGN_1100) $(SYNTH_SOURCES) $(addprefix constraints/,qrx_func.sdc qrx_func_1200.sdc grades.tcl) \
		tools/synth/qrx_synth.tcl
	mkdir -p $(SYNTH_DIR)
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth/qrx_synth.tcl $(SYNTH_DIR) $(BLOCK) \
		$(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-046|PROOF-001' $(SYNTH_DIR)/synth.log

# The flow copies its constraints into folders of its own, so it gets a file that sources
# the flow mode by absolute path.
$(SYNTH_DIR)/$(BLOCK).sdc: $(addprefix constraints/,qrx_flow.sdc qrx_func.sdc qrx_func_1200.sdc grades.tcl)
	mkdir -p $(SYNTH_DIR)
	echo "source $(abspath constraints/qrx_flow.sdc)" > $@

# The reference and a copy of the netlist lose scan_out, which the chains drive after
# stitching and which the RTL ties low.
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder of the synthesis, with its inputs in eq/ and the stages in stages/.
eqcheck: $(SYNTH_DIR)/$(BLOCK).v
	rm -rf $(SYNTH_DIR)/eq
	mkdir -p $(SYNTH_DIR)/eq
	gatesyn ref --top $(BLOCK) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
		--findings $(SYNTH_DIR)/eq/ref.findings -o $(SYNTH_DIR)/eq/ref.v $(SYNTH_SOURCES) \
		> $(SYNTH_DIR)/eq/ref.log 2>&1 || { tail -20 $(SYNTH_DIR)/eq/ref.log; exit 1; }
	sed -e '1,/);/s/, scan_out)/)/' -e 's/^  output \[15:0\] scan_out;/  wire [15:0] scan_out;/' \
		$(SYNTH_DIR)/$(BLOCK).v > $(SYNTH_DIR)/eq/$(BLOCK).v
	sed -e 's|@LIBS@|$(subst $(synth_space),$(synth_comma) ,$(SYNTH_LIBS))|' tools/eqcheck/qrx.job \
		-e 's|@TOP@|$(BLOCK)|g' > $(SYNTH_DIR)/eq/$(BLOCK).job
	cd $(realpath $(SYNTH_DIR)) && eqcheck --config eq/$(BLOCK).job > eq/eqcheck.log 2>&1; \
		status=$$?; tail -5 eq/eqcheck.log; exit $$status
