# Robin-BTB metal-only revision

.PHONY: meco meco-signoff test-meco test-meco-bad meco-scan-shift test-meco-scan-shift-bad meco-vt-share \
	meco-utilization meco-clock-report meco-clock-structure meco-clock-pins meco-clock-geometry meco-views meco-update-views meco-check-views meco-test-check-views \
	meco-check-endpoints

# The patched copies and their synthesis come from eco/meco.mk, the patch
# from flow/meco_patch.mk. The layout starts from the base's final database
# and writes its own.
MECO_DIR := $(MECO_BUILD)/final
MECO_DEF := $(MECO_DIR)/$(DESIGN).def
MECO_GDS := $(MECO_DIR)/$(DESIGN).gds

$(MECO_DIR)/inputs.sha256: $(FINAL_DEF) $(MECO_PATCH) $(SDC_FUNC) flow/meco.tcl $(FLOW_CONFIG) FORCE
	$(call content_stamp,$(call LAYOUT_RUN,flow/meco.tcl))

MECO_SUMMARY := ^meco: (patch|spare|load|path|setup|PASS|FAIL|[0-9]+ (nets|router|cells)|[0-9]+ of [0-9]+ clock|changed nets)
# Map the patch onto spare cells and route the changed nets. Where the
# router leaves a violation beside a spare cell's pins, the next of at most
# three attempts leaves those cells out.
$(MECO_DEF): $(MECO_DIR)/inputs.sha256
	@rm -f $(MECO_DIR)/avoid.txt $(MECO_DIR)/avoid_used.txt
	@for attempt in 1 2 3; do \
		echo "meco: attempt $$attempt"; \
		if BASE_DB=$(FINAL_DIR)/$(DESIGN).odb PATCH=$(MECO_PATCH) SDC=$(SDC_FUNC) OUT_DIR=$(MECO_DIR) \
				AVOID=$(MECO_DIR)/avoid_used.txt $(call LAYOUT_RUN,flow/meco.tcl) > $(MECO_DIR)/meco.log 2>&1; then \
			grep -E "$(MECO_SUMMARY)" $(MECO_DIR)/meco.log; \
			echo "meco: routed clean on attempt $$attempt of 3" | tee $(MECO_DIR)/attempts.txt; exit 0; \
		fi; \
		grep -E "$(MECO_SUMMARY)|beside the violations" $(MECO_DIR)/meco.log; \
		if [ ! -s $(MECO_DIR)/avoid.txt ] || cmp -s $(MECO_DIR)/avoid.txt $(MECO_DIR)/avoid_used.txt; then \
			tail -5 $(MECO_DIR)/meco.log; rm -f $@; exit 1; \
		fi; \
		mv $(MECO_DIR)/avoid.txt $(MECO_DIR)/avoid_used.txt; \
		cp $(MECO_DIR)/meco.log $(MECO_DIR)/meco_attempt$$attempt.log; \
	done; \
	rm -f $@; exit 1

$(MECO_GDS): $(MECO_DEF) flow/gds_merge.py
	DEF=$(MECO_DEF) VIEWS=$(MECO_DIR)/views.txt GDS=$@ \
		$(PYTHON_EXE) flow/gds_merge.py > $(MECO_DIR)/gds_merge.log 2>&1 \
		|| { tail -20 $(MECO_DIR)/gds_merge.log; exit 1; }
	@grep -E "^gds merge: (black|wrote)" $(MECO_DIR)/gds_merge.log

meco: $(MECO_GDS)

# The stage must refuse a patch that needs a kind of cell that no spare
# module holds, and one that reads the clock. Each case gives the patch and
# the reason that the failure must name.
MECO_BAD := $(MECO_BUILD)/meco_bad
define meco_bad_case
	@if BASE_DB=$(FINAL_DIR)/$(DESIGN).odb PATCH=tests/cases/meco_bad_$(1).json SDC=$(SDC_FUNC) \
			OUT_DIR=$(MECO_BAD)/$(1) $(call LAYOUT_RUN,flow/meco.tcl) > $(MECO_BAD)/$(1).log 2>&1; then \
		echo "test-meco-bad: the $(1) case passed"; exit 1; \
	fi
	@grep "^Error: .*meco: .*$(2)" $(MECO_BAD)/$(1).log \
		|| { tail -5 $(MECO_BAD)/$(1).log; echo "test-meco-bad: the $(1) case failed, but not for $(2)"; exit 1; }
endef

