# the hand-off LEF against the footprint of release 1.2 (qrx) or 2.1 (qrx3)

FOOTPRINT_RECORD := $(if $(filter qrx,$(BLOCK)),tests/cases/footprint/release_1.2.json,tests/cases/footprint/release_2.1_$(BLOCK).json)
FOOTPRINT_LEF ?= $(LEF_DIR)/$(BLOCK).lef
FOOTPRINT_CASES ?= build/tests/footprint

.PHONY: check-footprint check-footprint-cases

check-footprint: $(FOOTPRINT_LEF)
	python3 scripts/compare_footprint.py compare $(FOOTPRINT_RECORD) $(FOOTPRINT_LEF)

# bad copies of the LEF, each failing on its own difference
check-footprint-cases: $(FOOTPRINT_LEF)
	test "$(BLOCK)" = qrx || { echo "the footprint record is that of qrx"; exit 1; }
	tests/cases/footprint/run.sh $(FOOTPRINT_LEF) $(FOOTPRINT_CASES)
