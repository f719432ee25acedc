# Robin-BTB checks of the final layout

CHECKS_DEF := $(BUILD)/final/$(DESIGN).def
CHECKS_DIR := $(BUILD)/checks
SCAN_DIR := $(BUILD)/scan
SCAN_BAD := $(BUILD)/scan_bad

.PHONY: scan-shift vt-share utilization spare-reach test-scan-shift-bad test-vt-share-bad test-spare-reach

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

# Distance from every placed cell to the nearest spare module's gates and to
# the nearest spare flop, at most the reaches in the layout settings
SPARE_REACH_RUN = DEF=$(1) REACH="$$(echo 'source $(FLOW_CONFIG); puts $$spare_reach' | tclsh)" \
	FLOP_REACH="$${FLOP_REACH:-$$(echo 'source $(FLOW_CONFIG); puts $$spare_flop_cell_reach' | tclsh)}" \
	LEFS="$$(echo 'source $(FLOW_CONFIG); puts [concat $$cell_lefs $$macro_lefs]' | tclsh)" \
	$(PYTHON_EXE) flow/spare_reach.py > $(2)/spare_reach.log 2>&1

define spare_reach
	@mkdir -p $(2)
	$(call SPARE_REACH_RUN,$(1),$(2)) || { cat $(2)/spare_reach.log; exit 1; }
	@cat $(2)/spare_reach.log
endef

scan-shift: $(CHECKS_DEF)
	$(call scan_shift,$(CHECKS_DEF),$(SCAN_DIR))

vt-share: $(CHECKS_DEF)
	$(call vt_share,$(CHECKS_DEF),$(CHECKS_DIR))

utilization: $(CHECKS_DEF)
	$(call utilization,$(CHECKS_DEF),$(CHECKS_DIR))

spare-reach: $(CHECKS_DEF)
	$(call spare_reach,$(CHECKS_DEF),$(CHECKS_DIR))

# Two swapped scan hops must fail both the trace and the shift. The shift
# runs with the good netlist's lengths, so that it sees the lost flops. The
# case writes and traces its own copy of the good netlist, so that it runs
# whatever the scan shift of the layout gives.
test-scan-shift-bad: $(CHECKS_DEF)
	@rm -rf $(SCAN_BAD)
	@mkdir -p $(SCAN_BAD)/good
	@echo "test-scan-shift-bad: writing the netlist of $(CHECKS_DEF)"
	@DEF=$(CHECKS_DEF) NETLIST=$(SCAN_BAD)/good/btb.v $(CHECK) tests/scan/write_netlist.tcl \
		> $(SCAN_BAD)/good/netlist.log 2>&1 \
		|| { tail -5 $(SCAN_BAD)/good/netlist.log; echo "test-scan-shift-bad: the netlist could not be written"; exit 1; }
	@NETLIST=$(SCAN_BAD)/good/btb.v CHAIN_ARGS=$(SCAN_BAD)/good/chain.args tclsh tests/scan/trace_chains.tcl \
		> $(SCAN_BAD)/good/trace.log 2>&1 \
		|| echo "test-scan-shift-bad: the good netlist's trace failed, shifting with its lengths all the same"
	@[ -s $(SCAN_BAD)/good/chain.args ] \
		|| { tail -5 $(SCAN_BAD)/good/trace.log; echo "test-scan-shift-bad: the good netlist's trace gave no lengths"; exit 1; }
	tclsh tests/scan/swap_hops.tcl $(SCAN_BAD)/good/btb.v $(SCAN_BAD)/btb.v
	@if SCAN_NETLIST=$(SCAN_BAD)/btb.v SCAN_BUILD=$(SCAN_BAD) \
			SCAN_PLUSARGS="$$(cat $(SCAN_BAD)/good/chain.args)" tests/scan/run.sh \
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

