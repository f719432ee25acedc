# Robin-BTB ECO revision

.PHONY: eco eco-picture eco-signoff test-eco test-eco-early-1200 eco-scan-shift eco-vt-share eco-utilization \
	eco-clock-report eco-clock-structure eco-clock-pins eco-clock-geometry test-clock-pins test-clock-pins-coupling \
	test-clock-structure test-clock-geometry test-clock-geometry-spef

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
	@grep -E "^eco: (base|moved pins|final) (setup|update|predict)|^eco: [0-9]+ (update|cells|changed|of|router)" $(ECO_DIR)/eco.log

$(ECO_GDS): $(ECO_DEF) flow/gds_merge.py
	DEF=$(ECO_DEF) VIEWS=$(ECO_DIR)/views.txt GDS=$@ \
		$(PYTHON_EXE) flow/gds_merge.py > $(ECO_DIR)/gds_merge.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/gds_merge.log; exit 1; }
	@grep -E "^gds merge: (black|wrote)" $(ECO_DIR)/gds_merge.log

eco: $(ECO_GDS)

# Sign-off of the ECO revision against its own configuration
ECO_SIGNOFF_FULL := $(ECO_BUILD)/signoff/full
eco-signoff: eco eco-views
	signoff run signoff/btb_eco.toml -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_FULL) $(SIGNOFF_ARGS)

# The ECO's layout in CI: what it froze, and its placement, routing and
# slack at 1.2 GHz, and the constraints of the 1.2 GHz configuration
ECO_SIGNOFF_ROUTED := $(ECO_BUILD)/signoff/routed
test-eco: eco
	signoff run signoff/btb_eco_1200.toml \
		--only frozen,placement,macros,grid,routing,parasitics,slack \
		-j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_ROUTED)

test-eco-early-1200: eco
	signoff run signoff/btb_eco_1200.toml --early $(ECO_DEF) \
		-j $(SIGNOFF_CORES) --out $(ECO_BUILD)/signoff/early_1200

# Own checks of the ECO layout, with the base's recipes
eco-scan-shift: $(ECO_DEF)
	$(call scan_shift,$(ECO_DEF),$(ECO_BUILD)/scan)

eco-vt-share: $(ECO_DEF)
	$(call vt_share,$(ECO_DEF),$(ECO_BUILD)/checks)

eco-utilization: $(ECO_DEF)
	$(call utilization,$(ECO_DEF),$(ECO_BUILD)/checks)

# The clock tree is frozen: its report, then three checks against the base.
# No clock net or cell may change, no clock pin may move by more than the
# revision's budget at one or at twice the coupling, and no changed wire may
# run beside a clock wire or along one two layers away unless the revision's
# extraction couples the two nets.
eco-clock-report: clock-report $(ECO_DEF)
	$(call clock_report,$(ECO_DEF),$(SDC_ECO),$(ECO_DIR))

eco-clock-structure: $(ECO_DEF) $(FINAL_DEF)
	$(call clock_structure,$(ECO_DEF),$(ECO_DIR))

eco-clock-pins: eco-clock-report
	$(call clock_pins,$(ECO_DIR),$(ECO_CLOCK_BUDGET))

eco-clock-geometry: eco-clock-report $(ECO_DEF) $(FINAL_DEF)
	$(call clock_geometry,$(ECO_DEF),$(ECO_DIR))

