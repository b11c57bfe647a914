## Clock tree budget of spc6
#
# spc6/spc6.mk includes this file.

.PHONY: spc6-pulse-budget

PULSE_BUDGET_DB ?= $(SPC6)/cts/cts.odb
PULSE_BUDGET_SETTINGS ?= $(SPC6_SETTINGS)

# Measure the pulse width of each bank clock stage by stage
spc6-pulse-budget:
	FLOW_SETTINGS=$(PULSE_BUDGET_SETTINGS) CHECK_DB=$(PULSE_BUDGET_DB) SDC_FILE=$(CHECK_SDC) \
	    LAYOUT_THREADS=$(CHECK_THREADS) $(LAYOUT) scripts/pulse_budget.tcl

