# hand-off constraints of each mode, corner and speed grade, included by tools/flow.mk after the
# hand-off rules

include $(QRX_ROOT)/mk/grades.mk

HANDOFF_CHECK ?= $(QRX_ROOT)/$(BLOCK_BUILD)/handoff_check
HANDOFF_CORNERS := SS FF

# The functional constraints differ by grade, so there is a file for each grade and corner. The
# shift constraints are the same at both grades, so one file for each corner serves both, and it
# is checked against both sign-offs.
HANDOFF_FUNC_SDC := $(foreach grade,$(GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(BLOCK)_func_$(grade)_$(corner).sdc))
HANDOFF_SHIFT_SDC := $(foreach corner,$(HANDOFF_CORNERS),$(BLOCK)_shift_$(corner).sdc)
HANDOFF_SDC := $(HANDOFF_FUNC_SDC) $(HANDOFF_SHIFT_SDC)

# the constraints of mode $(1) at corner $(2) that a timing view is written from and compared
# with flat timing, at the grade of the layout
VIEW_SDC ?= $(HANDOFF)/$(if $(filter func,$(1)),$(BLOCK)_func_$(LAYOUT_GRADE)_$(2),$(BLOCK)_$(1)_$(2)).sdc

# The port budgets are resolved against the parasitics of the corner from the sign-off of grade
# $(3), so a file follows that sign-off run. $(1) is the mode, $(2) the corner, $(4) the file.
define handoff_sdc_rule
$(HANDOFF)/$(4): $(ECO_RESULTS)/6_final.gds $(SIGNOFF_OUT_$(3))/report.json $(QRX_ROOT)/scripts/handoff_sdc.tcl \
		$(addprefix $(QRX_ROOT)/constraints/,$(if $(filter func,$(1)),qrx_func.sdc qrx_func_$(3).sdc grades.tcl,qrx_shift.sdc))
	mkdir -p $(HANDOFF_CHECK)
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $(if $(filter func,$(1)),HANDOFF_GRADE=$(3)) RESULTS_DIR=$(ECO_RESULTS) \
	  SIGNOFF_OUT=$(SIGNOFF_OUT_$(3)) HANDOFF_DIR=$$(@D) \
	  openroad -no_init -no_splash -threads 1 -exit $(QRX_ROOT)/scripts/handoff_sdc.tcl \
	  > $(HANDOFF_CHECK)/write_$(basename $(4)).log 2>&1 || { tail -5 $(HANDOFF_CHECK)/write_$(basename $(4)).log; exit 1; }
	tail -1 $(HANDOFF_CHECK)/write_$(basename $(4)).log
endef
$(foreach grade,$(GRADES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,func,$(corner),$(grade),$(BLOCK)_func_$(grade)_$(corner).sdc))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,shift,$(corner),$(LAYOUT_GRADE),$(BLOCK)_shift_$(corner).sdc)))

# Each file alone in a fresh timing session, against the slack of its mode and corner in the
# sign-off of grade $(4). $(1) is the file, $(2) the mode, $(3) the corner, $(5) the check.
define handoff_check_rule
$(HANDOFF_CHECK)/$(5).pass: $(HANDOFF)/$(1) $(SIGNOFF_OUT_$(4))/report.json $(QRX_ROOT)/scripts/compare_handoff_sdc.tcl
	mkdir -p $$(@D)
	rm -f $$@
	HANDOFF_SDC=$$< HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) RESULTS_DIR=$(ECO_RESULTS) SIGNOFF_OUT=$(SIGNOFF_OUT_$(4)) \
	  COMPARE_DIR=$$(@D)/$(5) COMPARE_TABLE=$$(@D)/$(5).tsv \
	  sta -no_init -no_splash -threads 1 -exit $(QRX_ROOT)/scripts/compare_handoff_sdc.tcl > $$(@D)/$(5).log 2>&1; \
	  status=$$$$?; grep -v '^Warning' $$(@D)/$(5).log | tail -16; grep -q '^PASS: ' $$(@D)/$(5).log && exit $$$$status; exit 1
	touch $$@
endef
HANDOFF_CHECKS :=
$(foreach grade,$(GRADES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_check_rule,$(BLOCK)_func_$(grade)_$(corner).sdc,func,$(corner),$(grade),$(BLOCK)_func_$(grade)_$(corner))) \
  $(eval $(call handoff_check_rule,$(BLOCK)_shift_$(corner).sdc,shift,$(corner),$(grade),$(BLOCK)_shift_$(grade)_$(corner))) \
  $(eval HANDOFF_CHECKS += $(BLOCK)_func_$(grade)_$(corner) $(BLOCK)_shift_$(grade)_$(corner))))

.PHONY: check-handoff-sdc
check-handoff-sdc: $(addprefix $(HANDOFF_CHECK)/,$(addsuffix .pass,$(HANDOFF_CHECKS)))