# The pin check must fail on a report in which one clock pin is later by the
# budget and 0.1 ps, a report folder without its latencies, one without its
# latencies at twice the coupling, and a report that lacks one pin. Each case
# holds one fault only.
CLOCK_PINS_BAD := $(ECO_BUILD)/clock_pins_bad
test-clock-pins: eco-clock-report
	@rm -rf $(CLOCK_PINS_BAD)
	@mkdir -p $(CLOCK_PINS_BAD)/late $(CLOCK_PINS_BAD)/input $(CLOCK_PINS_BAD)/doubled $(CLOCK_PINS_BAD)/pin
	@echo "test-clock-pins: late, the report run again with one clock pin $(ECO_CLOCK_BUDGET) + 0.1 ps later"
	@awk -F '\t' '$$2 == "register" && $$1 ~ /^[A-Za-z0-9_.\/]+$$/ {print $$1; exit}' $(ECO_DIR)/clock_latency.tsv \
		> $(CLOCK_PINS_BAD)/late/pin.txt
	@[ -s $(CLOCK_PINS_BAD)/late/pin.txt ] || { echo "test-clock-pins: no register pin with a plain name"; exit 1; }
	@LATE_PIN=$$(cat $(CLOCK_PINS_BAD)/late/pin.txt) LATE_PS=$$(awk "BEGIN {print $(ECO_CLOCK_BUDGET) + 0.1}") \
		$(call CLOCK_REPORT_RUN,$(ECO_DEF),tests/cases/clock_pins_late.sdc,$(CLOCK_PINS_BAD)/late) \
		|| { tail -5 $(CLOCK_PINS_BAD)/late/clock_report.log; exit 1; }
	@grep "^clock pins test:" $(CLOCK_PINS_BAD)/late/clock_report.log
	@echo "test-clock-pins: input, a report folder without its latencies"
	@cp $(ECO_DIR)/clock_report.log $(CLOCK_PINS_BAD)/input/
	@echo "test-clock-pins: doubled, a report folder without its latencies at twice the coupling"
	@cp $(ECO_DIR)/clock_report.log $(ECO_DIR)/clock_latency.tsv $(CLOCK_PINS_BAD)/doubled/
	@echo "test-clock-pins: pin, one clock pin left out of the latencies"
	@cp $(ECO_DIR)/clock_report.log $(ECO_DIR)/clock_latency_x2.tsv $(CLOCK_PINS_BAD)/pin/
	@sed '2d' $(ECO_DIR)/clock_latency.tsv > $(CLOCK_PINS_BAD)/pin/clock_latency.tsv
	@for case in late input doubled pin; do \
		if tclsh flow/clock_pins.tcl $(HOLD_DIR) $(CLOCK_PINS_BAD)/$$case $(ECO_CLOCK_BUDGET) \
				> $(CLOCK_PINS_BAD)/$$case.log 2>&1; then \
			cat $(CLOCK_PINS_BAD)/$$case.log; \
			echo "test-clock-pins: the $$case case passed"; exit 1; \
		fi; \
	done
	@grep -h "^clock pins: register pin $$(cat $(CLOCK_PINS_BAD)/late/pin.txt) moved" $(CLOCK_PINS_BAD)/late.log
	@grep -h "^clock pins: FAIL [0-9.]* ps over the budget of $(ECO_CLOCK_BUDGET) ps at 1 pins\(, .* at twice the coupling\)\?$$" \
		$(CLOCK_PINS_BAD)/late.log
	@grep -h "^clock pins: FAIL cannot read .*/input/clock_latency.tsv$$" $(CLOCK_PINS_BAD)/input.log
	@grep -h "^clock pins: FAIL cannot read .*/doubled/clock_latency_x2.tsv$$" $(CLOCK_PINS_BAD)/doubled.log
	@grep -h "^clock pins: pin .* of the base is missing" $(CLOCK_PINS_BAD)/pin.log
	@grep -h "^clock pins: FAIL 1 pins of the base missing$$" $(CLOCK_PINS_BAD)/pin.log
	@echo "test-clock-pins: rejected as expected"

# The pin check must fail at twice the coupling, and only there, on a copy of
# the ECO's layout with a signal run beside one clock leaf wire. A short probe
# run gives the coupling per um and the pin's move per fF, and from them the
# length at which the pin moves by 0.7 of the budget at one times the
# coupling, so about 1.4 of it at twice.
CLOCK_PINS_COUPLING := $(ECO_BUILD)/clock_pins_coupling
CLOCK_PINS_COUPLING_NET := update0_valid
CLOCK_PINS_COUPLING_PROBE := 5
CLOCK_PINS_COUPLING_PLANT = $(PYTHON_EXE) tests/cases/clock_pins_coupling.py plant $(ECO_DEF) \
	"$$(echo 'source $(FLOW_CONFIG); puts $$tech_lef' | tclsh)" $(CLOCK_PINS_COUPLING_NET)
