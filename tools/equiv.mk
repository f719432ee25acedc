# Robin-BTB equivalence proofs

EQUIV_DIR := $(BUILD)/eq
EQUIV_NETLIST := $(BUILD)/synth/$(DESIGN).v
EQUIV_STAGES := $(BUILD)/synth/stages
EQUIV_WALL := 1200
EQUIV_RUN = EQUIV_WALL=$(EQUIV_WALL) tools/equiv.sh

.PHONY: equiv-synth equiv eco-equiv meco-equiv test-meco-equiv-bad test-equiv-bad

# Write the netlist of a layout without fill and taps, and prove it with
# scan_en held low. The arguments are the DEFs to try, in order, the work
# folder, and optionally the synthesis stages and the options of the proof
# (the RTL folder).
define equiv_layout
	@mkdir -p $(2)
	@def=""; \
	for candidate in $(1); do [ -r $$candidate ] && { def=$$candidate; break; }; done; \
	[ -n "$$def" ] || { echo "equiv: none of $(1) can be read"; exit 1; }; \
	echo "equiv: writing the netlist of $$def"; \
	DEF=$$def NETLIST=$(2)/layout.v $(CHECK) tests/scan/write_netlist.tcl \
		> $(2)/layout.log 2>&1 || { tail -20 $(2)/layout.log; exit 1; }
	$(EQUIV_RUN) --scan $(4) $(2)/layout.v $(or $(3),$(EQUIV_STAGES)) $(2)/final
endef

# Synthesized netlist
equiv-synth: $(EQUIV_NETLIST)
	$(EQUIV_RUN) $(EQUIV_NETLIST) $(EQUIV_STAGES) $(EQUIV_DIR)/synth

# Last netlist of the layout: the final DEF, or the routed one before fill
equiv: $(EQUIV_NETLIST)
	$(call equiv_layout,$(BUILD)/final/$(DESIGN).def $(BUILD)/hold/$(DESIGN).def,$(EQUIV_DIR))

# Final netlist of the ECO, against the same RTL and synthesis stages
eco-equiv: $(EQUIV_NETLIST) $(ECO_DEF)
	$(call equiv_layout,$(ECO_DEF),$(ECO_BUILD)/eq)

# Final netlist of the metal-only revision, against the patched RTL itself
# with the stages of its synthesis as hints. It starts from a reset, because
# from any power-up state the proof finds no relation between the registers
# and ends with no answer (exit 2), with the stages of either synthesis. The
# base's stages are hints too, since every register but the patch's comes
# from the base: with the patched synthesis' alone the 1.4 layout had no
# answer in 1,200 s, and with both it was proved in about two minutes.
MECO_EQUIV_STAGES = $(MECO_BUILD)/synth/stages
meco-equiv: $(MECO_NETLIST) $(MECO_DEF)
	$(call equiv_layout,$(MECO_DEF),$(MECO_BUILD)/eq,$(MECO_EQUIV_STAGES),--reset --rtl $(MECO_SRC)/rtl --hints $(EQUIV_STAGES))

# The same netlist against the RTL of the base must end in a difference,
# which shows that the proof reads the patched RTL
MECO_EQUIV_BAD := $(MECO_BUILD)/eq_bad
test-meco-equiv-bad: meco-equiv
	@$(EQUIV_RUN) --scan --reset $(MECO_BUILD)/eq/layout.v $(MECO_EQUIV_STAGES) $(MECO_EQUIV_BAD) \
		> $(MECO_EQUIV_BAD).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
		cat $(MECO_EQUIV_BAD).log; echo "test-meco-equiv-bad: the patched layout passed against the base RTL"; exit 1; \
	elif [ $$status -ne 1 ] || ! grep -q "^equiv: verdict NOT-EQUIVALENT" $(MECO_EQUIV_BAD).log; then \
		cat $(MECO_EQUIV_BAD).log; echo "test-meco-equiv-bad: the proof ended with exit $$status, not a difference"; exit 1; \
	else \
		grep "^equiv: verdict" $(MECO_EQUIV_BAD).log; echo "test-meco-equiv-bad: rejected as expected"; \
	fi

# A mutant's synthesized netlist against the RTL. The proof starts from a
# reset and holds scan_en low, because the clock gates open on scan_en alone
# and a mutant of a next-state term that the gates hide otherwise differs
# only in test mode.
EQUIV_MUTANT_RUN = EQUIV_WALL=$(EQUIV_WALL) tools/equiv.sh --reset --functional

# One AND gate of the synthesized netlist turned into an OR must end in a
# difference (exit 1), not in a pass or in no answer
EQUIV_BAD := $(EQUIV_DIR)/bad
test-equiv-bad: $(EQUIV_NETLIST)
	@mkdir -p $(EQUIV_DIR)
	@sed '0,/ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /' $(EQUIV_NETLIST) > $(EQUIV_BAD).v
	@if cmp -s $(EQUIV_NETLIST) $(EQUIV_BAD).v; then \
		echo "test-equiv-bad: the edit did not apply"; exit 1; fi
	@$(EQUIV_RUN) $(EQUIV_BAD).v $(EQUIV_STAGES) $(EQUIV_BAD) > $(EQUIV_BAD).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
		cat $(EQUIV_BAD).log; echo "test-equiv-bad: a changed gate passed"; exit 1; \
	elif [ $$status -ne 1 ] || ! grep -q "^equiv: verdict NOT-EQUIVALENT" $(EQUIV_BAD).log; then \
		cat $(EQUIV_BAD).log; echo "test-equiv-bad: the proof ended with exit $$status, not a difference"; exit 1; \
	else \
		grep "^equiv: verdict" $(EQUIV_BAD).log; echo "test-equiv-bad: rejected as expected"; \
	fi
