# Robin-BTB ECO revision

.PHONY: eco eco-picture eco-signoff test-eco eco-scan-shift eco-vt-share eco-utilization eco-clock-report \
	test-clock-compare

# The ECO starts from the base's final database and writes its own layout
ECO_BUILD := $(BUILD)_eco
ECO_DIR := $(ECO_BUILD)/final
ECO_DEF := $(ECO_DIR)/$(DESIGN).def
ECO_GDS := $(ECO_DIR)/$(DESIGN).gds
SDC_ECO := constraints/btb_eco_budgets.sdc

$(ECO_DIR)/inputs.sha256: $(FINAL_DEF) $(SDC_FUNC) $(SDC_ECO) flow/eco.tcl $(FLOW_CONFIG) FORCE
	$(call content_stamp,$(call LAYOUT_RUN,flow/eco.tcl))

# Move the update pins, repair what fails, route the changed nets and fill
$(ECO_DEF): $(ECO_DIR)/inputs.sha256
	BASE_DB=$(FINAL_DIR)/$(DESIGN).odb SDC=$(SDC_ECO) OUT_DIR=$(ECO_DIR) \
		$(call LAYOUT_RUN,flow/eco.tcl) > $(ECO_DIR)/eco.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@grep -E "^eco: (base|moved pins|final) (setup|update|predict)|^eco: [0-9]+ (update|cells|changed|of|router)" $(ECO_DIR)/eco.log

$(ECO_GDS): $(ECO_DEF) flow/gds_merge.py
	DEF=$(ECO_DEF) VIEWS=$(ECO_DIR)/views.txt GDS=$@ \
		$(PYTHON_EXE) flow/gds_merge.py > $(ECO_DIR)/gds_merge.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/gds_merge.log; exit 1; }
	@grep -E "^gds merge: (black|wrote)" $(ECO_DIR)/gds_merge.log

eco: $(ECO_GDS)

# Sign-off of the ECO revision against its own configuration
ECO_SIGNOFF_FULL := $(ECO_BUILD)/signoff/full
eco-signoff: eco eco-views
	signoff run signoff/btb_eco.toml -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_FULL) $(SIGNOFF_ARGS)

# The ECO's layout in CI: what it froze, and its placement, routing and slack
ECO_SIGNOFF_ROUTED := $(ECO_BUILD)/signoff/routed
test-eco: eco
	signoff run signoff/btb_eco.toml \
		--only frozen,placement,macros,grid,routing,parasitics,slack \
		-j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_ROUTED)

# Own checks of the ECO layout, with the base's recipes
eco-scan-shift: $(ECO_DEF)
	$(call scan_shift,$(ECO_DEF),$(ECO_BUILD)/scan)

eco-vt-share: $(ECO_DEF)
	$(call vt_share,$(ECO_DEF),$(ECO_BUILD)/checks)

eco-utilization: $(ECO_DEF)
	$(call utilization,$(ECO_DEF),$(ECO_BUILD)/checks)

# The clock tree is frozen: no clock net or cell may change, and no clock pin
# may move by more than the bound that crossings of changed wires allow
eco-clock-report: clock-report $(ECO_DEF)
	$(call clock_report,$(ECO_DEF),$(SDC_ECO),$(ECO_DIR))
	$(call clock_compare,$(ECO_DIR),$(ECO_DEF))