test-clock-pins-coupling: eco-clock-report
	@rm -rf $(CLOCK_PINS_COUPLING)
	@mkdir -p $(CLOCK_PINS_COUPLING)/probe $(CLOCK_PINS_COUPLING)/run
	@echo "test-clock-pins-coupling: probe, a run of $(CLOCK_PINS_COUPLING_PROBE) um"
	@$(CLOCK_PINS_COUPLING_PLANT) $(CLOCK_PINS_COUPLING_PROBE) $(CLOCK_PINS_COUPLING)/probe/$(DESIGN).def \
		> $(CLOCK_PINS_COUPLING)/probe/plant.log; status=$$?; cat $(CLOCK_PINS_COUPLING)/probe/plant.log; exit $$status
	@$(call CLOCK_REPORT_RUN,$(CLOCK_PINS_COUPLING)/probe/$(DESIGN).def,$(SDC_ECO),$(CLOCK_PINS_COUPLING)/probe) \
		|| { grep "^clock report" $(CLOCK_PINS_COUPLING)/probe/clock_report.log; exit 1; }
	@$(PYTHON_EXE) tests/cases/clock_pins_coupling.py length $(HOLD_DIR) $(ECO_DIR) $(CLOCK_PINS_COUPLING)/probe \
		$(CLOCK_PINS_COUPLING_NET) $(CLOCK_PINS_COUPLING_PROBE) $(ECO_CLOCK_BUDGET) > $(CLOCK_PINS_COUPLING)/run.txt \
		|| { cat $(CLOCK_PINS_COUPLING)/run.txt; exit 1; }
	@cat $(CLOCK_PINS_COUPLING)/run.txt
	@length=$$(sed -n 's/^clock pins coupling: run length .* = \([0-9.]*\) um, .*/\1/p' $(CLOCK_PINS_COUPLING)/run.txt); \
		echo "test-clock-pins-coupling: run, a run of $$length um"; \
		$(CLOCK_PINS_COUPLING_PLANT) $$length $(CLOCK_PINS_COUPLING)/run/$(DESIGN).def \
			> $(CLOCK_PINS_COUPLING)/run/plant.log; status=$$?; cat $(CLOCK_PINS_COUPLING)/run/plant.log; exit $$status
	@$(call CLOCK_REPORT_RUN,$(CLOCK_PINS_COUPLING)/run/$(DESIGN).def,$(SDC_ECO),$(CLOCK_PINS_COUPLING)/run) \
		|| { grep "^clock report" $(CLOCK_PINS_COUPLING)/run/clock_report.log; exit 1; }
	@if tclsh flow/clock_pins.tcl $(HOLD_DIR) $(CLOCK_PINS_COUPLING)/run $(ECO_CLOCK_BUDGET) \
			> $(CLOCK_PINS_COUPLING)/run.log 2>&1; then \
		cat $(CLOCK_PINS_COUPLING)/run.log; echo "test-clock-pins-coupling: the run passed"; exit 1; \
	fi
	@pin=$$(sed -n 's/^clock pins coupling: pin \(.*\) later by .*/\1/p' $(CLOCK_PINS_COUPLING)/run.txt); \
		for file in clock_latency.tsv clock_latency_x2.tsv; do \
			awk -F '\t' -v pin="$$pin" -v file=$$file 'FNR == 1 {part++} $$1 == pin {latency[part] = $$3} \
				END {printf "test-clock-pins-coupling: %s moved %+.3f ps in %s\n", pin, latency[2] - latency[1], file}' \
				$(HOLD_DIR)/$$file $(CLOCK_PINS_COUPLING)/run/$$file; \
		done
	@grep -h "^clock pins: \(at twice the coupling, \)\?latest move" $(CLOCK_PINS_COUPLING)/run.log
	@grep -h "^clock pins: [0-9]* clock pins .*, 0 by more than the budget of $(ECO_CLOCK_BUDGET) ps$$" \
		$(CLOCK_PINS_COUPLING)/run.log
	@grep -h "^clock pins: FAIL [0-9.]* ps over the budget of $(ECO_CLOCK_BUDGET) ps at [0-9]* pins at twice the coupling$$" \
		$(CLOCK_PINS_COUPLING)/run.log
	@echo "test-clock-pins-coupling: rejected at twice the coupling only, as expected"

