# Robin-BTB timing of the base layout with the ECO port budgets

SDC_ECO_BUDGETS := constraints/btb_eco_budgets.sdc
ECO_TRIAL_DIR := $(BUILD)/eco_trial

.PHONY: eco-budget-trial

# Time the final layout with the base budgets, then with the ECO's
eco-budget-trial: $(FINAL_DEF) $(SDC_FUNC) $(SDC_ECO_BUDGETS) flow/eco_budget_trial.tcl $(FLOW_CONFIG)
	@mkdir -p $(ECO_TRIAL_DIR)/base $(ECO_TRIAL_DIR)/eco
	LAYOUT_DB=$(FINAL_DIR)/$(DESIGN).odb SDC=$(SDC_FUNC) OUT_DIR=$(ECO_TRIAL_DIR)/base \
		$(call LAYOUT_RUN,flow/eco_budget_trial.tcl) > $(ECO_TRIAL_DIR)/base/trial.log 2>&1 \
		|| { tail -20 $(ECO_TRIAL_DIR)/base/trial.log; exit 1; }
	LAYOUT_DB=$(FINAL_DIR)/$(DESIGN).odb SDC=$(SDC_ECO_BUDGETS) OUT_DIR=$(ECO_TRIAL_DIR)/eco \
		$(call LAYOUT_RUN,flow/eco_budget_trial.tcl) > $(ECO_TRIAL_DIR)/eco/trial.log 2>&1 \
		|| { tail -20 $(ECO_TRIAL_DIR)/eco/trial.log; exit 1; }
	@grep -E "^eco trial: [^ ]+ (in|out|setup)" $(ECO_TRIAL_DIR)/base/trial.log $(ECO_TRIAL_DIR)/eco/trial.log
