# equivalence of the base netlist with the change list applied to the patched RTL

ECO_EQ_DIR ?= $(ECO_DIR)/eq_changed

.PHONY: eco-eqcheck

# As for the placed netlist, scan_out leaves both sides and scan_en is held at 0, so the
# unused spares read as constant or unread registers. The stages of the resynthesis guide the
# register pairing, and after them the resynthesised netlist with its new registers named as
# the spares that take them.
eco-eqcheck: $(ECO_CHANGES_DIR)/qrx_changed.v $(ECO_SYNTH_DIR)/qrx.v
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/eq
	gatesyn ref --top qrx -G TONES=$(TONES) $(addprefix --lib ,$(ECO_LIBS)) --remove-port scan_out \
		--findings $(ECO_EQ_DIR)/eq/ref.findings -o $(ECO_EQ_DIR)/eq/ref.v $(eco_sources) \
		> $(ECO_EQ_DIR)/eq/ref.log 2>&1 || { tail -20 $(ECO_EQ_DIR)/eq/ref.log; exit 1; }
	sed -e '1,/);/s/,\? *scan_out)/)/' -e '1,/);/{/^ *scan_out,$$/d}' \
		-e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
		$(ECO_CHANGES_DIR)/qrx_changed.v > $(ECO_EQ_DIR)/eq/qrx.v
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQ_DIR)/stages
	python3 scripts/eco_changes.py rename --netlist $(ECO_SYNTH_DIR)/qrx.v \
		--registers $(ECO_CHANGES_DIR)/registers.tsv --out $(ECO_EQ_DIR)/stages/spares.v
	sed -i -e '/^guide/d' $(ECO_EQ_DIR)/stages/hints.lec
	printf 'middle spares spares.v qrx\nguide cells adders mapped spares\n' >> $(ECO_EQ_DIR)/stages/hints.lec
	sed -e 's|@LIBS@|$(subst $(synth_space),$(synth_comma) ,$(ECO_LIBS))|' \
		tools/eqcheck/eco.job > $(ECO_EQ_DIR)/eq/qrx.job
	cd $$(realpath $(ECO_EQ_DIR)) && eqcheck --config eq/qrx.job > eq/eqcheck.log 2>&1; \
		status=$$?; tail -3 eq/eqcheck.log; exit $$status