# The structure check must fail on a DEF in which one clock wire is one
# track longer, one in which one clock via is another, a missing DEF, a DEF
# cut inside its NETS section, and one without END DESIGN
CLOCK_STRUCTURE_BAD := $(ECO_BUILD)/clock_structure_bad
test-clock-structure: $(ECO_DEF) $(FINAL_DEF)
	@rm -rf $(CLOCK_STRUCTURE_BAD)
	@mkdir -p $(CLOCK_STRUCTURE_BAD)/wire $(CLOCK_STRUCTURE_BAD)/via $(CLOCK_STRUCTURE_BAD)/missing \
		$(CLOCK_STRUCTURE_BAD)/cut $(CLOCK_STRUCTURE_BAD)/end
	@echo "test-clock-structure: wire, one clock wire of the ECO DEF one track longer"
	@awk '/^NETS / {nets = 1} /^END NETS/ {nets = 0} nets && /^    - / {clock = 0} nets && /\+ USE CLOCK/ {clock = 1} \
		clock && !done && match($$0, /NEW M[4-7] \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)/) { \
			split(substr($$0, RSTART, RLENGTH), word, " "); \
			sub(/\( [0-9]+ \* \)/, "( " word[8] + 48 " * )"); done = 1; \
			print "test-clock-structure: " word[2] " wire to x " word[8] " now ends at " word[8] + 48 > "/dev/stderr"} \
		{print}' $(ECO_DEF) > $(CLOCK_STRUCTURE_BAD)/wire/$(DESIGN).def
	@echo "test-clock-structure: via, one VIA34 of a clock net replaced by the DEF's VIA34_1_2_58_52"
	@awk '/^NETS / {nets = 1} /^END NETS/ {nets = 0} nets && /^    - / {clock = 0} nets && /\+ USE CLOCK/ {clock = 1} \
		clock && !done && / VIA34( ;)?$$/ { \
			sub(/ VIA34/, " VIA34_1_2_58_52"); done = 1; \
			print "test-clock-structure: now" $$0 > "/dev/stderr"} \
		{print}' $(ECO_DEF) > $(CLOCK_STRUCTURE_BAD)/via/$(DESIGN).def
	@echo "test-clock-structure: cut, the ECO DEF cut 100,000 lines into its NETS section"
	@awk '/^NETS / {start = NR} {print} start && NR == start + 100000 {exit}' $(ECO_DEF) \
		> $(CLOCK_STRUCTURE_BAD)/cut/$(DESIGN).def
	@echo "test-clock-structure: end, the ECO DEF without END DESIGN"
	@grep -v "^END DESIGN" $(ECO_DEF) > $(CLOCK_STRUCTURE_BAD)/end/$(DESIGN).def
	@for case in wire via cut end; do \
		if cmp -s $(ECO_DEF) $(CLOCK_STRUCTURE_BAD)/$$case/$(DESIGN).def; then \
			echo "test-clock-structure: the $$case DEF did not change"; exit 1; \
		fi; \
	done
	@for case in wire via missing cut end; do \
		if tclsh flow/clock_structure.tcl $(FINAL_DEF) $(CLOCK_STRUCTURE_BAD)/$$case/$(DESIGN).def \
				> $(CLOCK_STRUCTURE_BAD)/$$case.log 2>&1; then \
			cat $(CLOCK_STRUCTURE_BAD)/$$case.log; \
			echo "test-clock-structure: the $$case case passed"; exit 1; \
		fi; \
	done
	@grep -h "^clock structure: the wires or vias of clock net" $(CLOCK_STRUCTURE_BAD)/wire.log
	@grep -h "^clock structure: FAIL 1 clock nets, cells, vias or rules changed$$" $(CLOCK_STRUCTURE_BAD)/wire.log
	@grep -h "^clock structure: the wires or vias of clock net .*VIA34_1_2_58_52" $(CLOCK_STRUCTURE_BAD)/via.log
	@grep -h "^clock structure: FAIL 1 clock nets, cells, vias or rules changed$$" $(CLOCK_STRUCTURE_BAD)/via.log
	@grep -h "^clock structure: FAIL cannot read .*/missing/$(DESIGN).def$$" $(CLOCK_STRUCTURE_BAD)/missing.log
	@grep -h "^clock structure: FAIL cannot read .*/cut/$(DESIGN).def: the file ends inside its NETS section$$" \
		$(CLOCK_STRUCTURE_BAD)/cut.log
	@grep -h "^clock structure: FAIL cannot read .*/end/$(DESIGN).def: no END DESIGN" $(CLOCK_STRUCTURE_BAD)/end.log
	@echo "test-clock-structure: rejected as expected"

