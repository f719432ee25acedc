# Stand-in own checks

COUNT := $(OUT)/counted.txt
PINS := clock pins: FAIL
BUDGET := ps over the budget of 0.5 ps at

.PHONY: pass passing-listed listed better unlisted worse cause cannot crash quiet counted counted-bad

pass passing-listed:
	@echo "stand in: PASS"

listed:
	@echo "$(PINS) 0.613 $(BUDGET) 214 pins"; exit 1

better:
	@echo "$(PINS) 0.600 $(BUDGET) 214 pins"; exit 1

unlisted:
	@echo "$(PINS) 0.400 $(BUDGET) 3 pins"; exit 1

worse:
	@echo "$(PINS) 0.700 $(BUDGET) 214 pins"; exit 1

cause:
	@echo "$(PINS) 0.613 $(BUDGET) 215 pins"; exit 1

cannot:
	@echo "$(PINS) cannot read build/btb_eco/final/clock_latency.tsv"; exit 1

crash:
	@echo "Segmentation fault"; exit 2

quiet:
	@echo "nothing to say"

# The bad case holds its good check as made, so the count stays at one
counted:
	@echo run >> $(COUNT); echo "stand in: PASS"

counted-bad: counted
	@echo "counted-bad: rejected as expected"
