# Robin-BTB metal-only revision

.PHONY: meco meco-signoff meco-attempts test-meco-function-1200 test-meco-early-1200 test-meco-attempts-bad test-meco test-meco-bad test-meco-hold-bad test-meco-slew-bad meco-trial \
	meco-scan-shift test-meco-scan-shift-bad meco-vt-share meco-utilization meco-clock-report meco-clock-structure \
	meco-clock-pins meco-clock-geometry meco-views meco-update-views meco-check-views meco-test-check-views \
	meco-check-endpoints

# The patched copies and their synthesis come from eco/meco.mk, the patch
# from flow/meco_patch.mk. The layout starts from the base's final database
# and writes its own.
MECO_DIR := $(MECO_BUILD)/final
MECO_DEF := $(MECO_DIR)/$(DESIGN).def
MECO_GDS := $(MECO_DIR)/$(DESIGN).gds

# Time the metal-only stage at the flow's grade, which covers both
MECO_PERIOD := $(BTB_PERIOD)

$(MECO_DIR)/inputs.sha256: $(FINAL_DEF) $(MECO_PATCH) $(SDC_FUNC) flow/meco.tcl $(FLOW_CONFIG) FORCE
	$(call content_stamp,$(call LAYOUT_RUN,flow/meco.tcl) MECO_PERIOD=$(MECO_PERIOD))

MECO_SUMMARY := ^meco: (patch|spare|load|path|setup|hold|tie|PASS|FAIL|[0-9]+ (nets|router|cells|tie)|[0-9]+ of [0-9]+ (clock|trimmed)|changed nets)
# Map the patch onto spare cells and route the changed nets. Where the
# router leaves a violation beside a spare cell's pins, the next of at most
# three attempts leaves those cells out. The first attempt should route
# clean, so a later one is named here and fails meco-attempts.
$(MECO_DEF): $(MECO_DIR)/inputs.sha256
	@rm -f $(MECO_DIR)/avoid.txt $(MECO_DIR)/avoid_used.txt
	@for attempt in 1 2 3; do \
		echo "meco: attempt $$attempt"; \
		if BTB_PERIOD=$(MECO_PERIOD) BASE_DB=$(FINAL_DIR)/$(DESIGN).odb PATCH=$(MECO_PATCH) SDC=$(SDC_FUNC) \
				OUT_DIR=$(MECO_DIR) \
				AVOID=$(MECO_DIR)/avoid_used.txt $(call LAYOUT_RUN,flow/meco.tcl) > $(MECO_DIR)/meco.log 2>&1; then \
			grep -E "$(MECO_SUMMARY)" $(MECO_DIR)/meco.log; \
			echo "meco: routed clean on attempt $$attempt of 3" | tee $(MECO_DIR)/attempts.txt; \
			if [ $$attempt -gt 1 ]; then \
				echo "meco: first attempt not clean, $$attempt attempts, cells left out: $$(cat $(MECO_DIR)/avoid_used.txt)"; \
			fi; \
			exit 0; \
		fi; \
		grep -E "$(MECO_SUMMARY)|beside the violations" $(MECO_DIR)/meco.log; \
		if [ ! -s $(MECO_DIR)/avoid.txt ] || cmp -s $(MECO_DIR)/avoid.txt $(MECO_DIR)/avoid_used.txt; then \
			tail -5 $(MECO_DIR)/meco.log; rm -f $@; exit 1; \
		fi; \
		mv $(MECO_DIR)/avoid.txt $(MECO_DIR)/avoid_used.txt; \
		cp $(MECO_DIR)/meco.log $(MECO_DIR)/meco_attempt$$attempt.log; \
		cp $(MECO_DIR)/drc.rpt $(MECO_DIR)/drc_attempt$$attempt.rpt; \
	done; \
	rm -f $@; exit 1