# The geometry check must fail on a DEF in which a changed net gets a wire
# beside a clock wire, at half the coupling reach, and one in which it gets
# a wire right over a clock wire two layers up, both far from its own pins,
# and on a missing DEF. The ECO's own findings stay in each case, so the
# planted wire itself must be listed, and the ECO's SPEF holds no coupling
# for it.
CLOCK_GEOMETRY_BAD := $(ECO_BUILD)/clock_geometry_bad
CLOCK_GEOMETRY_BAD_NET := update0_valid
test-clock-geometry: eco-clock-report $(ECO_DEF) $(FINAL_DEF)
	@rm -rf $(CLOCK_GEOMETRY_BAD)
	@mkdir -p $(CLOCK_GEOMETRY_BAD)/beside $(CLOCK_GEOMETRY_BAD)/over $(CLOCK_GEOMETRY_BAD)/missing
	@echo "test-clock-geometry: beside and over, wires of $(CLOCK_GEOMETRY_BAD_NET) planted by an M4 clock wire"
	@$(PYTHON_EXE) tests/cases/clock_geometry_bad.py $(ECO_DEF) \
		"$$(echo 'source $(FLOW_CONFIG); puts $$tech_lef' | tclsh)" $(CLOCK_GEOMETRY_BAD_NET) \
		"$$(echo 'source $(FLOW_CONFIG); puts [dict get $$clock_coupling_reach M4]' | tclsh)" $(CLOCK_GEOMETRY_BAD)
	@for case in beside over missing; do \
		if $(call CLOCK_GEOMETRY_RUN,$(CLOCK_GEOMETRY_BAD)/$$case/$(DESIGN).def,$(CLOCK_GEOMETRY_BAD)/$$case,$(ECO_DIR)/clock_report.spef); then \
			cat $(CLOCK_GEOMETRY_BAD)/$$case/clock_geometry.log; \
			echo "test-clock-geometry: the $$case case passed"; exit 1; \
		fi; \
	done
	@clock=$$(cat $(CLOCK_GEOMETRY_BAD)/clock.txt); \
		grep -P "^violation\t$(CLOCK_GEOMETRY_BAD_NET)\tM4\t$$clock\tM4\tbeside\t0\.120\t" \
			$(CLOCK_GEOMETRY_BAD)/beside/clock_geometry.tsv \
		&& grep -P "^violation\t$(CLOCK_GEOMETRY_BAD_NET)\tM6\t$$clock\tM4\tover\t0\.000\t" \
			$(CLOCK_GEOMETRY_BAD)/over/clock_geometry.tsv
	@grep -h "^clock geometry: FAIL [0-9]* changed wires near clock wires without coupling in the extraction$$" \
		$(CLOCK_GEOMETRY_BAD)/beside/clock_geometry.log $(CLOCK_GEOMETRY_BAD)/over/clock_geometry.log
	@grep -h "^clock geometry: FAIL cannot read .*/missing/$(DESIGN).def$$" $(CLOCK_GEOMETRY_BAD)/missing/clock_geometry.log
	@echo "test-clock-geometry: rejected as expected"

