# Robin-BTB metal-only revision: patched sources, synthesis and testbench

.PHONY: meco-src test-meco-src-bad meco-synth meco-bench

MECO_BUILD := $(BUILD)_meco
MECO_SRC := $(MECO_BUILD)/src
MECO_PATCHES := eco/meco/rtl.patch eco/meco/model.patch eco/meco/tb.patch
MECO_CELL_MODELS := $(sort $(wildcard tb/cells/*.v))
MECO_RTL := $(patsubst rtl/%,$(MECO_SRC)/rtl/%,$(RTL))
MECO_MODEL := $(MECO_SRC)/model/btb_model.sv
MECO_TB := $(MECO_SRC)/tb/btb_tb.sv
MECO_CELLS := $(patsubst tb/cells/%,$(MECO_SRC)/tb/cells/%,$(MECO_CELL_MODELS))
MECO_SOURCES := $(MECO_RTL) $(MECO_MODEL) $(MECO_TB) $(MECO_CELLS)

# Patched copies of the locked sources
$(MECO_SRC)/inputs.sha256: $(RTL) model/btb_model.sv tb/btb_tb.sv $(MECO_CELL_MODELS) $(MECO_PATCHES) FORCE
	$(call content_stamp,patch -p1 --fuzz=0 --forward)

# Apply patches in order to the copies in a folder, refusing fuzz, because a
# hunk placed by fuzz may land on the wrong line. The arguments are the
# folder and the patches.
meco_patch = : > $(1)/patch.log; \
	for patch in $(2); do \
		echo "meco: applying $$patch"; \
		patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
			-d $(1) < $$patch >> $(1)/patch.log 2>&1 || { \
			cat $(1)/patch.log; echo "meco: $$patch does not apply cleanly"; exit 1; }; \
	done

# Patch fresh copies, so that a patch that fails leaves the last good copies
# in place
$(MECO_SOURCES) &: $(MECO_SRC)/inputs.sha256
	@rm -rf $(MECO_SRC)/next
	@mkdir -p $(MECO_SRC)/next/model $(MECO_SRC)/next/tb/cells
	@cp -r rtl $(MECO_SRC)/next/
	@cp model/btb_model.sv $(MECO_SRC)/next/model/
	@cp tb/btb_tb.sv $(MECO_SRC)/next/tb/
	@cp $(MECO_CELL_MODELS) $(MECO_SRC)/next/tb/cells/
	@$(call meco_patch,$(MECO_SRC)/next,$(MECO_PATCHES))
	@rm -rf $(MECO_SRC)/rtl $(MECO_SRC)/model $(MECO_SRC)/tb
	@mv $(MECO_SRC)/next/rtl $(MECO_SRC)/next/model $(MECO_SRC)/next/tb $(MECO_SRC)/next/patch.log $(MECO_SRC)/
	@rm -rf $(MECO_SRC)/next
	@touch $(MECO_SOURCES)

meco-src: $(MECO_SOURCES)

# A hunk whose first context line no longer matches must fail, even though
# the default fuzz would place it
MECO_PATCH_BAD := $(MECO_BUILD)/patch_bad
test-meco-src-bad:
	@rm -rf $(MECO_PATCH_BAD)
	@mkdir -p $(MECO_PATCH_BAD)/case
	@cp -r rtl $(MECO_PATCH_BAD)/case/
	@sed '0,/^     wire       cfg_port;$$/s//     wire       cfg_port_moved;/' eco/meco/rtl.patch \
		> $(MECO_PATCH_BAD)/rtl.patch
	@if cmp -s eco/meco/rtl.patch $(MECO_PATCH_BAD)/rtl.patch; then \
		echo "test-meco-src-bad: the edit did not apply"; exit 1; fi
	@if patch -p1 --dry-run --batch -d $(MECO_PATCH_BAD)/case < $(MECO_PATCH_BAD)/rtl.patch \
			> $(MECO_PATCH_BAD)/fuzz.log 2>&1 && grep -q "with fuzz" $(MECO_PATCH_BAD)/fuzz.log; then :; else \
		cat $(MECO_PATCH_BAD)/fuzz.log; echo "test-meco-src-bad: the bad patch does not apply with fuzz"; exit 1; fi
	@if ( $(call meco_patch,$(MECO_PATCH_BAD)/case,$(MECO_PATCH_BAD)/rtl.patch) ) \
			> $(MECO_PATCH_BAD).log 2>&1; then \
		cat $(MECO_PATCH_BAD).log; echo "test-meco-src-bad: a patch that needs fuzz was applied"; exit 1; \
	else \
		grep "does not apply cleanly" $(MECO_PATCH_BAD).log; echo "test-meco-src-bad: rejected as expected"; \
	fi

# Synthesis of the patched RTL, with the base's script and constraints
MECO_SYNTH_DIR := $(MECO_BUILD)/synth
MECO_NETLIST := $(MECO_SYNTH_DIR)/$(DESIGN).v

$(MECO_SYNTH_DIR)/inputs.sha256: $(MECO_RTL) $(SDC_FUNC) tools/synth.tcl FORCE
	$(call content_stamp,$(call SYNTH_RUN,DIR,SDC,RTL))

$(MECO_NETLIST): $(MECO_SYNTH_DIR)/inputs.sha256
	$(call SYNTH_RUN,$(MECO_SYNTH_DIR),$(SDC_FUNC),$(MECO_RTL)) > $(MECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(MECO_SYNTH_DIR)/synth.log; exit 1; }
	@$(call SYNTH_SUMMARY,$(MECO_SYNTH_DIR)/synth.log)

meco-synth: $(MECO_NETLIST)

# The patched testbench on the patched RTL: every base run, the port-off
# test, and the joined run that design_meco.json holds to stay within twelve
# runs. The simulator's compiler runs its own make with -j 4.
MECO_BENCH_MORE := +test=portoff +test=rules,split

meco-bench: $(MECO_SOURCES)
	MAKEFLAGS= BENCH_RTL=$(MECO_SRC)/rtl BENCH_MODEL=$(MECO_MODEL) BENCH_TB=$(MECO_TB) \
		BENCH_CELLS=$(MECO_SRC)/tb/cells BENCH_BUILD=$(MECO_BUILD)/bench \
		BENCH_MORE="$(MECO_BENCH_MORE)" tests/bench/run.sh
