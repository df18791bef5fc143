# the project's own sign-off scripts, run from the repository root

include tools/checks.mk
include mk/grades.mk

FLOW_HOME    ?= /opt/orfs/flow
# sign-off reads the layout after the hold ECO
CHECK_RESULTS ?= build/flow/results/asap7/$(BLOCK)/eco
PLACE_RESULTS ?= build/flow/results/asap7/$(BLOCK)/base

# the crossing report of the 1.2 GHz grade is the document, the other stays in its check folder
CROSSING_DOC_1200 ?= doc/crossing_report$(BLOCK_TAG).rst
CROSSING_DOC_1100 ?= $(CHECK_DIR)/1100/crossing_report.rst

# the routed layout once it exists, else the clock tree database
FINAL_DB ?= $(CHECK_RESULTS)/6_final.odb
CLOCK_DB ?= $(firstword $(wildcard $(CHECK_RESULTS)/6_final.odb) $(PLACE_RESULTS)/4_cts.odb)

# The SPEF of a corner from the sign-off of grade $(2) is used only where it is newer than the
# database $(1). Otherwise the script extracts its own and says so in its log.
find_spef = spef=$(SIGNOFF_OUT_$(2))/parasitics/$$corner.spef; test -f $$spef -a $$spef -nt $(1) || \
	{ echo "note: no sign-off SPEF $$spef newer than $(1), extracting"; spef=; }

# the final netlist, else one written from the placed database
SCAN_NETLIST ?= $(firstword $(wildcard $(CHECK_RESULTS)/6_final.v) $(CHECK_DIR)/netlist/3_place.v)

CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
MACRO_MODELS = rtl/macros/fakeram_256x64.sv rtl/macros/fakeregfile_128x64.sv
# the netlist benches take the block's top and tone count
BENCH_DEFINES = +define+QRX_TOP=$(BLOCK) +define+QRX_TONES=$(TONES)

# A run passes when it exits 0 and prints its closing PASS line, so a crash that exits 0 still fails.
check_log = grep -E '^(PASS|FAIL)' $(1); grep -q '^PASS: ' $(1)

GRADE_CHECKS := $(foreach grade,$(GRADES),check-clocks-$(grade) crossing-report-$(grade))

.PHONY: block-checks check-clocks check-vt check-scan check-xprop crossing-report check-views $(GRADE_CHECKS)

# The clock and crossing checks run once for each speed grade, in build/checks/GRADE, against
# that grade's sign-off. The threshold share and the scan shift and four-state simulations don't
# depend on the period and run once.
block-checks: $(GRADE_CHECKS) check-vt check-scan check-xprop

check-clocks: $(addprefix check-clocks-,$(GRADES))

$(addprefix check-clocks-,$(GRADES)): check-clocks-%:
	@mkdir -p $(CHECK_DIR)/$*
	@status=0; for corner in SS FF; do \
	  $(call find_spef,$(CLOCK_DB),$*); \
	  CHECK_DB=$(CLOCK_DB) CHECK_CORNER=$$corner CHECK_GRADE=$* CHECK_SPEF=$$spef \
	    $(call run_layout_script,scripts/check_clocks.tcl) > $(CHECK_DIR)/$*/clocks_$$corner.log 2>&1 || status=1; \
	  { $(call check_log,$(CHECK_DIR)/$*/clocks_$$corner.log); } || status=1; \
	done; exit $$status

check-vt:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$(FINAL_DB) $(call run_layout_script,scripts/check_vt.tcl) > $(CHECK_DIR)/vt.log 2>&1; \
	  status=$$?; $(call check_log,$(CHECK_DIR)/vt.log) && exit $$status

$(CHECK_DIR)/netlist/3_place.v: $(PLACE_RESULTS)/3_place.odb scripts/write_netlist.tcl scripts/read_layout.tcl
	@mkdir -p $(@D)
	CHECK_DB=$< CHECK_NETLIST=$@ $(call run_layout_script,scripts/write_netlist.tcl) > $(@D)/write.log 2>&1 \
	  || { tail -5 $(@D)/write.log; exit 1; }

# The platform has behavioural models of the RVT cells only. LVT and SLVT cells have the same
# function, so a copy of the netlist names the RVT models for them.
$(CHECK_DIR)/netlist/$(BLOCK)_sim.v: $(SCAN_NETLIST)
	@mkdir -p $(@D)
	sed -E 's/(_ASAP7_75t)_S?L\b/\1_R/g' $< > $@

$(CHECK_DIR)/scan/chains.mem: $(SCAN_NETLIST) scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $< $@

check-scan: $(CHECK_DIR)/netlist/$(BLOCK)_sim.v $(CHECK_DIR)/scan/chains.mem
	@$(call run_netlist_bench,scan_shift_tb,$(BENCH_DEFINES) $(CELL_MODELS) $(MACRO_MODELS) $< \
	  tests/scan/scan_shift_tb.sv +chains=$(CHECK_DIR)/scan/chains.mem) > $(CHECK_DIR)/scan/shift.log 2>&1; \
	  status=$$?; $(call check_log,$(CHECK_DIR)/scan/shift.log) && exit $$status

check-xprop: $(CHECK_DIR)/netlist/$(BLOCK)_sim.v
	@mkdir -p $(CHECK_DIR)/xprop
	@$(call run_netlist_bench,xprop_tb,$(BENCH_DEFINES) $(CELL_MODELS) $(MACRO_MODELS) $< tests/xprop/xprop_tb.sv) \
	  > $(CHECK_DIR)/xprop/xprop.log 2>&1; \
	  status=$$?; $(call check_log,$(CHECK_DIR)/xprop/xprop.log) && exit $$status

