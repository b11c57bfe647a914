## Latency of the six-engine derivative

# Sample output, write-back and PLL correction in core cycles, on the derivative's patched copy. Plusargs in
# SPC6_LATENCY_PLUSARGS reach the testbench (+correction_target=13 makes the correction figure fail).
SPC6_LATENCY_PLUSARGS ?=

.PHONY: spc6-latency
spc6-latency: spc6-src
	VERILATOR='$(VERILATOR)' CHECKS_BUILD=$(abspath $(SPC6)/checks) LATENCY_PLUSARGS='$(SPC6_LATENCY_PLUSARGS)' \
	    $(SPC6_SRC)/tests/latency/run_latency.sh
