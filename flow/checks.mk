# Robin-BTB checks of the final layout

CHECKS_DEF := $(BUILD)/final/$(DESIGN).def
CHECKS_DIR := $(BUILD)/checks
SCAN_DIR := $(BUILD)/scan
SCAN_BAD := $(BUILD)/scan_bad

.PHONY: scan-shift vt-share utilization test-scan-shift-bad test-vt-share-bad

# Each check takes a layout's DEF and the folder for its logs, so that the
# ECO revision runs the same recipes on its own layout

# Shift patterns through every scan chain of the layout's netlist
define scan_shift
	SCAN_DEF=$(1) SCAN_BUILD=$(2) CHECK="$(CHECK)" tests/scan/run.sh
endef

# SLVT share of the standard cells, at most 25%
define vt_share
	@mkdir -p $(2)
	DEF=$(1) $(CHECK) flow/vt_share.tcl > $(2)/vt_share.log 2>&1 \
		|| { tail -3 $(2)/vt_share.log; exit 1; }
	@grep "^vt share" $(2)/vt_share.log
endef

# Placed utilization against the starting target
define utilization
	@mkdir -p $(2)
	DEF=$(1) $(CHECK) flow/utilization.tcl > $(2)/utilization.log 2>&1 \
		|| { tail -3 $(2)/utilization.log; exit 1; }
	@grep "^utilization" $(2)/utilization.log
endef

scan-shift: $(CHECKS_DEF)
	$(call scan_shift,$(CHECKS_DEF),$(SCAN_DIR))

vt-share: $(CHECKS_DEF)
	$(call vt_share,$(CHECKS_DEF),$(CHECKS_DIR))

utilization: $(CHECKS_DEF)
	$(call utilization,$(CHECKS_DEF),$(CHECKS_DIR))

# Two swapped scan hops must fail both the trace and the shift. The shift
# runs with the good netlist's lengths, so that it sees the lost flops.
test-scan-shift-bad: scan-shift
	@rm -rf $(SCAN_BAD)
	@mkdir -p $(SCAN_BAD)
	tclsh tests/scan/swap_hops.tcl $(SCAN_DIR)/btb.v $(SCAN_BAD)/btb.v
	@if SCAN_NETLIST=$(SCAN_BAD)/btb.v SCAN_BUILD=$(SCAN_BAD) \
			SCAN_PLUSARGS="$$(cat $(SCAN_DIR)/chain.args)" tests/scan/run.sh \
			> $(SCAN_BAD).log 2>&1; then \
		cat $(SCAN_BAD).log; echo "test-scan-shift-bad: two swapped hops passed"; exit 1; \
	elif ! grep -q "^scan trace: FAIL" $(SCAN_BAD).log || \
			! grep -q "^scan shift: .* chains failed" $(SCAN_BAD).log; then \
		cat $(SCAN_BAD).log; echo "test-scan-shift-bad: the trace or the shift missed the swap"; exit 1; \
	else \
		grep -E "^scan (trace: FAIL|shift: .*, [1-9][0-9]* mismatches|shift: .* chains failed)" \
			$(SCAN_BAD).log; \
		echo "test-scan-shift-bad: rejected as expected"; \
	fi

# A limit of 1% must fail the SLVT share
test-vt-share-bad: $(CHECKS_DEF)
	@mkdir -p $(CHECKS_DIR)
	@if DEF=$(CHECKS_DEF) VT_SHARE_LIMIT=1 $(CHECK) flow/vt_share.tcl \
			> $(CHECKS_DIR)/vt_share_bad.log 2>&1; then \
		grep "^vt share" $(CHECKS_DIR)/vt_share_bad.log; \
		echo "test-vt-share-bad: a limit of 1% passed"; exit 1; \
	else \
		grep "^vt share: FAIL" $(CHECKS_DIR)/vt_share_bad.log; \
		echo "test-vt-share-bad: rejected as expected"; \
	fi