# Check the attempt record that the stage left. The arguments are the
# record and the list of cells that the last attempt left out.
meco_attempts = \
	if [ ! -s $(1) ]; then echo "meco attempts: FAIL no attempt record in $(1)"; exit 1; fi; \
	attempt=$$(sed -n 's/^meco: routed clean on attempt \([1-3]\) of 3$$/\1/p' $(1)); \
	if [ -z "$$attempt" ]; then echo "meco attempts: FAIL unparsed record '$$(head -1 $(1))'"; exit 1; fi; \
	if [ "$$attempt" -ne 1 ]; then \
		echo "meco attempts: FAIL $$attempt attempts, the first left router violations beside $$(cat $(2) 2>/dev/null)"; exit 1; \
	fi; \
	echo "meco attempts: PASS routed clean on the first attempt"

meco-attempts: $(MECO_DEF)
	@$(call meco_attempts,$(MECO_DIR)/attempts.txt,$(MECO_DIR)/avoid_used.txt)

# The check must fail on a record of a second attempt, on a record that it
# cannot read and on none, and pass a first attempt
MECO_ATTEMPTS_BAD := $(MECO_BUILD)/attempts_bad
define meco_attempts_case
	@printf '$(2)' > $(MECO_ATTEMPTS_BAD)/$(1).txt
	@echo "spare_24_and2 spare_24_inv0" > $(MECO_ATTEMPTS_BAD)/avoid.txt
	@if ( $(call meco_attempts,$(MECO_ATTEMPTS_BAD)/$(1).txt,$(MECO_ATTEMPTS_BAD)/avoid.txt) ) \
			> $(MECO_ATTEMPTS_BAD)/$(1).log 2>&1; then status=0; else status=1; fi; \
		cat $(MECO_ATTEMPTS_BAD)/$(1).log; \
		grep -q "^meco attempts: $(3)" $(MECO_ATTEMPTS_BAD)/$(1).log && [ $$status -eq $(4) ] \
			|| { echo "test-meco-attempts-bad: the $(1) case did not end in $(3)"; exit 1; }
endef

test-meco-attempts-bad:
	@rm -rf $(MECO_ATTEMPTS_BAD)
	@mkdir -p $(MECO_ATTEMPTS_BAD)
	$(call meco_attempts_case,second,meco: routed clean on attempt 2 of 3\n,FAIL 2 attempts,1)
	$(call meco_attempts_case,unparsed,meco: routed clean\n,FAIL unparsed,1)
	$(call meco_attempts_case,empty,,FAIL no attempt record,1)
	$(call meco_attempts_case,first,meco: routed clean on attempt 1 of 3\n,PASS,0)
	@echo "test-meco-attempts-bad: rejected as expected"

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

# The stage must fail a layout whose hold lies below the ECO target. The
# neutral patch is routed with a target of 50 ps, far above any hold that
# the base reaches.
MECO_HOLD_BAD := $(MECO_BUILD)/meco_hold_bad
test-meco-hold-bad: $(FINAL_DEF)
	@rm -rf $(MECO_HOLD_BAD)
	@mkdir -p $(MECO_HOLD_BAD)
	@if ECO_HOLD_TARGET=50 BASE_DB=$(FINAL_DIR)/$(DESIGN).odb PATCH=tests/cases/meco_neutral.json SDC=$(SDC_FUNC) \
			OUT_DIR=$(MECO_HOLD_BAD) $(call LAYOUT_RUN,flow/meco.tcl) > $(MECO_HOLD_BAD)/meco.log 2>&1; then \
		echo "test-meco-hold-bad: the stage passed"; exit 1; \
	fi
	@grep -E "$(MECO_SUMMARY)" $(MECO_HOLD_BAD)/meco.log | grep -E "router|hold|FAIL"
	@grep "^Error: .*meco: FAIL .*the layout misses timing (setup [-0-9.]* ps, hold [-0-9.]* ps against 49.5 ps)" \
		$(MECO_HOLD_BAD)/meco.log || { echo "test-meco-hold-bad: the stage failed, but not on hold"; exit 1; }
	@echo "test-meco-hold-bad: rejected as expected"

