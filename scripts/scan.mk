# Scan shift simulation

ifndef LAYOUT
$(error include tools/tools.mk ahead of scripts/scan.mk)
endif

SCAN_BUILD := build/scan
SCAN_STAGES ?= build/spc
SCAN_NETLIST ?= $(SCAN_BUILD)/netlists/place/placed.v
SCAN_THREADS ?= 4
SCAN_SEED ?= 1
SCAN_TOP ?= spc
SCAN_BENCH ?= tests/scan/scan_bench.sv
VERILATOR ?= verilator

.PHONY: scan-shift scan-trace

# Write a stage's netlist from its database
$(SCAN_BUILD)/netlists/%.v: $(SCAN_STAGES)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ LAYOUT_THREADS=$(SCAN_THREADS) $(LAYOUT) scripts/write_netlist.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }

# Trace the chains and shift a pattern through them
scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --work $(SCAN_BUILD)/shift/$(notdir $(basename $(SCAN_NETLIST))) \
	    --threads $(SCAN_THREADS) --seed $(SCAN_SEED) --verilator '$(VERILATOR)' --top $(SCAN_TOP) --bench $(SCAN_BENCH)

# Trace the chains alone
scan-trace: $(SCAN_NETLIST)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --trace-only --top $(SCAN_TOP)
