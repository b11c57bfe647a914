# Equivalence check of the last netlist

# eqcheck refuses a path through a symbolic link, and build/ is one
EQUIV_DIR := $(shell readlink -f build)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1800

# The netlist to prove, written from the last database of the flow unless a netlist is given
EQUIV_DB ?= $(BUILD)/place/placed.odb
EQUIV_NETLIST ?= $(EQUIV_DIR)/layout/$(notdir $(basename $(EQUIV_DB))).v

$(EQUIV_DIR)/layout/%.v: $(EQUIV_DB)
	tools/equivalence.sh netlist $(abspath $<) $@

# The RTL to prove against, the block's unless a patched list is given, and the netlist that synthesis wrote from it
EQUIV_RTL_LIST ?= $(RTL_LIST)
EQUIV_RTL_WORDS = $(shell sed -e 's@//.*@@' -e 's/\#.*//' $(EQUIV_RTL_LIST))
EQUIV_SYNTH ?= $(BUILD)/synth/spc.v

# Synthesis stages that guide the search. The flow's synthesis writes none yet, so a copy of its script runs
# here with -stages added, and its netlist must match the flow's byte for byte for the stages to fit.
EQUIV_STAGES ?= $(EQUIV_DIR)/synth/stages

$(EQUIV_DIR)/synth/stages/hints.lec: $(EQUIV_RTL_LIST) $(filter-out +% -%,$(EQUIV_RTL_WORDS)) tools/synth.tcl $(SDC)
	@mkdir -p $(EQUIV_DIR)/synth
	sed 's|^synthesize$$|synthesize -stages $$::env(SYNTH_STAGES)|' tools/synth.tcl > $(EQUIV_DIR)/synth/synth.tcl
	@grep -q '^synthesize -stages' $(EQUIV_DIR)/synth/synth.tcl || \
	    { echo "equivalence: no plain synthesize line in tools/synth.tcl"; exit 1; }
	rm -rf $(EQUIV_DIR)/synth/stages
	@echo "equivalence: synthesis with stages"
	SYNTH_SOURCES='$(EQUIV_RTL_WORDS)' ENGINE_COUNT=$(ENGINE_COUNT) SYNTH_SDC=$(SDC) SYNTH_NETLIST=$(EQUIV_DIR)/synth/spc.v \
	    SYNTH_REPORTS=$(EQUIV_DIR)/synth SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_STAGES=$(EQUIV_DIR)/synth/stages \
	    gatesyn $(EQUIV_DIR)/synth/synth.tcl > $(EQUIV_DIR)/synth/synth.log 2>&1 || { tail -20 $(EQUIV_DIR)/synth/synth.log; exit 1; }
	@cmp -s $(EQUIV_DIR)/synth/spc.v $(EQUIV_SYNTH) || \
	    echo "equivalence: warning: the stages come from another netlist than $(EQUIV_SYNTH)"

# Prove the netlist in functional mode: scan_en and test_mode low, scan_out off both sides
.PHONY: equivalence
equivalence: $(EQUIV_NETLIST) $(EQUIV_STAGES)/hints.lec
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) ENGINE_COUNT=$(ENGINE_COUNT) RTL_LIST=$(EQUIV_RTL_LIST) \
	    tools/equivalence.sh check $(abspath $(EQUIV_NETLIST)) $(EQUIV_STAGES) $(EQUIV_DIR)/run

include tools/mutant_proofs.mk