# The cross-check with the extraction must fail on a copy of the ECO's SPEF
# without the coupling capacitors of one listed pair of nets that the SPEF
# couples, on a missing SPEF and on one with a line that it cannot parse. The
# ECO's DEF is used as it is, and the listing comes from a run on the ECO's
# own SPEF, whatever its status.
CLOCK_GEOMETRY_SPEF_BAD := $(ECO_BUILD)/clock_geometry_spef_bad
test-clock-geometry-spef: eco-clock-report $(ECO_DEF) $(FINAL_DEF)
	@rm -rf $(CLOCK_GEOMETRY_SPEF_BAD)
	@mkdir -p $(CLOCK_GEOMETRY_SPEF_BAD)/listing $(CLOCK_GEOMETRY_SPEF_BAD)/pair $(CLOCK_GEOMETRY_SPEF_BAD)/missing \
		$(CLOCK_GEOMETRY_SPEF_BAD)/unparsed
	@echo "test-clock-geometry-spef: listing, the ECO's own DEF and SPEF"
	@$(call CLOCK_GEOMETRY_RUN,$(ECO_DEF),$(CLOCK_GEOMETRY_SPEF_BAD)/listing,$(ECO_DIR)/clock_report.spef); \
		grep "^clock geometry: [0-9]* changed wires near clock wires, [0-9]* of them found as coupling" \
			$(CLOCK_GEOMETRY_SPEF_BAD)/listing/clock_geometry.log
	@$(PYTHON_EXE) tests/cases/clock_geometry_spef_bad.py $(ECO_DIR)/clock_report.spef \
		$(CLOCK_GEOMETRY_SPEF_BAD)/listing/clock_geometry.tsv \
		$(CLOCK_GEOMETRY_SPEF_BAD)/pair/clock_report.spef $(CLOCK_GEOMETRY_SPEF_BAD)/unparsed/clock_report.spef
	@for case in pair missing unparsed; do \
		if $(call CLOCK_GEOMETRY_RUN,$(ECO_DEF),$(CLOCK_GEOMETRY_SPEF_BAD)/$$case,$(CLOCK_GEOMETRY_SPEF_BAD)/$$case/clock_report.spef); then \
			cat $(CLOCK_GEOMETRY_SPEF_BAD)/$$case/clock_geometry.log; \
			echo "test-clock-geometry-spef: the $$case case passed"; exit 1; \
		fi; \
	done
	@net=$$(cut -f 1 $(CLOCK_GEOMETRY_SPEF_BAD)/pair/pair.txt); clock=$$(cut -f 2 $(CLOCK_GEOMETRY_SPEF_BAD)/pair/pair.txt); \
		grep -F "clock geometry: no coupling in the extraction: net $$net on " $(CLOCK_GEOMETRY_SPEF_BAD)/pair/clock_geometry.log \
		| grep -F " clock net $$clock on "
	@grep -h "^clock geometry: FAIL [0-9]* changed wires near clock wires without coupling in the extraction$$" \
		$(CLOCK_GEOMETRY_SPEF_BAD)/pair/clock_geometry.log
	@grep -h "^clock geometry: FAIL cannot read .*/missing/clock_report.spef$$" \
		$(CLOCK_GEOMETRY_SPEF_BAD)/missing/clock_geometry.log
	@grep -h "^clock geometry: FAIL cannot read .*/unparsed/clock_report.spef: line [0-9]* 'resistance unknown'$$" \
		$(CLOCK_GEOMETRY_SPEF_BAD)/unparsed/clock_geometry.log
	@echo "test-clock-geometry-spef: rejected as expected"

# Picture of the ECO's layout, with a grey bar where the update pins were and
# a red one where they are
ECO_PICTURE := $(ECO_DIR)/$(DESIGN)_pins.png
$(ECO_PICTURE): $(ECO_DEF) $(FINAL_DEF) flow/image.tcl flow/eco_picture.tcl
	DEF=$(ECO_DEF) IMAGE=$(ECO_DIR)/$(DESIGN).png RESOLUTION=0.3 \
		$(PICTURE) flow/image.tcl > $(ECO_DIR)/picture.log 2>&1
	BASE_DEF=$(FINAL_DEF) ECO_DEF=$(ECO_DEF) RESOLUTION=0.3 IMAGE=$(ECO_DIR)/$(DESIGN).png OUT=$@ \
		tclsh flow/eco_picture.tcl

eco-picture: $(ECO_PICTURE)