# The stage must fail a layout with a pin over the slew limit. The neutral
# patch is routed with a limit of 1 ps on every pin.
MECO_SLEW_BAD := $(MECO_BUILD)/meco_slew_bad
test-meco-slew-bad: $(FINAL_DEF)
	@rm -rf $(MECO_SLEW_BAD)
	@mkdir -p $(MECO_SLEW_BAD)
	@if MECO_MAX_SLEW=1 BASE_DB=$(FINAL_DIR)/$(DESIGN).odb PATCH=tests/cases/meco_neutral.json SDC=$(SDC_FUNC) \
			OUT_DIR=$(MECO_SLEW_BAD) $(call LAYOUT_RUN,flow/meco.tcl) > $(MECO_SLEW_BAD)/meco.log 2>&1; then \
		echo "test-meco-slew-bad: the stage passed"; exit 1; \
	fi
	@grep -E "^meco: [0-9]+ pins over the slew limit" $(MECO_SLEW_BAD)/meco.log
	@grep "^Error: .*meco: FAIL .*[1-9][0-9]* pins over the slew limit" \
		$(MECO_SLEW_BAD)/meco.log || { echo "test-meco-slew-bad: the stage failed, but not on slew"; exit 1; }
	@echo "test-meco-slew-bad: rejected as expected"

# One attempt of the stage on a trial patch, by default every input of
# spare_24, for the run record of the tie nets. It fails where the stage
# does.
MECO_TRIAL_PATCH ?= tests/cases/meco_all_inputs.json
MECO_TRIAL := $(MECO_BUILD)/trial/$(basename $(notdir $(MECO_TRIAL_PATCH)))
meco-trial: $(FINAL_DEF)
	@rm -rf $(MECO_TRIAL)
	@mkdir -p $(MECO_TRIAL)
	@BASE_DB=$(FINAL_DIR)/$(DESIGN).odb PATCH=$(MECO_TRIAL_PATCH) SDC=$(SDC_FUNC) OUT_DIR=$(MECO_TRIAL) \
		$(call LAYOUT_RUN,flow/meco.tcl) > $(MECO_TRIAL)/meco.log 2>&1; status=$$?; \
		grep -E "$(MECO_SUMMARY)|beside the violations" $(MECO_TRIAL)/meco.log; exit $$status

# Sign-off of the metal-only revision against its own configuration
MECO_SIGNOFF_FULL := $(MECO_BUILD)/signoff/full
meco-signoff: meco meco-views
	signoff run signoff/btb_meco.toml -j $(SIGNOFF_CORES) --out $(MECO_SIGNOFF_FULL) $(SIGNOFF_ARGS)

# The revision's layout in CI: what it froze, and its placement, routing and
# slack at 1.2 GHz, which binds, and its design, bench and constraints at
# 1.2 GHz
MECO_SIGNOFF_ROUTED := $(MECO_BUILD)/signoff/routed
test-meco: meco
	signoff run signoff/btb_meco_1200.toml \
		--only frozen,placement,macros,grid,routing,parasitics,slack \
		-j $(SIGNOFF_CORES) --out $(MECO_SIGNOFF_ROUTED)

test-meco-function-1200: meco
	signoff run signoff/btb_meco_1200.toml --only lock,design,bench \
		-j $(SIGNOFF_CORES) --out $(MECO_BUILD)/signoff/function_1200

test-meco-early-1200: meco
	signoff run signoff/btb_meco_1200.toml --early $(MECO_DEF) \
		-j $(SIGNOFF_CORES) --out $(MECO_BUILD)/signoff/early_1200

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

meco-clock-geometry: meco-clock-report $(MECO_DEF) $(FINAL_DEF)
	$(call clock_geometry,$(MECO_DEF),$(MECO_DIR))

# Hand-off views from the revision's layout into build/btb_meco/views,
# committed in views/btb_meco
MECO_VIEW_SETTINGS = VIEW_BUILD=$(MECO_BUILD) VIEW_LAYOUT=$(MECO_DIR) VIEW_FUNC_SDC=$(SDC_FUNC) \
	VIEW_COMMITTED=views/btb_meco VIEW_NAME="Robin-BTB metal-only revision" VIEW_TARGET=meco-views
meco-views meco-update-views meco-check-views meco-test-check-views meco-check-endpoints: meco
	$(MAKE) $(patsubst meco-%,%,$@) $(MECO_VIEW_SETTINGS)
