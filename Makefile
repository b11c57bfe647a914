# Colesberg-SPC build

## Design
ENGINE_COUNT ?= 4
RTL_LIST ?= rtl/files.f
SDC := constraints/spc.sdc
BUILD := build/spc

include tools/tools.mk
include tests/checks.mk
include scripts/checks.mk

# The list's words: sources, and +incdir+ folders for synthesis
RTL_WORDS = $(shell sed -e 's@//.*@@' -e 's/\#.*//' $(RTL_LIST))
RTL_SOURCES = $(filter-out +% -%,$(RTL_WORDS))

.PHONY: all synth floorplan place cts route eco gds picture early clean
all: gds picture

synth: $(BUILD)/synth/spc.v
floorplan: $(BUILD)/floorplan/floorplan.odb
place: $(BUILD)/place/placed.odb
cts: $(BUILD)/cts/cts.odb
picture: $(BUILD)/place/placed.png

## Content stamps
# A stamp holds the hashes of a step's inputs and settings. It is written only when they change, so a step is
# redone for new content and never for a new date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# Run a step into its folder's log, show the log's end if it fails, and tell its time
define logged
	@echo "$(@D): $(1)"
	@start=$$(date +%s); $(2) > $(@D)/$(1).log 2>&1 || { tail -40 $(@D)/$(1).log; exit 1; }; \
	    echo "$(@D): $(1) took $$(( $$(date +%s) - start )) s"
endef

FORCE:

## Synthesis
$(BUILD)/synth/inputs.sha: $(RTL_LIST) $(RTL_SOURCES) tools/synth.tcl $(SDC) FORCE
	$(call stamp,ENGINE_COUNT=$(ENGINE_COUNT))

$(BUILD)/synth/spc.v: $(BUILD)/synth/inputs.sha
	$(call logged,synth,SYNTH_SOURCES='$(RTL_WORDS)' ENGINE_COUNT=$(ENGINE_COUNT) SYNTH_SDC=$(SDC) \
	    SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) $(SYNTHESIS))

## Layout
FLOW_COMMON := flow/load.tcl flow/scan.tcl flow/settings/design.tcl $(SDC)

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/spc.v flow/floorplan.tcl flow/grid.tcl flow/settings/floorplan.tcl \
                               $(FLOW_COMMON) FORCE
	$(call stamp)

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	$(call logged,floorplan,NETLIST=$(BUILD)/synth/spc.v SDC_FILE=$(SDC) STAGE_DIR=$(@D) \
	    $(LAYOUT) flow/floorplan.tcl)

$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/floorplan.odb flow/place.tcl flow/settings/place.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

$(BUILD)/place/placed.odb: $(BUILD)/place/inputs.sha
	$(call logged,place,FLOORPLAN_DB=$(BUILD)/floorplan/floorplan.odb SDC_FILE=$(SDC) STAGE_DIR=$(@D) \
	    $(LAYOUT) flow/place.tcl)
	@cat $(@D)/summary.txt

$(BUILD)/cts/inputs.sha: $(BUILD)/place/placed.odb flow/cts.tcl flow/settings/cts.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha
	$(call logged,cts,PLACE_DB=$(BUILD)/place/placed.odb SDC_FILE=$(SDC) STAGE_DIR=$(@D) $(LAYOUT) flow/cts.tcl)
	@cat $(@D)/summary.txt

## Pictures
$(BUILD)/place/picture.sha: $(BUILD)/place/placed.odb flow/picture.tcl flow/settings/design.tcl FORCE
	$(call stamp)

$(BUILD)/place/placed.png: $(BUILD)/place/picture.sha
	$(call logged,picture,PICTURE_DEF=$(BUILD)/place/placed.def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl)

## Sign-off's early checks
early: $(BUILD)/place/placed.odb
	$(EARLY_CHECK) $(BUILD)/place/placed.def --out build/signoff-early

## Floorplan and scan targets of the placed design
check-floorplan: $(BUILD)/place/placed.odb
	CHECK_DB=$(BUILD)/place/placed.odb $(LAYOUT) flow/check_floorplan.tcl

## Function: the specification's model, unit benches, and sign-off's lock, design, bench and mutant checks
FUNCTION_CHECKS ?= lock,design,bench

model-check:
	python3 -m model selftest

unit:
	tests/unit/run_engine_tb.sh
	tests/unit/run_frontend_tb.sh

function:
	signoff run signoff/spc.toml --only $(FUNCTION_CHECKS) --out build/signoff-function

## Continuous integration: function, own checks, and the flow at full size as far as it goes
.PHONY: check-floorplan model-check unit function ci
ci: model-check unit function xcheck latency place picture slvt check-floorplan gray-buses early

clean:
	rm -rf $(BUILD)
