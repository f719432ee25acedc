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

# The clock tree is frozen, so its insertion delay and skew must equal the
# base's
eco-clock-report: clock-report $(ECO_DEF)
	$(call clock_report,$(ECO_DEF),$(SDC_ECO),$(ECO_DIR))
	tclsh flow/clock_compare.tcl $(HOLD_DIR) $(ECO_DIR)

# The comparison must fail on a skew 0.2 ps over the base's and on a clock
# pin that is missing
CLOCK_COMPARE_BAD := $(ECO_BUILD)/clock_compare_bad
test-clock-compare: eco-clock-report
	@rm -rf $(CLOCK_COMPARE_BAD)
	@mkdir -p $(CLOCK_COMPARE_BAD)/skew $(CLOCK_COMPARE_BAD)/pin
	@cp $(ECO_DIR)/clock_report.log $(ECO_DIR)/clock_latency.tsv $(CLOCK_COMPARE_BAD)/skew/
	@cp $(ECO_DIR)/clock_report.log $(CLOCK_COMPARE_BAD)/pin/
	@awk '/^clock report: skew / {$$4 = sprintf("%.1f", $$4 + 0.2)} {print}' $(ECO_DIR)/clock_report.log \
		> $(CLOCK_COMPARE_BAD)/skew/clock_report.log
	@sed '2d' $(ECO_DIR)/clock_latency.tsv > $(CLOCK_COMPARE_BAD)/pin/clock_latency.tsv
	@if cmp -s $(ECO_DIR)/clock_report.log $(CLOCK_COMPARE_BAD)/skew/clock_report.log; then \
		echo "test-clock-compare: the skew did not change"; exit 1; fi
	@for case in skew pin; do \
		if tclsh flow/clock_compare.tcl $(HOLD_DIR) $(CLOCK_COMPARE_BAD)/$$case \
				> $(CLOCK_COMPARE_BAD)/$$case.log 2>&1; then \
			cat $(CLOCK_COMPARE_BAD)/$$case.log; \
			echo "test-clock-compare: the $$case case passed"; exit 1; \
		fi; \
	done
	@grep -h "^clock compare: register skew .*(+0.2)" $(CLOCK_COMPARE_BAD)/skew.log
	@grep -h "^clock compare: 1 clock pins of the base are missing" $(CLOCK_COMPARE_BAD)/pin.log
	@grep -h "^clock compare: FAIL" $(CLOCK_COMPARE_BAD)/skew.log $(CLOCK_COMPARE_BAD)/pin.log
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
