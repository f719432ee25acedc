# Robin-BTB ECO revision

.PHONY: eco eco-signoff test-eco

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
	@grep -E "^eco: (base|moved pins|final) (setup|update|predict)|^eco: [0-9]+ (update|cells|changed)" $(ECO_DIR)/eco.log

$(ECO_GDS): $(ECO_DEF) flow/gds_merge.py
	DEF=$(ECO_DEF) VIEWS=$(ECO_DIR)/views.txt GDS=$@ \
		$(PYTHON_EXE) flow/gds_merge.py > $(ECO_DIR)/gds_merge.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/gds_merge.log; exit 1; }
	@grep -E "^gds merge: (black|wrote)" $(ECO_DIR)/gds_merge.log

eco: $(ECO_GDS)

# Sign-off of the ECO revision against its own configuration
ECO_SIGNOFF_FULL := $(ECO_BUILD)/signoff/full
eco-signoff: eco
	signoff run signoff/btb_eco.toml -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_FULL) $(SIGNOFF_ARGS)

# The ECO's layout in CI: what it froze, and its placement, routing and slack
ECO_SIGNOFF_ROUTED := $(ECO_BUILD)/signoff/routed
test-eco: eco
	signoff run signoff/btb_eco.toml \
		--only frozen,placement,macros,grid,routing,parasitics,slack \
		-j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_ROUTED)
