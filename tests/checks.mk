# Project checks

include tools/checks.mk

CHECKS_BUILD := build/checks
RTL_LIST ?= rtl/files.f
VERILATOR ?= verilator
PYTHON3 ?= python3
SLVT_NETLIST ?= $(BUILD)/eco/spc.v
SLVT_SYNTH_NETLIST ?= $(BUILD)/synth/spc.v

.PHONY: xcheck latency slvt

# Check that no output is unknown after each reset, in four states
xcheck:
	SIMULATOR_4STATE='$(SIMULATOR_4STATE)' RTL_LIST=$(RTL_LIST) CHECKS_BUILD=$(abspath $(CHECKS_BUILD)) tests/xcheck/run_xcheck.sh

# Measure the sample and update latencies in core cycles
latency:
	VERILATOR='$(VERILATOR)' RTL_LIST=$(RTL_LIST) CHECKS_BUILD=$(abspath $(CHECKS_BUILD)) tests/latency/run_latency.sh

# Hold the SLVT share of the final netlist under its limit, with the synthesized netlist's share beside it
slvt: $(BUILD)/eco/eco.odb
	$(PYTHON3) scripts/slvt_share.py --label synthesized $(SLVT_SYNTH_NETLIST)
	$(PYTHON3) scripts/slvt_share.py --label final $(SLVT_NETLIST)
