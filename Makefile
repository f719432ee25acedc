# Robin-BTB build

DESIGN := btb
BUILD := build/$(DESIGN)
RTL := $(sort $(wildcard rtl/*.v))
SDC_FUNC := constraints/btb_func.sdc
SDC_SHIFT := constraints/btb_shift.sdc

# The layout stages repair to the ECO revision's port budgets, which are the
# base's with longer prediction and update delays. The base must keep every
# port group positive under them, and at 1.2 GHz the prediction ready input
# of port 0 missed by 22.9 ps when the base was built to its own budgets.
SDC_LAYOUT := constraints/btb_eco_budgets.sdc

# The grade that the layout is built to: the functional constraints take
# the period in ps from BTB_PERIOD. One layout serves both grades, so the
# flow implements to the faster one, 1.2 GHz, and the sign-off
# configurations time it at 833.33 and at 909.09 ps.
BTB_PERIOD_1100 := 909.09
BTB_PERIOD_1200 := 833.33
BTB_PERIOD := $(BTB_PERIOD_1200)
export BTB_PERIOD
FLOW_CONFIG := flow/config.tcl
THREADS := 4
export THREADS
SIGNOFF_CORES := 8

# A picture needs no display
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit
CHECK := openroad -no_init -threads $(THREADS) -exit

include tools/tools.mk

.PHONY: all synth floorplan place picture test test-signoff-chain test-flow-chain test-function test-units fourstate \
	test-fourstate-bad test-floorplan test-floorplan-final test-scan-enable-tree test-bad-case test-early test-early-1200 test-function-1200 test-routed \
	signoff signoff-runs own-checks test-own-checks-bad release clean FORCE
.DELETE_ON_ERROR:

all: place

# Each stage keeps a hash of its inputs' contents and runs again only when
# that hash changes, so a touched but unchanged file costs nothing. The new
# hash goes to a file of the shell's own, because the own checks run several
# makes side by side in one build folder. The grade's period counts as an
# input, since the constraints read it from the environment.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; echo 'BTB_PERIOD=$(BTB_PERIOD)'; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$(@D): inputs changed"; fi
endef

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/inputs.sha256: $(RTL) $(SDC_FUNC) tools/synth.tcl FORCE
	$(call content_stamp,$(call SYNTH_RUN,DIR,SDC,RTL))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call SYNTH_RUN,$(SYNTH_DIR),$(SDC_FUNC),$(RTL)) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(call SYNTH_SUMMARY,$(SYNTH_DIR)/synth.log)

synth: $(SYNTH_NETLIST)

# Floorplan, scan swap and power grid
FLOORPLAN_DIR := $(BUILD)/floorplan
FLOORPLAN_DB := $(FLOORPLAN_DIR)/$(DESIGN).odb
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(FLOW_CONFIG)

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) FORCE
	$(call content_stamp,$(call LAYOUT_RUN,flow/floorplan.tcl))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256
	NETLIST=$(SYNTH_NETLIST) OUT_DIR=$(FLOORPLAN_DIR) \
		$(call LAYOUT_RUN,flow/floorplan.tcl) > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
		|| { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep -E "^floorplan: (cells|core)|^scan swap" $(FLOORPLAN_DIR)/floorplan.log

floorplan: $(FLOORPLAN_DB)

# Global placement, scan stitching, legalization and repair
PLACE_DIR := $(BUILD)/place
PLACE_DB := $(PLACE_DIR)/$(DESIGN).odb
PLACE_SCRIPTS := flow/place.tcl flow/spares.tcl flow/spare_flops.tcl flow/scan_stitch.tcl $(FLOW_CONFIG)

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DB) $(SDC_FUNC) $(SDC_LAYOUT) $(PLACE_SCRIPTS) FORCE
	$(call content_stamp,$(call LAYOUT_RUN,flow/place.tcl))

$(PLACE_DB): $(PLACE_DIR)/inputs.sha256
	FLOORPLAN_DB=$(FLOORPLAN_DB) SDC=$(SDC_LAYOUT) OUT_DIR=$(PLACE_DIR) \
		$(call LAYOUT_RUN,flow/place.tcl) > $(PLACE_DIR)/place.log 2>&1 \
		|| { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@grep -E "^scan stitch|^worst slack|^tns|^Design area|^place:|^congestion" $(PLACE_DIR)/place.log

place: $(PLACE_DB)

# Draw the cells at 0.12 um a pixel, then shrink the picture for the records
$(PLACE_DIR)/$(DESIGN).png: $(PLACE_DB) flow/image.tcl
	DEF=$(PLACE_DIR)/$(DESIGN).def IMAGE=$(PLACE_DIR)/$(DESIGN)_full.png RESOLUTION=0.12 \
		$(PICTURE) flow/image.tcl > $(PLACE_DIR)/picture.log 2>&1
	convert $(PLACE_DIR)/$(DESIGN)_full.png -resize 1200x -colors 64 $@

picture: $(PLACE_DIR)/$(DESIGN).png

# Clock tree, routing, fill and GDS
include flow/backend.mk

# Own checks of the final layout: scan shift, SLVT share, utilization
include flow/checks.mk

# The base layout timed with the ECO revision's port budgets
include flow/eco_trial.mk

# Hand-off views of the final layout
include flow/views.mk

# ECO revision on the final layout
include flow/eco.mk

# Metal-only revision: the patched copies and their synthesis, the patch
# that the comparison with the base's final netlist gives, and the layout on
# the base's final layout
include eco/meco.mk
include flow/meco_patch.mk
include flow/meco.mk

# Equivalence of the synthesized and the last netlist with the RTL
include tools/equiv.mk

# Equivalence of the surviving mutants with the RTL
include tests/mutants/mutants.mk

# Sign-off of the three revisions at both grades: the sign-off command on
# the base's final layout, on the ECO's and on the metal-only revision's,
# each at 1.1 and at 1.2 GHz, and the project's own checks of what the
# command does not measure on each. Both decide the exit status, and a row
# of signoff/pending leaves the design open.
SIGNOFF_FULL := $(BUILD)/signoff/full
SIGNOFF_ARGS :=
signoff: final views eco-views meco-views
	@status=0; \
	$(MAKE) -k -j 2 signoff-runs own-checks || status=1; \
	rows=$$(grep -cvE '^[[:space:]]*(#|$$)' signoff/pending); \
	if [ $$rows -ne 0 ]; then echo "make signoff: OPEN, rows in signoff/pending: $$rows"; fi; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL, see the verdicts above"; \
	elif [ $$rows -eq 0 ]; then echo "make signoff: nothing open"; fi; \
	exit $$status

# The sign-off command on each configuration, one after the other, each
# into build/REVISION/signoff/ with the grade in the folder's name
SIGNOFF_CONFIGS := btb btb_1200 btb_eco btb_eco_1200 btb_meco btb_meco_1200
signoff_dir = build/$(subst _1200,,$(1))/signoff/$(2)$(if $(findstring _1200,$(1)),_1200)
signoff-runs:
	@status=0; \
	$(foreach config,$(SIGNOFF_CONFIGS),signoff run signoff/$(config).toml -j $(SIGNOFF_CORES) \
		--out $(call signoff_dir,$(config),full) $(SIGNOFF_ARGS) || status=1;) \
	exit $$status

# The own checks of flow/own_checks.tsv and their bad cases, three at a time
# beside the sign-off command, judged against signoff/pending. The layouts
# and views are made first by this make alone, because each check runs a
# make of its own, and those would otherwise build the same stages side by
# side in one folder.
OWN_CHECKS_RUN = $(PYTHON_EXE) flow/own_checks.py
own-checks: final views eco-views meco-views
	$(OWN_CHECKS_RUN) --make "$(MAKE)" --jobs 3 --logs $(BUILD)/own_checks flow/own_checks.tsv signoff/pending

# The judge of the own checks must keep a listed miss open and fail every
# other miss, on stand-in checks
test-own-checks-bad:
	tests/own_checks/run.sh

# Release: the sign-off command with the release bars on every
# configuration, after make signoff. The command compares the figures with
# the record in runs/signoff.csv and takes no --record with --release.
RELEASE_CONFIGS := $(SIGNOFF_CONFIGS)
release:
	@status=0; \
	$(foreach config,$(RELEASE_CONFIGS),signoff run signoff/$(config).toml --release -j $(SIGNOFF_CORES) \
		--out $(call signoff_dir,$(config),release) || status=1;) \
	exit $$status

# Tests of CI, in two chains side by side. The sign-off command's runs go
# one at a time with SIGNOFF_CORES each, and the flow and the other tests run
# beside them on THREADS, so that 12 cores at most are in use. Each chain
# keeps the order that fails earliest, and the first failure in either stops
# the run. The chains need GNU Make 4.4 or later for .WAIT.
test:
	$(MAKE) -j 2 --output-sync=target test-signoff-chain test-flow-chain

# Sign-off of the RTL and bench, then of the placed, the routed and the two
# ECO layouts. The routed layouts are timed at 1.2 GHz, which binds, since
# the port budgets are the same in ps at both grades.
test-signoff-chain: test-function .WAIT test-function-1200 .WAIT test-early .WAIT test-early-1200 .WAIT test-routed \
	.WAIT test-eco .WAIT test-eco-early-1200 .WAIT test-meco .WAIT test-meco-function-1200 .WAIT test-meco-early-1200

# The layout that the sign-off chain waits for, then the unit benches, the
# four-state runs and the equivalence proofs
test-flow-chain: place .WAIT test-floorplan .WAIT test-bad-case .WAIT test-own-checks-bad .WAIT final \
	.WAIT test-floorplan-final .WAIT test-scan-enable-tree .WAIT spare-reach .WAIT test-spare-reach .WAIT eco \
	.WAIT meco .WAIT test-meco-bad .WAIT test-meco-src-bad .WAIT test-meco-check-bad \
	.WAIT test-units .WAIT fourstate .WAIT test-fourstate-bad \
	.WAIT equiv-synth .WAIT equiv .WAIT eco-equiv .WAIT meco-equiv .WAIT test-equiv-bad

# Sign-off of the RTL and testbench: lock, design, bench, coverage, mutants
SIGNOFF_FUNCTION := $(BUILD)/signoff/function
test-function:
	signoff run signoff/btb.toml --only lock,design,bench,coverage,mutants \
		-j $(SIGNOFF_CORES) --out $(SIGNOFF_FUNCTION)

# The bench at the 1.2 GHz period. The ECO revision's configuration at
# 1.2 GHz has the same design and bench as the base's, so it is not run
# twice.
SIGNOFF_FUNCTION_1200 := $(BUILD)/signoff/function_1200
test-function-1200:
	signoff run signoff/btb_1200.toml --only lock,design,bench \
		-j $(SIGNOFF_CORES) --out $(SIGNOFF_FUNCTION_1200)

# Unit benches and the two-bank build of the testbench. Their compiler runs
# its own make with -j 4, so it must not share the job slots of the chains.
test-units:
	MAKEFLAGS= tests/merge/run.sh
	MAKEFLAGS= tests/lookup/run.sh
	MAKEFLAGS= tests/queue/run.sh
	MAKEFLAGS= tests/smoke/run.sh
	MAKEFLAGS= tests/bench/run_banks2.sh

# Four-state runs after reset at both bank counts
fourstate:
	tools/fourstate.sh 4
	tools/fourstate.sh 2

# The four-state run must catch a control register that lost its reset
FOURSTATE_BAD := $(BUILD)/fourstate_bad
test-fourstate-bad:
	@rm -rf $(FOURSTATE_BAD)
	@mkdir -p $(FOURSTATE_BAD)
	@cp rtl/*.v $(FOURSTATE_BAD)/
	@sed -i -f tests/cases/fourstate_lost_reset.sed $(FOURSTATE_BAD)/btb_response_buffer.v
	@if cmp -s rtl/btb_response_buffer.v $(FOURSTATE_BAD)/btb_response_buffer.v; then \
		echo "test-fourstate-bad: the edit did not apply"; exit 1; fi
	@if FOURSTATE_OUT=$(FOURSTATE_BAD)/run tools/fourstate.sh 4 $(FOURSTATE_BAD) > $(FOURSTATE_BAD).log 2>&1; then \
		cat $(FOURSTATE_BAD).log; echo "test-fourstate-bad: a lost reset passed"; exit 1; \
	else \
		grep "FAIL" $(FOURSTATE_BAD).log | head -3; echo "test-fourstate-bad: rejected as expected"; \
	fi

# Checks of the placed design against the floorplan and scan targets, and of
# the final layout, whose chains were ordered again after the clock tree
SCAN_EN_TREE := $(PLACE_DIR)/scan_en_tree.tsv
test-floorplan: $(PLACE_DB)
	DEF=$(PLACE_DIR)/$(DESIGN).def SCAN_EN_TREE=$(SCAN_EN_TREE) $(CHECK) flow/check_floorplan.tcl

test-floorplan-final: $(FINAL_DEF)
	DEF=$(FINAL_DEF) SCAN_EN_TREE=$(SCAN_EN_TREE) $(CHECK) flow/check_floorplan.tcl

# The final layout with one buffer of the scan_en tree resized must fail the
# tree's comparison with what the tree step built
SCAN_EN_TREE_BAD := $(BUILD)/scan_en_tree_bad
test-scan-enable-tree: $(FINAL_DEF)
	@rm -rf $(SCAN_EN_TREE_BAD)
	@mkdir -p $(SCAN_EN_TREE_BAD)
	@set -- $$(awk -F '\t' 'NR == 2 {print $$1, $$2}' $(SCAN_EN_TREE)); \
	if [ $$# -ne 2 ]; then echo "test-scan-enable-tree: no second buffer in $(SCAN_EN_TREE)"; exit 1; fi; \
	other=BUFx2_ASAP7_75t_L; [ "$$2" = "$$other" ] && other=BUFx3_ASAP7_75t_L; \
	echo "test-scan-enable-tree: $$1 resized from $$2 to $$other"; \
	awk -v cell="$$1" -v from="$$2" -v to="$$other" '$$1 == "-" && $$2 == cell && $$3 == from {$$3 = to; done = 1} \
		{print} END {exit !done}' $(FINAL_DEF) > $(SCAN_EN_TREE_BAD)/$(DESIGN).def \
		|| { echo "test-scan-enable-tree: $$1 not found in the DEF"; exit 1; }; \
	if DEF=$(SCAN_EN_TREE_BAD)/$(DESIGN).def SCAN_EN_TREE=$(SCAN_EN_TREE) $(CHECK) flow/check_floorplan.tcl \
			> $(SCAN_EN_TREE_BAD)/check.log 2>&1; then \
		echo "test-scan-enable-tree: a resized tree buffer passed"; exit 1; \
	fi; \
	grep -A1 "^FAIL scan.enable_tree" $(SCAN_EN_TREE_BAD)/check.log >/dev/null \
		|| { tail -5 $(SCAN_EN_TREE_BAD)/check.log; echo "test-scan-enable-tree: failed, but not on the tree"; exit 1; }; \
	grep -B6 "^FAIL scan.enable_tree" $(SCAN_EN_TREE_BAD)/check.log | grep "  .*$$1" | head -2; \
	grep "^FAIL scan.enable_tree" $(SCAN_EN_TREE_BAD)/check.log; \
	echo "test-scan-enable-tree: rejected as expected"

# The check must reject a layout that breaks its rules
test-bad-case:
	sh tests/cases/floorplan_bad/run.sh

# The routed layout: macros, supplies, routing and slack. A miss fails unless
# signoff/pending lists it. Unconstrained endpoints and constraints that match
# nothing are judged by the early run on the same constraints.
SIGNOFF_ROUTED := $(BUILD)/signoff/routed
test-routed: final
	signoff run signoff/btb_1200.toml \
		--only placement,macros,grid,routing,parasitics,slack \
		-j $(SIGNOFF_CORES) --out $(SIGNOFF_ROUTED)

# Constraints and taps of the placed design, before routing, at each grade
SIGNOFF_EARLY := $(BUILD)/signoff/early
test-early: $(PLACE_DB)
	signoff run signoff/btb.toml --early $(PLACE_DIR)/$(DESIGN).def \
		-j $(SIGNOFF_CORES) --out $(SIGNOFF_EARLY)

test-early-1200: $(PLACE_DB)
	signoff run signoff/btb_1200.toml --early $(PLACE_DIR)/$(DESIGN).def \
		-j $(SIGNOFF_CORES) --out $(SIGNOFF_EARLY)_1200

clean:
	rm -rf $(BUILD)
