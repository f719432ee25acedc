# Robin-BTB metal-only revision: the functional patch

.PHONY: meco-patch test-meco-check-bad

MECO_PATCH_DIR := $(MECO_BUILD)/patch
MECO_PATCH := $(MECO_PATCH_DIR)/patch.json
MECO_BASE_NETLIST := $(MECO_PATCH_DIR)/base.v
MECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MECO_PATCH_RUN = python3 flow/meco_patch.py --base $(MECO_BASE_NETLIST) --patched $(MECO_NETLIST) --lib-dir $(MECO_LIB_DIR)

# Write the base's final netlist without fill and taps
$(MECO_BASE_NETLIST): $(FINAL_DEF) tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	DEF=$(FINAL_DEF) NETLIST=$@ $(CHECK) tests/scan/write_netlist.tcl > $(MECO_PATCH_DIR)/base.log 2>&1 \
		|| { tail -20 $(MECO_PATCH_DIR)/base.log; exit 1; }

# Compare it with the patched RTL's netlist and write the new logic
$(MECO_PATCH): $(MECO_BASE_NETLIST) $(MECO_NETLIST) flow/meco_patch.py flow/meco_netlist.py flow/meco_map.py
	$(MECO_PATCH_RUN) --out $@ > $(MECO_PATCH_DIR)/patch.log 2>&1 || { tail -20 $(MECO_PATCH_DIR)/patch.log; rm -f $@; exit 1; }
	@grep -E "endpoints compared|nets replaced|second set" $(MECO_PATCH_DIR)/patch.log

meco-patch: $(MECO_PATCH)

# The check must reject a patch with one AND turned into an OR
MECO_CHECK_BAD := $(MECO_PATCH_DIR)/bad.json
test-meco-check-bad: $(MECO_PATCH)
	@sed '0,/"AND2x2_ASAP7_75t_L"/s//"OR2x2_ASAP7_75t_L"/' $(MECO_PATCH) > $(MECO_CHECK_BAD)
	@if cmp -s $(MECO_PATCH) $(MECO_CHECK_BAD); then echo "test-meco-check-bad: the edit did not apply"; exit 1; fi
	@if $(MECO_PATCH_RUN) --check $(MECO_CHECK_BAD) > $(MECO_PATCH_DIR)/bad.log 2>&1; then \
		tail -5 $(MECO_PATCH_DIR)/bad.log; echo "test-meco-check-bad: a changed gate passed"; exit 1; fi
	@grep "FAIL" $(MECO_PATCH_DIR)/bad.log
	@echo "test-meco-check-bad: rejected as expected"
