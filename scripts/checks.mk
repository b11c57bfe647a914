# Layout checks

ifndef LAYOUT
$(error include tools/tools.mk ahead of scripts/checks.mk)
endif

CHECK_SDC ?= constraints/spc.sdc
CHECK_THREADS ?= 4
CLOCK_TREE_DB ?= build/spc/cts/cts.odb

.PHONY: gray-buses clock-tree clock-corners

# Time the Gray pointer buses
gray-buses: CHECK_DB ?= build/spc/place/placed.odb
gray-buses:
	CHECK_DB=$(CHECK_DB) SDC_FILE=$(CHECK_SDC) LAYOUT_THREADS=$(CHECK_THREADS) $(LAYOUT) scripts/gray_buses.tcl

# Measure the clock trees and the template bank clocks
clock-tree: CHECK_DB ?= $(CLOCK_TREE_DB)
clock-tree:
	CHECK_DB=$(CHECK_DB) SDC_FILE=$(CHECK_SDC) LAYOUT_THREADS=$(CHECK_THREADS) $(LAYOUT) scripts/clock_tree.tcl

# Measure every clock at each corner on the extracted wires of the last whole sign-off run, one session each
CLOCK_CORNERS ?= SS TT FF
CLOCK_PARASITICS ?= build/signoff-full/parasitics
clock-corners: CHECK_DB ?= build/spc/eco/eco.odb
clock-corners:
	@failed=""; for corner in $(CLOCK_CORNERS); do \
	    CLOCK_CORNER=$$corner CLOCK_SPEF=$(CLOCK_PARASITICS)/$$corner.spef CHECK_DB=$(CHECK_DB) SDC_FILE=$(CHECK_SDC) \
	        LAYOUT_THREADS=$(CHECK_THREADS) $(LAYOUT) scripts/clock_corners.tcl || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "clock corners: failed at$$failed"; exit 1; fi
