# Robin-BTB surviving mutants

# Mutants of the update queue that the testbench does not catch, and one
# that it catches for the bad case. Each is a patch of rtl/ in tests/mutants.
MUTANT_SURVIVORS := 95 99 106
MUTANT_CAUGHT := 103
MUTANT_BUILD := $(BUILD)/mutants
MUTANT_NETLIST = $(MUTANT_BUILD)/$(1)/synth/$(DESIGN).v

.PHONY: mutant-equiv test-mutant-equiv-bad
.PRECIOUS: $(MUTANT_BUILD)/%/inputs.sha256 $(MUTANT_BUILD)/%/synth/$(DESIGN).v

# Patch a copy of the RTL, refusing fuzz, and synthesize it with the base's
# script and constraints
$(MUTANT_BUILD)/%/inputs.sha256: tests/mutants/mutant_%.patch $(RTL) $(SDC_FUNC) tools/synth.tcl FORCE
	$(call content_stamp,mutant)

$(MUTANT_BUILD)/%/synth/$(DESIGN).v: $(MUTANT_BUILD)/%/inputs.sha256
	@rm -rf $(MUTANT_BUILD)/$*/rtl
	@cp -r rtl $(MUTANT_BUILD)/$*/
	@echo "mutant $*: applying tests/mutants/mutant_$*.patch"
	@patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
		-d $(MUTANT_BUILD)/$* < tests/mutants/mutant_$*.patch > $(MUTANT_BUILD)/$*/patch.log 2>&1 \
		|| { cat $(MUTANT_BUILD)/$*/patch.log; echo "mutant $*: the patch does not apply cleanly"; exit 1; }
	@echo "mutant $*: synthesis"
	@$(call SYNTH_RUN,$(MUTANT_BUILD)/$*/synth,$(SDC_FUNC),$(patsubst rtl/%,$(MUTANT_BUILD)/$*/rtl/%,$(RTL))) \
		> $(MUTANT_BUILD)/$*/synth.log 2>&1 || { tail -20 $(MUTANT_BUILD)/$*/synth.log; exit 1; }

# Prove each survivor's netlist against the RTL. Exit 0 of the equivalence
# check is a proof, 1 a difference with its counterexample, and 2 no answer
# within the budget, which fails here like any other end.
mutant-equiv: $(foreach number,$(MUTANT_SURVIVORS),$(call MUTANT_NETLIST,$(number)))
	@status=0; \
	for number in $(MUTANT_SURVIVORS); do \
		dir=$(MUTANT_BUILD)/$$number; \
		echo "mutant $$number: running the equivalence check"; \
		start=$$(date +%s); \
		$(EQUIV_MUTANT_RUN) $$dir/synth/$(DESIGN).v $$dir/synth/stages $$dir/eq > $$dir/eq.log 2>&1; \
		code=$$?; \
		seconds=$$(($$(date +%s) - start)); \
		case $$code in \
			0) echo "mutant $$number: equivalent ($$seconds s)" ;; \
			1) grep "^equiv trace:" $$dir/eq.log; \
			   echo "mutant $$number: differs, counterexample in $$dir/eq/counterexample.txt ($$seconds s)" ;; \
			2) grep "^equiv: verdict" $$dir/eq.log; \
			   echo "mutant $$number: undecided within $(EQUIV_WALL) s ($$seconds s)"; status=1 ;; \
			*) tail -5 $$dir/eq.log; \
			   echo "mutant $$number: the equivalence check could not run (exit $$code)"; status=1 ;; \
		esac; \
	done; \
	exit $$status

# The caught mutant must end in a difference (exit 1) with a counterexample,
# not in a pass or in no answer
test-mutant-equiv-bad: $(call MUTANT_NETLIST,$(MUTANT_CAUGHT))
	@dir=$(MUTANT_BUILD)/$(MUTANT_CAUGHT); \
	echo "test-mutant-equiv-bad: running the equivalence check on mutant $(MUTANT_CAUGHT)"; \
	$(EQUIV_MUTANT_RUN) $$dir/synth/$(DESIGN).v $$dir/synth/stages $$dir/eq > $$dir/eq.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
		cat $$dir/eq.log; echo "test-mutant-equiv-bad: mutant $(MUTANT_CAUGHT) passed"; exit 1; \
	elif [ $$status -ne 1 ] || ! grep -q "^equiv: verdict NOT-EQUIVALENT" $$dir/eq.log \
			|| ! [ -s $$dir/eq/counterexample.txt ]; then \
		cat $$dir/eq.log; echo "test-mutant-equiv-bad: exit $$status, not a difference with a counterexample"; exit 1; \
	else \
		grep "^equiv: verdict\|^equiv trace: differs" $$dir/eq.log; \
		echo "test-mutant-equiv-bad: rejected as expected"; \
	fi

# Functional proofs of the survivors on the RTL, with scan_en low and the
# clock gates read as enables. The queue runs from a reset with its banks
# and the configuration unit around it (tests/mutants/proof). A trigger
# case proves that the mutated register never takes another value than in
# the RTL, and a miter case compares what the banks and the top read of
# the RTL and of the mutant. Each case must end as the record has it, and
# no answer within MUTANT_PROOF_WALL fails.
MUTANT_PROOF_BUILD := $(BUILD)/mutants/proof
MUTANT_PROOF_WALL := 3600
MUTANT_PROOFS := trigger-95:proved trigger-106:proved miter-99:proved
MUTANT_PROOF_RUN = MUTANT_PROOF_BUILD=$(abspath $(MUTANT_PROOF_BUILD)) MUTANT_PROOF_WALL=$(MUTANT_PROOF_WALL) \
	tests/mutants/proof/run.sh

.PHONY: mutant-proof test-mutant-proof-bad

mutant-proof:
	@status=0; \
	for proof in $(MUTANT_PROOFS); do \
		$(MUTANT_PROOF_RUN) $${proof%%:*} $${proof##*:} || status=1; \
	done; \
	exit $$status

# The miter must find the difference of mutant 103, which the testbench
# catches
test-mutant-proof-bad:
	@$(MUTANT_PROOF_RUN) miter-$(MUTANT_CAUGHT) fails
