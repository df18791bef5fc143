# hand-off constraints of each mode and corner, included by tools/flow.mk after the hand-off rules

SIGNOFF_OUT ?= build/signoff/qrx
HANDOFF_CHECK ?= $(QRX_ROOT)/build/handoff_check
HANDOFF_SDC := qrx_func_SS.sdc qrx_func_FF.sdc qrx_shift_SS.sdc qrx_shift_FF.sdc

# The port budgets are resolved against sign-off's own parasitics of the corner, so the files
# follow the sign-off run.
$(addprefix $(HANDOFF)/,$(HANDOFF_SDC)): $(HANDOFF)/qrx_%.sdc: $(ECO_RESULTS)/6_final.gds $(SIGNOFF_OUT)/report.json \
		$(QRX_ROOT)/constraints/qrx_func.sdc $(QRX_ROOT)/constraints/qrx_shift.sdc $(QRX_ROOT)/scripts/handoff_sdc.tcl
	mkdir -p $(HANDOFF_CHECK)
	HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) RESULTS_DIR=$(ECO_RESULTS) \
	  SIGNOFF_OUT=$(SIGNOFF_OUT) HANDOFF_DIR=$(@D) \
	  openroad -no_init -no_splash -threads 1 -exit $(QRX_ROOT)/scripts/handoff_sdc.tcl \
	  > $(HANDOFF_CHECK)/write_$*.log 2>&1 || { tail -5 $(HANDOFF_CHECK)/write_$*.log; exit 1; }
	tail -1 $(HANDOFF_CHECK)/write_$*.log

# each file alone in a fresh timing session, against sign-off's slack of its mode and corner
.PHONY: check-handoff-sdc
check-handoff-sdc: $(addprefix $(HANDOFF_CHECK)/,$(HANDOFF_SDC:.sdc=.pass))

$(HANDOFF_CHECK)/%.pass: $(HANDOFF)/%.sdc $(QRX_ROOT)/scripts/compare_handoff_sdc.tcl
	mkdir -p $(@D)
	rm -f $@
	HANDOFF_SDC=$< HANDOFF_MODE=$(word 2,$(subst _, ,$*)) HANDOFF_CORNER=$(word 3,$(subst _, ,$*)) \
	  RESULTS_DIR=$(ECO_RESULTS) SIGNOFF_OUT=$(SIGNOFF_OUT) COMPARE_DIR=$(@D)/$* COMPARE_TABLE=$(@D)/$*.tsv \
	  sta -no_init -no_splash -threads 1 -exit $(QRX_ROOT)/scripts/compare_handoff_sdc.tcl > $(@D)/$*.log 2>&1; \
	  status=$$?; grep -v '^Warning' $(@D)/$*.log | tail -16; grep -q '^PASS: ' $(@D)/$*.log && exit $$status; exit 1
	touch $@