crossing-report: $(addprefix crossing-report-,$(GRADES))

# each corner in a session of its own, then the document from both tables
$(addprefix crossing-report-,$(GRADES)): crossing-report-%:
	@mkdir -p $(CHECK_DIR)/$*/crossings
	@for corner in SS FF; do \
	  $(call find_spef,$(FINAL_DB),$*); \
	  CROSSING_DIR=$(CHECK_DIR)/$*/crossings CHECK_DB=$(FINAL_DB) CHECK_CORNER=$$corner CHECK_GRADE=$* CHECK_SPEF=$$spef \
	    $(call run_layout_script,scripts/crossing_report.tcl) > $(CHECK_DIR)/$*/crossings/$$corner.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/$*/crossings/$$corner.log; exit 1; }; \
	done
	@CROSSING_DIR=$(CHECK_DIR)/$*/crossings CROSSING_DOC=$(CROSSING_DOC_$*) tclsh scripts/crossing_report.tcl

# hold cells by class, with the stage that added each, for the run record
.PHONY: hold-classes
hold-classes:
	@mkdir -p $(CHECK_DIR)/hold
	@for stage in 4_cts 5_1_grt; do \
	  CHECK_DB=$(PLACE_RESULTS)/$$stage.odb HOLD_LIST=$(CHECK_DIR)/hold/$$stage.txt \
	    $(call run_layout_script,scripts/hold_classes.tcl) > $(CHECK_DIR)/hold/$$stage.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/hold/$$stage.log; exit 1; }; \
	done
	@CHECK_DB=$(FINAL_DB) SIGNOFF_OUT=$(SIGNOFF_OUT_$(LAYOUT_GRADE)) CLASS_DIR=$(CHECK_DIR)/hold \
	  STAGE_LISTS="tree $(CHECK_DIR)/hold/4_cts.txt global_route $(CHECK_DIR)/hold/5_1_grt.txt" \
	  $(call run_layout_script,scripts/hold_classes.tcl) > $(CHECK_DIR)/hold/classes.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/hold/classes.log; exit 1; }
	@tail -1 $(CHECK_DIR)/hold/classes.log

# each hand-off Liberty view against flat timing of the hand-off netlist, per mode and corner,
# at the layout's grade with the constraints that mk/handoff.mk names in VIEW_SDC
VIEWS_DIR ?= $(CHECK_DIR)/$(LAYOUT_GRADE)/views
VIEW_MODES := func shift
VIEW_CORNERS := SS FF
view_file = $(HANDOFF)/$(if $(filter func,$(1)),$(BLOCK)_$(2).lib,$(BLOCK)_$(1)_$(2).lib)

check-views: $(HANDOFF)/$(BLOCK).v $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(BLOCK)_$(corner).spef) \
		$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
		  $(call VIEW_SDC,$(mode),$(corner)) $(call view_file,$(mode),$(corner))))
	@mkdir -p $(VIEWS_DIR)
	@$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  table=$(VIEWS_DIR)/$(mode)_$(corner); rm -f $${table}_flat.tsv $${table}_view.tsv; \
	  PORT_SIDE=flat PORT_CORNER=$(corner) PORT_TABLE=$${table}_flat.tsv PORT_NETLIST=$(HANDOFF)/$(BLOCK).v \
	    PORT_SPEF=$(HANDOFF)/$(BLOCK)_$(corner).spef PORT_SDC=$(call VIEW_SDC,$(mode),$(corner)) \
	    sta -no_init -no_splash -threads 4 -exit scripts/port_timing.tcl > $${table}_flat.log 2>&1 \
	    || tail -3 $${table}_flat.log; \
	  PORT_SIDE=view PORT_CORNER=$(corner) PORT_TABLE=$${table}_view.tsv PORT_VIEW=$(call view_file,$(mode),$(corner)) \
	    PORT_FLAT=$${table}_flat.tsv sta -no_init -no_splash -threads 4 -exit scripts/port_timing.tcl \
	    > $${table}_view.log 2>&1 || tail -3 $${table}_view.log;))
	@tclsh scripts/compare_views.tcl $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  "$(mode) $(corner)" $(VIEWS_DIR)/$(mode)_$(corner)_flat.tsv $(VIEWS_DIR)/$(mode)_$(corner)_view.tsv)) \
	  > $(VIEWS_DIR)/compare.log; status=$$?; cat $(VIEWS_DIR)/compare.log; exit $$status

# registers that a metal-only change can take from the spares, against the layout's own
# sign-off at the 1.2 GHz grade
SPARE_DEF ?= $(CHECK_RESULTS)/6_final.def
SPARE_SIGNOFF ?= $(SIGNOFF_OUT_1200)
SPARE_DIR ?= $(CHECK_DIR)/spares

.PHONY: spare-coverage
spare-coverage:
	@mkdir -p $(SPARE_DIR)
	@SPARE_DEF=$(SPARE_DEF) SPARE_SIGNOFF=$(SPARE_SIGNOFF) SPARE_DIR=$(SPARE_DIR) \
	  openroad -threads 4 -exit scripts/spare_coverage.tcl > $(SPARE_DIR)/coverage.log 2>&1; \
	  status=$$?; $(call check_log,$(SPARE_DIR)/coverage.log) && exit $$status