# The layout without the gates of the module that alone reaches the most
# cells must fail the reach, and name exactly the cells that only that
# module reached. The copy keeps the DEF up to its components, which is all
# the check reads. A flop reach 0.5 um short of the farthest cell's distance
# must fail too, because no single spare flop alone reaches a cell. Both
# cases take their module and cell from a reach run of their own on the good
# layout, whose verdict does not matter here.
SPARE_REACH_BAD := $(BUILD)/spare_reach_bad
SPARE_REACH_GOOD := $(SPARE_REACH_BAD)/good
test-spare-reach: $(CHECKS_DEF)
	@rm -rf $(SPARE_REACH_BAD)
	@mkdir -p $(SPARE_REACH_GOOD)
	@echo "test-spare-reach: the reach of the good layout, for its figures"
	@$(call SPARE_REACH_RUN,$(CHECKS_DEF),$(SPARE_REACH_GOOD)) \
		|| echo "test-spare-reach: the good layout fails its reach, which this case does not judge"
	@set -- $$(sed -n 's/^spare reach: \(spare_[0-9]*\) alone reaches \([0-9]*\) cells.*/\1 \2/p' \
		$(SPARE_REACH_GOOD)/spare_reach.log); \
	if [ $$# -ne 2 ] || [ "$$2" -eq 0 ]; then \
		echo "test-spare-reach: no module alone reaches a cell"; exit 1; fi; \
	echo "test-spare-reach: removing $$1, which alone reaches $$2 cells"; \
	awk -v prefix="$$1_" '/^END COMPONENTS/ { print; print "END DESIGN"; exit } \
		!($$1 == "-" && index($$2, prefix) == 1 && $$2 !~ /_flop[0-9]+$$/)' $(CHECKS_DEF) > $(SPARE_REACH_BAD)/btb.def; \
	if $(call SPARE_REACH_RUN,$(SPARE_REACH_BAD)/btb.def,$(SPARE_REACH_BAD)); then \
		cat $(SPARE_REACH_BAD)/spare_reach.log; echo "test-spare-reach: a layout without $$1 passed"; exit 1; \
	elif ! grep -q "^spare reach: FAIL $$2 cells lie beyond .* of every module$$" $(SPARE_REACH_BAD)/spare_reach.log; then \
		cat $(SPARE_REACH_BAD)/spare_reach.log; \
		echo "test-spare-reach: the check did not name the $$2 cells that only $$1 reached"; exit 1; \
	else \
		grep -E "^spare reach: [0-9]+ modules|^  " $(SPARE_REACH_BAD)/spare_reach.log | head -4; \
		grep "^spare reach: FAIL" $(SPARE_REACH_BAD)/spare_reach.log; \
		echo "test-spare-reach: rejected as expected"; \
	fi
	@set -- $$(sed -n 's/^spare reach: farthest cell \(.*\) at \([0-9.]*\) um from spare_[0-9]*_flop[0-9]*$$/\1 \2/p' \
		$(SPARE_REACH_GOOD)/spare_reach.log); \
	if [ $$# -ne 2 ]; then echo "test-spare-reach: no farthest cell from a spare flop"; exit 1; fi; \
	short=$$(awk -v far=$$2 'BEGIN { printf "%.1f", far - 0.5 }'); \
	mkdir -p $(SPARE_REACH_BAD)/flops; \
	echo "test-spare-reach: flop reach $$short um, short of $$1 at $$2 um"; \
	if FLOP_REACH=$$short $(call SPARE_REACH_RUN,$(CHECKS_DEF),$(SPARE_REACH_BAD)/flops); then \
		cat $(SPARE_REACH_BAD)/flops/spare_reach.log; echo "test-spare-reach: a flop reach of $$short um passed"; exit 1; \
	elif ! grep -qF "  $$1 lies " $(SPARE_REACH_BAD)/flops/spare_reach.log; then \
		cat $(SPARE_REACH_BAD)/flops/spare_reach.log; echo "test-spare-reach: the check did not name $$1"; exit 1; \
	else \
		grep "^spare reach: FAIL .* spare flop$$" $(SPARE_REACH_BAD)/flops/spare_reach.log; \
		echo "test-spare-reach: rejected as expected"; \
	fi
