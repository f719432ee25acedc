# Robin-BTB clock tree, routing and final layout

PYTHON_EXE ?= python3

.PHONY: cts route hold-fix final units-picture clock-report test-clock-report clock-pin-slew test-clock-pin-slew

# Clock tree, with repair of setup and hold behind it. CTS_ARGS carries the
# tree builder's own options, the skew bound first, from tools/tools.mk.
CTS_DIR := $(BUILD)/cts
CTS_DB := $(CTS_DIR)/$(DESIGN).odb

$(CTS_DIR)/inputs.sha256: $(PLACE_DB) $(SDC_FUNC) $(SDC_LAYOUT) flow/cts.tcl flow/gate_copies.tcl flow/scan_order.tcl $(FLOW_CONFIG) FORCE
	$(call content_stamp,$(call LAYOUT_RUN,flow/cts.tcl) $(CTS_ARGS))

$(CTS_DB): $(CTS_DIR)/inputs.sha256
	PLACE_DB=$(PLACE_DB) SDC=$(SDC_LAYOUT) OUT_DIR=$(CTS_DIR) CTS_ARGS="$(CTS_ARGS)" \
		$(call LAYOUT_RUN,flow/cts.tcl) > $(CTS_DIR)/cts.log 2>&1 \
		|| { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	@grep -E "^cts:|^gate copies: [0-9]|^worst slack|^tns" $(CTS_DIR)/cts.log

cts: $(CTS_DB)

# Global routing, repair on the global routes, detailed routing
ROUTE_DIR := $(BUILD)/route
ROUTE_DB := $(ROUTE_DIR)/$(DESIGN).odb

$(ROUTE_DIR)/inputs.sha256: $(CTS_DB) $(SDC_FUNC) $(SDC_LAYOUT) flow/route.tcl $(FLOW_CONFIG) FORCE
	$(call content_stamp,$(call LAYOUT_RUN,flow/route.tcl))

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha256
	CTS_DB=$(CTS_DB) SDC=$(SDC_LAYOUT) OUT_DIR=$(ROUTE_DIR) \
		$(call LAYOUT_RUN,flow/route.tcl) > $(ROUTE_DIR)/route.log 2>&1 \
		|| { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	@grep -E "^route:" $(ROUTE_DIR)/route.log

route: $(ROUTE_DB)

# Hold repair of the last misses on the extracted wires, as an ECO of the
# routed design
HOLD_DIR := $(BUILD)/hold
HOLD_DB := $(HOLD_DIR)/$(DESIGN).odb

$(HOLD_DIR)/inputs.sha256: $(ROUTE_DB) $(SDC_FUNC) $(SDC_LAYOUT) flow/hold_fix.tcl $(FLOW_CONFIG) FORCE
	$(call content_stamp,$(call LAYOUT_RUN,flow/hold_fix.tcl))

$(HOLD_DB): $(HOLD_DIR)/inputs.sha256
	ROUTE_DB=$(ROUTE_DB) SDC=$(SDC_LAYOUT) OUT_DIR=$(HOLD_DIR) \
		$(call LAYOUT_RUN,flow/hold_fix.tcl) > $(HOLD_DIR)/hold_fix.log 2>&1 \
		|| { tail -20 $(HOLD_DIR)/hold_fix.log; exit 1; }
	@grep -E "^hold fix:" $(HOLD_DIR)/hold_fix.log

hold-fix: $(HOLD_DB)

# Fill, the final database and DEF, and the GDS merged with the kit's cells
FINAL_DIR := $(BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds

$(FINAL_DIR)/inputs.sha256: $(HOLD_DB) $(SDC_FUNC) $(SDC_LAYOUT) flow/final.tcl $(FLOW_CONFIG) FORCE
	$(call content_stamp,$(call LAYOUT_RUN,flow/final.tcl))

$(FINAL_DEF): $(FINAL_DIR)/inputs.sha256
	ROUTE_DB=$(HOLD_DB) SDC=$(SDC_LAYOUT) OUT_DIR=$(FINAL_DIR) \
		$(call LAYOUT_RUN,flow/final.tcl) > $(FINAL_DIR)/final.log 2>&1 \
		|| { tail -20 $(FINAL_DIR)/final.log; exit 1; }
	@grep -E "^final:" $(FINAL_DIR)/final.log

$(FINAL_GDS): $(FINAL_DEF) flow/gds_merge.py
	DEF=$(FINAL_DEF) VIEWS=$(FINAL_DIR)/views.txt GDS=$@ \
		$(PYTHON_EXE) flow/gds_merge.py > $(FINAL_DIR)/gds_merge.log 2>&1 \
		|| { tail -20 $(FINAL_DIR)/gds_merge.log; exit 1; }
	@grep -E "^gds merge: (black|wrote)" $(FINAL_DIR)/gds_merge.log

$(FINAL_DIR)/$(DESIGN).png: $(FINAL_DEF) flow/image.tcl
	DEF=$(FINAL_DEF) IMAGE=$@ RESOLUTION=0.3 \
		$(PICTURE) flow/image.tcl > $(FINAL_DIR)/picture.log 2>&1

final: $(FINAL_GDS) $(FINAL_DIR)/$(DESIGN).png

# Placement coloured by unit, with the macros and pin groups marked. The
# picture reads the DEF as it is and does not start the flow, so UNITS_DEF can
# name the final DEF of another build, the ECO's for example.
UNITS_DEF := $(FINAL_DEF)
UNITS_PICTURE := $(FINAL_DIR)/$(DESIGN)_units.png
units-picture:
	DEF=$(UNITS_DEF) OUT=$(UNITS_PICTURE) \
		LEFS="$$(echo 'source $(FLOW_CONFIG); puts [concat $$cell_lefs $$macro_lefs]' | tclsh)" \
		$(PYTHON_EXE) flow/units_picture.py

# Clock skew, insertion delay and clock slew of a routed layout at the
# typical corner. The arguments are the DEF, the constraints and the output
# folder, and CLOCK_REPORT_RUN is the bare run for a test with other limits.
CLOCK_REPORT_RUN = DEF=$(1) SDC=$(2) OUT_DIR=$(3) $(CHECK) flow/clock_report.tcl > $(3)/clock_report.log 2>&1

define clock_report
	@mkdir -p $(3)
	$(call CLOCK_REPORT_RUN,$(1),$(2),$(3)) \
		|| { grep "^clock report" $(3)/clock_report.log; exit 1; }
	@grep "^clock report" $(3)/clock_report.log
endef

clock-report: $(HOLD_DB)
	$(call clock_report,$(HOLD_DIR)/$(DESIGN).def,$(SDC_FUNC),$(HOLD_DIR))

# Largest move of clock arrival, in ps, that each ECO revision may make at
# any clock pin of the base (specification, section Clock pin budgets)
ECO_CLOCK_BUDGET := 1.0
MECO_CLOCK_BUDGET := 0.5

# Checks of a revision's clock tree against the base's, each with its own
# status. clock_structure takes the revision's DEF and a log folder,
# clock_pins the revision's report folder and budget, and clock_geometry the
# revision's DEF and its report folder.
define clock_structure
	@tclsh flow/clock_structure.tcl $(FINAL_DEF) $(1) > $(2)/clock_structure.log 2>&1; \
		status=$$?; cat $(2)/clock_structure.log; exit $$status
endef

define clock_pins
	@tclsh flow/clock_pins.tcl $(HOLD_DIR) $(1) $(2) > $(1)/clock_pins.log 2>&1; \
		status=$$?; cat $(1)/clock_pins.log; exit $$status
endef

# Shapes of the clock nets and the LEFs' pin shapes for the geometry check,
# with the coupling reach that the ECO guard keeps as well. A changed wire
# may come nearer to the clock within CLOCK_PIN_WINDOW um of one of its own
# pins (specification, section Geometric check of changed wires). The third
# argument is the revision's SPEF from its clock report, in which every
# listed piece must be found as coupling.
CLOCK_PIN_WINDOW := 0.27
CLOCK_GEOMETRY_RUN = BASE_DEF=$(FINAL_DEF) DEF=$(1) OUT=$(2)/clock_geometry.tsv SPEF=$(3) \
	PIN_WINDOW=$(CLOCK_PIN_WINDOW) \
	LEFS="$$(echo 'source $(FLOW_CONFIG); puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)" \
	REACH="$$(echo 'source $(FLOW_CONFIG); puts $$clock_coupling_reach' | tclsh)" \
	$(PYTHON_EXE) flow/clock_geometry.py > $(2)/clock_geometry.log 2>&1

define clock_geometry
	@$(call CLOCK_GEOMETRY_RUN,$(1),$(2),$(2)/clock_report.spef); status=$$?; cat $(2)/clock_geometry.log; exit $$status
endef

# The report must fail where a clock slew is over its limit
CLOCK_REPORT_BAD := $(BUILD)/clock_report_bad
test-clock-report: $(HOLD_DB)
	@mkdir -p $(CLOCK_REPORT_BAD)
	@if CLOCK_SLEW_LIMIT=1 $(call CLOCK_REPORT_RUN,$(HOLD_DIR)/$(DESIGN).def,$(SDC_FUNC),$(CLOCK_REPORT_BAD)); then \
		grep "^clock report" $(CLOCK_REPORT_BAD)/clock_report.log; \
		echo "test-clock-report: a 1 ps slew limit passed"; exit 1; \
	else \
		grep "^clock report: FAIL" $(CLOCK_REPORT_BAD)/clock_report.log; \
		echo "test-clock-report: rejected as expected"; \
	fi

# Slew at every register, clock gate and SRAM clock pin of the routed layout
# at the slow corner, against the tree's limit
CLOCK_PIN_SLEW_RUN = DEF=$(1) SDC=$(2) OUT_DIR=$(3) $(CHECK) flow/clock_pin_slew.tcl > $(3)/clock_pin_slew.log 2>&1

clock-pin-slew: $(HOLD_DB)
	@mkdir -p $(HOLD_DIR)
	$(call CLOCK_PIN_SLEW_RUN,$(HOLD_DIR)/$(DESIGN).def,$(SDC_FUNC),$(HOLD_DIR)) \
		|| { grep "^clock pin slew" $(HOLD_DIR)/clock_pin_slew.log; exit 1; }
	@grep "^clock pin slew" $(HOLD_DIR)/clock_pin_slew.log

# The check must fail where a clock pin's slew is over its limit
CLOCK_PIN_SLEW_BAD := $(BUILD)/clock_pin_slew_bad
test-clock-pin-slew: $(HOLD_DB)
	@mkdir -p $(CLOCK_PIN_SLEW_BAD)
	@if CLOCK_SLEW_LIMIT=1 $(call CLOCK_PIN_SLEW_RUN,$(HOLD_DIR)/$(DESIGN).def,$(SDC_FUNC),$(CLOCK_PIN_SLEW_BAD)); then \
		grep "^clock pin slew" $(CLOCK_PIN_SLEW_BAD)/clock_pin_slew.log; \
		echo "test-clock-pin-slew: a 1 ps slew limit passed"; exit 1; \
	else \
		grep "^clock pin slew: FAIL" $(CLOCK_PIN_SLEW_BAD)/clock_pin_slew.log; \
		echo "test-clock-pin-slew: rejected as expected"; \
	fi