test-meco-bad: $(FINAL_DEF)
	@rm -rf $(MECO_BAD)
	@mkdir -p $(MECO_BAD)
	$(call meco_bad_case,kind,no free spare)
	$(call meco_bad_case,clock,a clock net)
	@echo "test-meco-bad: rejected as expected"

# Sign-off of the metal-only revision against its own configuration
MECO_SIGNOFF_FULL := $(MECO_BUILD)/signoff/full
meco-signoff: meco meco-views
	signoff run signoff/btb_meco.toml -j $(SIGNOFF_CORES) --out $(MECO_SIGNOFF_FULL) $(SIGNOFF_ARGS)

# The revision's layout in CI: what it froze, and its placement, routing and
# slack
MECO_SIGNOFF_ROUTED := $(MECO_BUILD)/signoff/routed
test-meco: meco
	signoff run signoff/btb_meco.toml \
		--only frozen,placement,macros,grid,routing,parasitics,slack \
		-j $(SIGNOFF_CORES) --out $(MECO_SIGNOFF_ROUTED)

# Own checks of the layout, with the base's recipes. The spare flops taken
# into use must shift on their chains like every other flop.
meco-scan-shift: $(MECO_DEF)
	SCAN_REQUIRED=$(MECO_DIR)/spare_flops.txt $(call scan_shift,$(MECO_DEF),$(MECO_BUILD)/scan)

# The trace must reject a list that names a spare gate, which is on no chain
MECO_SCAN_BAD := $(MECO_BUILD)/scan_bad
test-meco-scan-shift-bad: meco-scan-shift
	@rm -rf $(MECO_SCAN_BAD)
	@mkdir -p $(MECO_SCAN_BAD)
	@awk -F '\t' 'NR > 1 && $$2 !~ /^SDF/ {print $$3; exit}' $(MECO_DIR)/spares.tsv > $(MECO_SCAN_BAD)/flops.txt
	@[ -s $(MECO_SCAN_BAD)/flops.txt ] || { echo "test-meco-scan-shift-bad: the patch uses no spare gate"; exit 1; }
	@if NETLIST=$(MECO_BUILD)/scan/btb.v CHAIN_ARGS=$(MECO_SCAN_BAD)/chain.args \
			REQUIRED_FLOPS=$(MECO_SCAN_BAD)/flops.txt tclsh tests/scan/trace_chains.tcl \
			> $(MECO_SCAN_BAD)/trace.log 2>&1; then \
		cat $(MECO_SCAN_BAD)/trace.log; echo "test-meco-scan-shift-bad: a spare gate passed as a chain flop"; exit 1; \
	fi
	@grep "^scan trace: FAIL $$(cat $(MECO_SCAN_BAD)/flops.txt) is no scan flop" $(MECO_SCAN_BAD)/trace.log
	@echo "test-meco-scan-shift-bad: rejected as expected"

meco-vt-share: $(MECO_DEF)
	$(call vt_share,$(MECO_DEF),$(MECO_BUILD)/checks)

meco-utilization: $(MECO_DEF)
	$(call utilization,$(MECO_DEF),$(MECO_BUILD)/checks)

# The clock tree is frozen: its report and the three checks of the ECO
# revision, with this revision's budget
meco-clock-report: clock-report $(MECO_DEF)
	$(call clock_report,$(MECO_DEF),$(SDC_FUNC),$(MECO_DIR))

meco-clock-structure: $(MECO_DEF) $(FINAL_DEF)
	$(call clock_structure,$(MECO_DEF),$(MECO_DIR))

meco-clock-pins: meco-clock-report
	$(call clock_pins,$(MECO_DIR),$(MECO_CLOCK_BUDGET))

meco-clock-geometry: $(MECO_DEF) $(FINAL_DEF)
	$(call clock_geometry,$(MECO_DEF),$(MECO_DIR))

# Hand-off views from the revision's layout into build/btb_meco/views,
# committed in views/btb_meco
MECO_VIEW_SETTINGS = VIEW_BUILD=$(MECO_BUILD) VIEW_LAYOUT=$(MECO_DIR) VIEW_FUNC_SDC=$(SDC_FUNC) \
	VIEW_COMMITTED=views/btb_meco VIEW_NAME="Robin-BTB metal-only revision" VIEW_TARGET=meco-views
meco-views meco-update-views meco-check-views meco-test-check-views meco-check-endpoints: meco
	$(MAKE) $(patsubst meco-%,%,$@) $(MECO_VIEW_SETTINGS)