# The comparison must fail on a missing latency file, a missing clock pin, a
# report in which one clock pin is later by more than the bound, and a DEF in
# which one clock wire is longer. Each case is compared with the ECO itself,
# so that it holds one fault only.
CLOCK_COMPARE_BAD := $(ECO_BUILD)/clock_compare_bad
test-clock-compare: eco-clock-report
	@rm -rf $(CLOCK_COMPARE_BAD)
	@mkdir -p $(CLOCK_COMPARE_BAD)/input $(CLOCK_COMPARE_BAD)/pin $(CLOCK_COMPARE_BAD)/late $(CLOCK_COMPARE_BAD)/wire
	@echo "test-clock-compare: input, a report folder without its latencies"
	@cp $(ECO_DIR)/clock_report.log $(CLOCK_COMPARE_BAD)/input/
	@echo "test-clock-compare: pin, one clock pin left out of the latencies"
	@cp $(ECO_DIR)/clock_report.log $(CLOCK_COMPARE_BAD)/pin/
	@sed '2d' $(ECO_DIR)/clock_latency.tsv > $(CLOCK_COMPARE_BAD)/pin/clock_latency.tsv
	@echo "test-clock-compare: late, the report run again with one clock pin $(CLOCK_MOVE_BOUND) + 0.1 ps later"
	@awk -F '\t' '$$2 == "register" && $$1 ~ /^[A-Za-z0-9_.\/]+$$/ {print $$1; exit}' $(ECO_DIR)/clock_latency.tsv \
		> $(CLOCK_COMPARE_BAD)/late/pin.txt
	@[ -s $(CLOCK_COMPARE_BAD)/late/pin.txt ] || { echo "test-clock-compare: no register pin with a plain name"; exit 1; }
	@LATE_PIN=$$(cat $(CLOCK_COMPARE_BAD)/late/pin.txt) LATE_PS=$$(awk "BEGIN {print $(CLOCK_MOVE_BOUND) + 0.1}") \
		$(call CLOCK_REPORT_RUN,$(ECO_DEF),tests/cases/clock_compare_late.sdc,$(CLOCK_COMPARE_BAD)/late) \
		|| { tail -5 $(CLOCK_COMPARE_BAD)/late/clock_report.log; exit 1; }
	@grep "^clock compare test:" $(CLOCK_COMPARE_BAD)/late/clock_report.log
	@echo "test-clock-compare: wire, one clock wire of the ECO DEF one track longer"
	@awk '/^NETS / {nets = 1} /^END NETS/ {nets = 0} nets && /^    - / {clock = 0} nets && /\+ USE CLOCK/ {clock = 1} \
		clock && !done && match($$0, /NEW M[4-7] \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)/) { \
			split(substr($$0, RSTART, RLENGTH), word, " "); \
			sub(/\( [0-9]+ \* \)/, "( " word[8] + 48 " * )"); done = 1; \
			print "test-clock-compare: " word[2] " wire to x " word[8] " now ends at " word[8] + 48 > "/dev/stderr"} \
		{print}' $(ECO_DEF) > $(CLOCK_COMPARE_BAD)/wire/$(DESIGN).def
	@if cmp -s $(ECO_DEF) $(CLOCK_COMPARE_BAD)/wire/$(DESIGN).def; then \
		echo "test-clock-compare: the DEF did not change"; exit 1; fi
	@for case in input pin late wire; do \
		dir=$(CLOCK_COMPARE_BAD)/$$case; def=$(ECO_DEF); \
		if [ $$case = wire ]; then dir=$(ECO_DIR); def=$(CLOCK_COMPARE_BAD)/wire/$(DESIGN).def; fi; \
		if tclsh flow/clock_compare.tcl $(ECO_DIR) $$dir $(ECO_DEF) $$def $(CLOCK_MOVE_BOUND) \
				> $(CLOCK_COMPARE_BAD)/$$case.log 2>&1; then \
			cat $(CLOCK_COMPARE_BAD)/$$case.log; \
			echo "test-clock-compare: the $$case case passed"; exit 1; \
		fi; \
	done
	@grep -h "^clock compare: FAIL cannot read .*/input/clock_latency.tsv" $(CLOCK_COMPARE_BAD)/input.log
	@grep -h "^clock compare: 1 clock pins of the base are missing" $(CLOCK_COMPARE_BAD)/pin.log
	@grep -h "^clock compare: register pin $$(cat $(CLOCK_COMPARE_BAD)/late/pin.txt) moved" $(CLOCK_COMPARE_BAD)/late.log
	@grep -h "^clock compare: FAIL 1 clock pins moved by more than" $(CLOCK_COMPARE_BAD)/late.log
	@grep -h "^clock compare: the wires or vias of clock net" $(CLOCK_COMPARE_BAD)/wire.log
	@grep -h "^clock compare: FAIL 1 clock nets" $(CLOCK_COMPARE_BAD)/wire.log
	@echo "test-clock-compare: rejected as expected"

# Picture of the ECO's layout, with a grey bar where the update pins were and
# a red one where they are
ECO_PICTURE := $(ECO_DIR)/$(DESIGN)_pins.png
$(ECO_PICTURE): $(ECO_DEF) $(FINAL_DEF) flow/image.tcl flow/eco_picture.tcl
	DEF=$(ECO_DEF) IMAGE=$(ECO_DIR)/$(DESIGN).png RESOLUTION=0.3 \
		$(PICTURE) flow/image.tcl > $(ECO_DIR)/picture.log 2>&1
	BASE_DEF=$(FINAL_DEF) ECO_DEF=$(ECO_DEF) RESOLUTION=0.3 IMAGE=$(ECO_DIR)/$(DESIGN).png OUT=$@ \
		tclsh flow/eco_picture.tcl

eco-picture: $(ECO_PICTURE)
