# Colesberg-SPC build

## Design
ENGINE_COUNT ?= 4
RTL_LIST ?= rtl/files.f
SDC := constraints/spc.sdc
BUILD := build/spc

include tools/tools.mk
include tests/checks.mk
include scripts/checks.mk
include scripts/scan.mk

# The list's words: sources, and +incdir+ folders for synthesis
RTL_WORDS = $(shell sed -e 's@//.*@@' -e 's/\#.*//' $(RTL_LIST))
RTL_SOURCES = $(filter-out +% -%,$(RTL_WORDS))

.PHONY: all synth floorplan place cts grt route eco gds route-gate picture early clean
all: gds picture

synth: $(BUILD)/synth/spc.v
floorplan: $(BUILD)/floorplan/floorplan.odb
place: $(BUILD)/place/placed.odb
cts: $(BUILD)/cts/cts.odb
grt: $(BUILD)/grt/grt.odb
route: $(BUILD)/route/routed.odb
eco: $(BUILD)/eco/eco.odb
picture: $(BUILD)/place/placed.png $(BUILD)/eco/routed.png

## Content stamps
# A stamp holds the hashes of a step's inputs and settings. It is written only when they change, so a step is
# redone for new content and never for a new date.
# The new stamp has a name of its own in each make, so that two makes that share a source never meet there.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $$new; \
	    if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$@ changed"; fi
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

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/spc.v flow/floorplan.tcl flow/memories.tcl flow/pins.tcl flow/grid.tcl \
                               flow/settings/floorplan.tcl \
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

$(BUILD)/grt/inputs.sha: $(BUILD)/cts/cts.odb flow/global_route.tcl flow/settings/route.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

$(BUILD)/grt/grt.odb: $(BUILD)/grt/inputs.sha
	$(call logged,grt,CTS_DB=$(BUILD)/cts/cts.odb SDC_FILE=$(SDC) STAGE_DIR=$(@D) $(LAYOUT) flow/global_route.tcl)
	@cat $(@D)/summary.txt

$(BUILD)/route/inputs.sha: $(BUILD)/grt/grt.odb flow/route.tcl flow/route_checks.tcl flow/settings/route.tcl $(ROUTE_FINISH) \
                           $(FLOW_COMMON) FORCE
	$(call stamp)

$(BUILD)/route/routed.odb: $(BUILD)/route/inputs.sha
	$(call logged,route,GRT_DB=$(BUILD)/grt/grt.odb SDC_FILE=$(SDC) STAGE_DIR=$(@D) $(LAYOUT) flow/route.tcl)
	@cat $(@D)/checks.txt

$(BUILD)/eco/inputs.sha: $(BUILD)/route/routed.odb flow/eco.tcl flow/route_checks.tcl flow/settings/route.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha
	$(call logged,eco,ROUTED_DB=$(BUILD)/route/routed.odb SDC_FILE=$(SDC) STAGE_DIR=$(@D) $(LAYOUT) flow/eco.tcl)
	@cat $(@D)/checks.txt

# Fail on an unrouted net, and on router markers, shorts, unmeasured slack or negative slack of the layout
# that sign-off reads (the ECO stage's), where signoff/pending does not list them
route-gate: $(BUILD)/eco/eco.odb
	python3 flow/check_route.py $(BUILD)/eco/checks.txt signoff/pending

## GDS: the routed DEF merged with the cells' layouts. The memories are abstract and have none.
# $(1) is the DEF and $(2) the top cell's name, spc unless given
STREAM := klayout -zz
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(foreach memory,fakeregfile_128x64 fakeregfile_32x46 fakeram_256x64,$(PLATFORM_DIR)/lef/$(memory).lef)
STREAM_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# The technology file names its LEFs relative to the DEF, so a copy names them in full
define stream
	@sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(STREAM_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt > $(@D)/stream.lyt
	$(call logged,gds,GDS_ALLOW_EMPTY='fake.*' $(STREAM) -rd design_name=$(or $(2),spc) -rd in_def=$(1) \
	    -rd in_files='$(STREAM_CELLS)' -rd seal_file= -rd layer_map= -rd tech_file=$(@D)/stream.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py)
endef

gds: $(BUILD)/route/spc.gds $(BUILD)/eco/spc.gds

$(BUILD)/route/spc.gds: $(BUILD)/route/routed.odb
	$(call stream,$(BUILD)/route/routed.def)

$(BUILD)/eco/spc.gds: $(BUILD)/eco/eco.odb
	$(call stream,$(BUILD)/eco/eco.def)

## Hand-off views of the final layout: abstract, timing models, netlist, parasitics, constraints and GDS
# The layout whose views are written: the block's ECO stage, or with VIEWS_FROM=build/eco1/eco VIEWS_NAME=eco1
# VIEWS=build/eco1/views, release 1.2's. VIEWS_TOP names the files, the abstract's macro and the models' cell,
# and must be the layout's top and that of the settings in FLOW_SETTINGS.
VIEWS_FROM ?= $(BUILD)/eco
VIEWS_NAME ?= eco
VIEWS ?= $(BUILD)/views
VIEWS_TOP ?= spc
VIEWS_CHIP_SDC ?= constraints/spc_chip.sdc
VIEWS_BAD ?= build/views-bad
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_RUN = VIEWS_DB=$(VIEWS_FROM)/$(VIEWS_NAME).odb VIEWS_DIR=$(@D) VIEWS_TOP=$(VIEWS_TOP) SDC_FILE=$(SDC) \
            $(LAYOUT) flow/views.tcl
VIEWS_PREFIX = $(VIEWS)/$(VIEWS_TOP)

$(VIEWS)/inputs.sha: $(VIEWS_FROM)/$(VIEWS_NAME).odb flow/views.tcl flow/settings/design.tcl \
                   $(if $(FLOW_SETTINGS),$(FLOW_SETTINGS)/design.tcl) $(SDC) FORCE
	$(call stamp)

$(VIEWS_PREFIX).lef $(VIEWS_PREFIX)_func.sdc $(VIEWS_PREFIX)_shift.sdc &: $(VIEWS)/inputs.sha
	$(call logged,abstract,VIEWS_STEP=abstract $(VIEWS_RUN))

$(VIEWS_PREFIX)_%.spef: $(VIEWS)/inputs.sha
	$(call logged,spef_$*,VIEWS_STEP=spef VIEWS_CORNER=$* $(VIEWS_RUN))

# One session for each corner and mode, because a model written with several corners loaded takes the slow
# one's delays. The model's pulse widths and reset bounds are then replaced by the flat timing's.
define model_view
$(VIEWS_PREFIX)_$(1)_$(2).lib: $(VIEWS_PREFIX)_$(1).spef flow/model_patch.py
	$$(call logged,$(1)_$(2),VIEWS_STEP=model VIEWS_CORNER=$(1) VIEWS_MODE=$(2) $$(VIEWS_RUN))
	python3 flow/model_patch.py $(VIEWS_PREFIX)_$(1)_$(2).raw.lib $(VIEWS_PREFIX)_$(1)_$(2).pulse.txt \
	    $(VIEWS_PREFIX)_$(1)_$(2).bounds.txt $$@ "the model of $(1) in $(2) mode as written" > $$(@D)/$(1)_$(2).patch.log
endef
$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(eval $(call model_view,$(corner),$(mode)))))

$(VIEWS_PREFIX).v: $(VIEWS_FROM)/$(VIEWS_NAME).odb
	@mkdir -p $(@D)
	cp $(VIEWS_FROM)/$(VIEWS_TOP).v $@

$(VIEWS_PREFIX).gds: $(VIEWS_FROM)/$(VIEWS_TOP).gds
	@mkdir -p $(@D)
	cp $< $@

VIEWS_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(VIEWS_PREFIX)_$(corner)_$(mode).lib))
VIEWS_FILES := $(VIEWS_PREFIX).lef $(VIEWS_PREFIX)_func.sdc $(VIEWS_PREFIX)_shift.sdc $(VIEWS_PREFIX).v \
               $(VIEWS_PREFIX).gds $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PREFIX)_$(corner).spef) $(VIEWS_MODELS)

# Compare the abstract with the layout's die, pins and routed shapes, and each model's ports and clock-to-output
$(VIEWS)/checks.txt: $(VIEWS_FILES) flow/check_views.py
	python3 flow/check_views.py $(VIEWS) $(VIEWS_FROM)/$(VIEWS_NAME).def $(VIEWS_TOP) $(VIEWS_CORNERS) > $@.new \
	    || { cat $@.new; exit 1; }
	@mv $@.new $@; cat $@

## Timing models against flat timing: a chip-level wrapper timed with the block flat and with each model
MODEL_CHECK := $(VIEWS)/model-check
CHIP_WRAPPER := $(MODEL_CHECK)/$(VIEWS_TOP)_chip.v
MODEL_CHECK_INPUTS := flow/model_check.tcl $(VIEWS_CHIP_SDC) $(CHIP_WRAPPER)
MODEL_CHECK_RUN = VIEWS_DIR=$(VIEWS) VIEWS_TOP=$(VIEWS_TOP) CHECK_WRAPPER=$(CHIP_WRAPPER) CHECK_SDC=$(VIEWS_CHIP_SDC) \
                  CHECK_OUT=$@ $(LAYOUT) flow/model_check.tcl

$(CHIP_WRAPPER): $(VIEWS_PREFIX).v flow/chip_wrapper.py
	@mkdir -p $(@D)
	python3 flow/chip_wrapper.py $< $@ $(VIEWS_TOP)

define model_check
$(MODEL_CHECK)/$(1)_$(2)_flat.txt: $(VIEWS_PREFIX).v $(VIEWS_PREFIX)_$(1).spef $(MODEL_CHECK_INPUTS)
	$$(call logged,$(1)_$(2)_flat,CHECK_CORNER=$(1) CHECK_MODE=$(2) CHECK_VIEW=flat $$(MODEL_CHECK_RUN))

$(MODEL_CHECK)/$(1)_$(2)_model.txt: $(VIEWS_PREFIX).lef $(VIEWS_PREFIX)_$(1)_$(2).lib $(MODEL_CHECK_INPUTS)
	$$(call logged,$(1)_$(2)_model,CHECK_CORNER=$(1) CHECK_MODE=$(2) CHECK_VIEW=model $$(MODEL_CHECK_RUN))
endef
$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(eval $(call model_check,$(corner),$(mode)))))

MODEL_CHECK_PAIRS := $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),\
                         $(corner):$(mode):$(MODEL_CHECK)/$(corner)_$(mode)_flat.txt:$(MODEL_CHECK)/$(corner)_$(mode)_model.txt))

$(VIEWS)/models.txt: $(foreach pair,$(MODEL_CHECK_PAIRS),$(word 3,$(subst :, ,$(pair))) $(word 4,$(subst :, ,$(pair)))) \
                     flow/compare_models.py flow/settings/model_causes.txt
	python3 flow/compare_models.py --causes flow/settings/model_causes.txt $(MODEL_CHECK_PAIRS) > $@.new \
	    || { cat $@.new; exit 1; }
	@mv $@.new $@; cat $@

.PHONY: views views-bad
views: $(VIEWS)/checks.txt $(VIEWS)/models.txt

# Each views check on a bad copy: a pin moved by a track, a pulse width below flat, an arc 20 ps optimistic
views-bad: views
	VIEWS=$(VIEWS) VIEWS_TOP=$(VIEWS_TOP) DEF=$(VIEWS_FROM)/$(VIEWS_NAME).def CHECK_SDC=$(VIEWS_CHIP_SDC) \
	    OUT=$(VIEWS_BAD) LAYOUT='$(LAYOUT)' tests/views/run_bad_views.sh

## Pictures
$(BUILD)/place/picture.sha: $(BUILD)/place/placed.odb flow/picture.tcl flow/settings/design.tcl FORCE
	$(call stamp)

$(BUILD)/place/placed.png: $(BUILD)/place/picture.sha
	$(call logged,picture,PICTURE_DEF=$(BUILD)/place/placed.def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl)

$(BUILD)/eco/picture.sha: $(BUILD)/eco/eco.odb flow/picture.tcl flow/settings/design.tcl FORCE
	$(call stamp)

$(BUILD)/eco/routed.png: $(BUILD)/eco/picture.sha
	$(call logged,picture,PICTURE_DEF=$(BUILD)/eco/eco.def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl)

## Sign-off's early checks
early: $(BUILD)/place/placed.odb
	$(EARLY_CHECK) $(BUILD)/place/placed.def --out build/signoff-early

## Floorplan and scan targets of the placed design
check-floorplan: $(BUILD)/place/placed.odb
	CHECK_DB=$(BUILD)/place/placed.odb $(LAYOUT) flow/check_floorplan.tcl

## Function: the specification's model, unit benches, and sign-off's lock, design, bench, mutant and coverage checks
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

model-check:
	python3 -m model selftest

unit:
	tests/unit/run_engine_tb.sh
	tests/unit/run_frontend_tb.sh

# Cores of the function checks, pinned so that CI's two levels share the machine
FUNCTION_CORES ?= 8

function:
	signoff run signoff/spc.toml -j $(FUNCTION_CORES) --only $(FUNCTION_CHECKS) --out build/signoff-function

## Continuous integration: the steps of spc and spc6 in lanes side by side, at pinned core counts
# spc: function, own checks, the flow at full size through the routed ECO, release 1.2's ECO through detailed
# routing with its netlist proved against the patched RTL, and both releases' layouts against their hashes.
# spc6: function (in three runs), reset and latency checks, the flow through the routed ECO stage and its netlist
# proved.
CI_SPC := model-check unit function xcheck latency place picture slvt check-floorplan gray-buses early route route-gate \
          equivalence eco1-unit eco1-xcheck eco1 eco1-route-gate eco1-equivalence release-layouts
CI_SPC6 := spc6-function-bench spc6-function-coverage spc6-function-mutants spc6-xcheck spc6-latency spc6-place \
           spc6-check-floorplan spc6-spares-bad spc6-spare-census-bad spc6-early spc6-route-gate spc6-equivalence \
           spc6-release-layouts

.PHONY: check-floorplan model-check unit function ci ci-spc ci-spc6 ci-steps release-layouts
ci-spc: $(CI_SPC)
ci-spc6: $(CI_SPC6)

# The steps of a lane run one after another, and the lanes side by side. spc6's mutant run is the longest step,
# so it starts at once in a lane of its own. Each early run starts when its placement is done, because its two
# last timing runs hold a core each for minutes and would otherwise be left alone at the end.
CI_LANES := mutants coverage bench function spc spc6 early spc6-early
CI_LANE_mutants := spc6-function-mutants
CI_LANE_coverage := spc6-function-coverage
CI_LANE_bench := spc6-function-bench
CI_LANE_function := function
CI_LANE_spc := model-check unit xcheck latency place picture slvt check-floorplan gray-buses route route-gate equivalence \
               eco1-unit eco1-xcheck eco1 eco1-route-gate eco1-equivalence release-layouts
CI_LANE_spc6 := spc6-xcheck spc6-latency spc6-place spc6-check-floorplan spc6-spares-bad spc6-spare-census-bad \
                spc6-route-gate spc6-equivalence spc6-release-layouts
CI_LANE_early := early
CI_LANE_spc6-early := spc6-early
CI_LANE_STEPS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))

# Stop on a step in no lane, a lane's step of neither level, or a step in two lanes
ifneq ($(filter-out $(CI_LANE_STEPS),$(CI_SPC) $(CI_SPC6)),)
$(error steps of CI in no lane: $(filter-out $(CI_LANE_STEPS),$(CI_SPC) $(CI_SPC6)))
endif
ifneq ($(filter-out $(CI_SPC) $(CI_SPC6),$(CI_LANE_STEPS)),)
$(error steps in CI's lanes that neither level lists: $(filter-out $(CI_SPC) $(CI_SPC6),$(CI_LANE_STEPS)))
endif
ifneq ($(words $(CI_LANE_STEPS)),$(words $(sort $(CI_LANE_STEPS))))
$(error a step of CI stands in two lanes)
endif

# Order each lane, and each early run after its placement
ci_order = $(if $(word 2,$(1)),$(eval ci/$(word 2,$(1)): ci/$(word 1,$(1)))$(call ci_order,$(wordlist 2,$(words $(1)),$(1))))
$(foreach lane,$(CI_LANES),$(call ci_order,$(CI_LANE_$(lane))))
ci/early: ci/place
ci/spc6-early: ci/spc6-place

# Run a step in a make of its own, one job at a time, into its log under build/ci/LEVEL, and tell its time and
# when it ended after CI began
CI_STEPS := $(addprefix ci/,$(CI_LANE_STEPS))
.PHONY: $(CI_STEPS)
ci-steps: $(CI_STEPS)

$(CI_STEPS): ci/%:
	@level=$(if $(filter $*,$(CI_SPC6)),spc6,spc); log=build/ci/$$level/$*.log; begin=$$(date +%s); \
	$(MAKE) -j1 --no-print-directory $* > $$log 2>&1; status=$$?; end=$$(date +%s); \
	[ $$status -eq 0 ] && result=passed || result=FAILED; \
	echo "ci: $$level: $* $$result in $$(( end - begin )) s, ended at $$(( end - $${CI_START:-$$begin} )) s" | tee -a $$log; \
	exit $$status

# The patched sources that both levels read are made first, so that no two steps write them at once. Each
# level's log holds its steps' logs in the order of CI_SPC and CI_SPC6.
ci:
	@rm -rf build/ci; mkdir -p build/ci/spc build/ci/spc6
	$(MAKE) --no-print-directory eco-src spc6-src
	@echo "ci: load $$(cut -d ' ' -f 1-3 /proc/loadavg) at the start"; \
	CI_START=$$(date +%s); export CI_START; \
	$(MAKE) --no-print-directory -k -j $(words $(CI_LANES)) ci-steps; status=$$?; \
	echo "ci: load $$(cut -d ' ' -f 1-3 /proc/loadavg) at the end, after $$(( $$(date +%s) - CI_START )) s"; \
	for level in spc spc6; do \
	    if [ $$level = spc ]; then steps="$(CI_SPC)"; else steps="$(CI_SPC6)"; fi; \
	    for step in $$steps; do \
	        cat build/ci/$$level/$$step.log 2>/dev/null || echo "ci: $$level: $$step not run"; \
	    done > build/ci/$$level.log; \
	    last=$$(sed -n "s/^ci: $$level: .* ended at \([0-9]*\) s$$/\1/p" build/ci/$$level.log | sort -n | tail -1); \
	    echo "ci: $$level's steps ended after $$last s"; \
	done; \
	echo "==== spc"; cat build/ci/spc.log; echo "==== spc6"; cat build/ci/spc6.log; \
	[ $$status -eq 0 ] && echo "ci: every step passed" || { echo "ci: failed"; exit 1; }

# Releases 1.0.1 and 1.2 rebuild byte for byte
release-layouts: eco1
	sha256sum --strict -c flow/release-layouts.sha256

clean:
	rm -rf $(BUILD)

## Equivalence of the last netlist of the flow with the RTL
EQUIV_DB ?= $(BUILD)/eco/eco.odb
include tools/equivalence.mk

## Release 1.2 sources: the released RTL, model and testbench with the ECO's patches applied to a copy: release
## 1.1's adaptation hold, then the buffer crossing mend
ECO_SRC := build/eco1/src
ECO_PATCHES := $(wildcard eco/model.patch eco/rtl.patch eco/tb.patch eco/tests.patch eco/crossings-rtl.patch \
                           eco/crossings-tb.patch eco/crossings-tests.patch)
ECO_RELEASED := $(shell find rtl model tb tests macros -type f -not -name '*.pyc' | sort)

$(ECO_SRC)/inputs.sha: $(ECO_RELEASED) $(ECO_PATCHES) FORCE
	$(call stamp)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/macros
	cp -r rtl model tb tests macros $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sed -e 's|^\(rtl/\)|$(ECO_SRC)/\1|' $(ECO_SRC)/rtl/files.f > $(ECO_SRC)/files.f
	@touch $@

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/applied

## Release 1.2 synthesis: the patched copy with the release's own synthesis script
ECO_BUILD := build/eco1
ECO_RTL_WORDS = $(shell sed -e "s@//.*@@" $(ECO_SRC)/files.f)

$(ECO_BUILD)/synth/inputs.sha: $(ECO_SRC)/applied tools/synth.tcl $(SDC) FORCE
	$(call stamp,ENGINE_COUNT=$(ENGINE_COUNT) $(shell cat $(ECO_SRC)/inputs.sha 2>/dev/null | sha256sum))

$(ECO_BUILD)/synth/spc.v: $(ECO_BUILD)/synth/inputs.sha
	$(call logged,synth,SYNTH_SOURCES='$(ECO_RTL_WORDS)' ENGINE_COUNT=$(ENGINE_COUNT) SYNTH_SDC=$(SDC) \
	    SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) $(SYNTHESIS))

eco-synth: $(ECO_BUILD)/synth/spc.v

## Release 1.2 ECO stage on release 1.0.1's routed layout: the changed cones found by random simulation of both
## synthesized netlists, copied into the layout, placed, stitched, repaired and routed
ECO_LIBERTY = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib* $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*.lib*) \
              $(foreach memory,fakeregfile_128x64 fakeregfile_32x46 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

$(ECO_BUILD)/patch.json: $(BUILD)/synth/spc.v $(ECO_BUILD)/synth/spc.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $(BUILD)/synth/spc.v --new $(ECO_BUILD)/synth/spc.v \
	    --liberty $(ECO_LIBERTY) --out $@ > $(@D)/cones.log || { tail -20 $(@D)/cones.log; exit 1; }
	@grep -v "^  retyped" $(@D)/cones.log | tail -20

$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/patch.json scripts/eco_patch_tcl.py
	python3 scripts/eco_patch_tcl.py $< $@

$(ECO_BUILD)/eco/inputs.sha: $(BUILD)/eco/eco.odb $(ECO_BUILD)/patch.tcl flow/eco1.tcl flow/route_checks.tcl \
                             flow/settings/route.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

$(ECO_BUILD)/eco/eco1.odb: $(ECO_BUILD)/eco/inputs.sha
	$(call logged,eco1,START_DB=$(BUILD)/eco/eco.odb PATCH_TCL=$(ECO_BUILD)/patch.tcl SDC_FILE=$(SDC) \
	    STAGE_DIR=$(@D) $(LAYOUT) flow/eco1.tcl)
	@cat $(@D)/counts.txt $(@D)/checks.txt

$(ECO_BUILD)/eco/spc.gds: $(ECO_BUILD)/eco/eco1.odb
	$(call stream,$(ECO_BUILD)/eco/eco1.def)

.PHONY: eco1 eco1-route-gate
eco1: $(ECO_BUILD)/eco/spc.gds $(ECO_BUILD)/eco/routed.png

$(ECO_BUILD)/eco/routed.png: $(ECO_BUILD)/eco/eco1.odb flow/picture_eco.tcl scripts/mark_picture.py
	$(call logged,picture,PICTURE_DEF=$(ECO_BUILD)/eco/eco1.def PICTURE_PNG=$(@D)/plain.png $(PICTURE) flow/picture_eco.tcl)
	python3 scripts/mark_picture.py $(ECO_BUILD)/eco/eco1.def $(ECO_BUILD)/eco/added.txt $(@D)/plain.png $@

eco1-route-gate: $(ECO_BUILD)/eco/eco1.odb
	python3 flow/check_route.py $(ECO_BUILD)/eco/checks.txt signoff/pending

## Release 1.2 checks: the ECO's sign-off and the block's own checks on the ECO layout and the patched sources
ECO_DB := $(ECO_BUILD)/eco/eco1.odb
ECO_CHECKS := eco1 eco1-views eco1-full-signoff eco1-unit eco1-xcheck eco1-latency eco1-slvt eco1-check-floorplan eco1-gray-buses \
              eco1-clock-tree eco1-clock-corners eco1-scan-shift eco1-equivalence eco1-bench-latency

.PHONY: $(filter-out eco1,$(ECO_CHECKS)) release-eco1
eco1-views: eco1
	$(MAKE) --no-print-directory views VIEWS_FROM=$(ECO_BUILD)/eco VIEWS_NAME=eco1 VIEWS=$(ECO_BUILD)/views

eco1-full-signoff: eco1 eco-src
	signoff run signoff/spc_eco1.toml --out build/signoff-eco1-full $(SIGNOFF_FLAGS)

release-eco1: eco1 eco-src
	signoff run signoff/spc_eco1.toml --release --out build/signoff-eco1-release

# The unit benches on the patched copy, whose front end bench checks the buffers' read pointer crossing
eco1-unit: eco-src
	$(ECO_SRC)/tests/unit/run_engine_tb.sh
	$(ECO_SRC)/tests/unit/run_frontend_tb.sh

eco1-xcheck: eco-src
	SIMULATOR_4STATE='$(SIMULATOR_4STATE)' CHECKS_BUILD=$(abspath $(ECO_BUILD)/checks) $(ECO_SRC)/tests/xcheck/run_xcheck.sh

eco1-latency: eco-src
	VERILATOR='$(VERILATOR)' CHECKS_BUILD=$(abspath $(ECO_BUILD)/checks) $(ECO_SRC)/tests/latency/run_latency.sh

eco1-slvt: eco1
	$(PYTHON3) scripts/slvt_share.py --label synthesized $(ECO_BUILD)/synth/spc.v
	$(PYTHON3) scripts/slvt_share.py --label final $(ECO_BUILD)/eco/spc.v

eco1-check-floorplan eco1-gray-buses eco1-clock-tree: eco1
	$(MAKE) --no-print-directory $(patsubst eco1-%,%,$@) CHECK_DB=$(ECO_DB)

eco1-clock-corners: eco1
	$(MAKE) --no-print-directory clock-corners CHECK_DB=$(ECO_DB) CLOCK_PARASITICS=build/signoff-eco1-full/parasitics

eco1-scan-shift: eco1
	$(MAKE) --no-print-directory scan-shift SCAN_STAGES=$(ECO_BUILD) SCAN_NETLIST=build/scan/netlists/eco/eco1.v

eco1-equivalence: eco1 eco-src
	$(MAKE) --no-print-directory equivalence EQUIV_DB=$(ECO_DB) EQUIV_RTL_LIST=$(ECO_SRC)/files.f EQUIV_SYNTH=$(ECO_BUILD)/synth/spc.v \
	    EQUIV_DIR=$(shell readlink -f build)/equiv-eco1

# The bench gives the spread in whole ps, so a spread of one core cycle reads 0.741 ns
eco1-bench-latency: eco-src
	signoff run signoff/spc_eco1.toml --only bench --out build/signoff-eco1-bench
	python3 -c "import json, sys; figures = json.load(open('build/signoff-eco1-bench/report.json'))['figures']; \
	    spread = figures.get('bench_latency_spread_ns'); print('latency spread', spread, 'ns'); \
	    sys.exit(0 if spread is not None and spread <= round(0.7407, 3) else 1)"

## Sign-off: every result from the committed files to GDS, the sign-off command and the project's own checks, for
## release 1.0.1 (spc), release 1.2 (spc_eco1) and the six-engine derivative spc6 (release 2.2)
# Each step runs even when an earlier one fails, and the target fails if any did, so that one run lists all
# the open work.
FINAL_DB := $(BUILD)/eco/eco.odb
SIGNOFF_STEPS := gds views full-signoff xcheck latency slvt check-floorplan gray-buses clock-tree clock-corners scan-shift \
                 equivalence bench-latency

.PHONY: signoff full-signoff bench-latency

# The layouts are built first in one make: release 1.0.1, release 1.2's ECO on it, and spc6's release 2.1 with
# release 2.2's ECO on it. The levels' checks then run in three lanes side by side, the
# steps of a lane one after another. The whole sign-off runs share one lane, because two of them at once do not
# fit the memory, and spc6's, the longest, goes first; each level's clock corners follow its whole run, whose
# parasitics they read. spc's and release 1.2's own checks share a lane, since their scan shift runs share a
# folder.
SIGNOFF_LAYOUTS := gds eco1 spc6-gds
SIGNOFF_LANES := whole spc spc6
SIGNOFF_LANE_whole := spc6-full-signoff spc6-clock-corners full-signoff clock-corners eco1-full-signoff eco1-clock-corners
SIGNOFF_LANE_spc := views xcheck latency slvt check-floorplan gray-buses clock-tree scan-shift equivalence bench-latency \
                    eco1-views eco1-unit eco1-xcheck eco1-latency eco1-slvt eco1-check-floorplan eco1-gray-buses eco1-clock-tree \
                    eco1-scan-shift eco1-equivalence eco1-bench-latency
SIGNOFF_LANE_spc6 := spc6-release-layouts spc6-views spc6-xcheck spc6-latency spc6-slvt spc6-check-floorplan spc6-spares-bad \
                     spc6-spare-census-bad spc6-gray-buses spc6-clock-tree \
                     spc6-scan-shift spc6-equivalence spc6-bench-latency
SIGNOFF_LANE_STEPS := $(SIGNOFF_LAYOUTS) $(foreach lane,$(SIGNOFF_LANES),$(SIGNOFF_LANE_$(lane)))

# Each step runs even when an earlier one fails, into build/signoff-log/STEP.log, and the target fails if any
# did, so that one run lists all the open work. spc's own checks read its final layout.
SIGNOFF_SPC_ARGS := CHECK_DB=$(FINAL_DB) EQUIV_DB=$(FINAL_DB) SCAN_NETLIST=build/scan/netlists/eco/eco.v
signoff:
	@rm -rf build/signoff-log; mkdir -p build/signoff-log; start=$$(date +%s); \
	run_step() { \
	    case " $(SIGNOFF_STEPS) " in *" $$1 "*) args="$(SIGNOFF_SPC_ARGS)";; *) args="";; esac; \
	    begin=$$(date +%s); \
	    $(MAKE) --no-print-directory $$1 $$args > build/signoff-log/$$1.log 2>&1 && result=passed || result=FAILED; \
	    echo "signoff: $$1 $$result in $$(( $$(date +%s) - begin )) s, ended at $$(( $$(date +%s) - start )) s" \
	        | tee -a build/signoff-log/$$1.log; \
	}; \
	run_lane() { for step in "$$@"; do run_step $$step; done > build/signoff-log/lane-$$lane.txt; }; \
	echo "signoff: layouts $(SIGNOFF_LAYOUTS)"; \
	$(MAKE) --no-print-directory -j 3 $(SIGNOFF_LAYOUTS) > build/signoff-log/layouts.log 2>&1 \
	    && layouts=passed || layouts=FAILED; \
	echo "signoff: layouts $$layouts after $$(( $$(date +%s) - start )) s" | tee -a build/signoff-log/layouts.log; \
	$(foreach lane,$(SIGNOFF_LANES),lane=$(lane); echo "signoff: lane $(lane): $(SIGNOFF_LANE_$(lane))"; \
	    run_lane $(SIGNOFF_LANE_$(lane)) & ) \
	wait; \
	echo "==== layouts"; cat build/signoff-log/layouts.log; \
	for step in $(filter-out $(SIGNOFF_LAYOUTS),$(SIGNOFF_LANE_STEPS)); do \
	    echo "==== $$step"; cat build/signoff-log/$$step.log 2>/dev/null || echo "signoff: $$step not run"; \
	done; \
	cat build/signoff-log/lane-*.txt; \
	failed=$$(sed -n 's/^signoff: \([^ ]*\) FAILED in .*/\1/p' build/signoff-log/lane-*.txt | tr '\n' ' '); \
	[ $$layouts = passed ] || failed="layouts $$failed"; \
	for step in $(filter-out $(SIGNOFF_LAYOUTS),$(SIGNOFF_LANE_STEPS)); do \
	    grep -q "^signoff: $$step \(passed\|FAILED\) in" build/signoff-log/lane-*.txt || failed="$$failed $$step"; \
	done; \
	echo "signoff: wall time $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; echo "signoff: every step passed"

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run
SIGNOFF_FLAGS ?=

full-signoff: gds
	signoff run signoff/spc.toml --out build/signoff-full $(SIGNOFF_FLAGS)

# The release bars on the final layout, which allow nothing open
.PHONY: release
release: gds
	signoff run signoff/spc.toml --release --out build/signoff-release

# Latency repeatability across resets and re-locks, from the bench's latency run
# The bench gives the spread in whole ps, so a spread of one core cycle reads 0.741 ns
bench-latency:
	signoff run signoff/spc.toml --only bench --out build/signoff-bench
	python3 -c "import json, sys; figures = json.load(open('build/signoff-bench/report.json'))['figures']; \
	    spread = figures.get('bench_latency_spread_ns'); print('latency spread', spread, 'ns'); \
	    sys.exit(0 if spread is not None and spread <= round(0.7407, 3) else 1)"

## The six-engine derivative spc6
include spc6/spc6.mk

# The sign-off lanes against the levels' steps, once spc6's are known
ifneq ($(filter-out $(SIGNOFF_LANE_STEPS),$(SIGNOFF_STEPS) $(ECO_CHECKS) $(SPC6_CHECKS)),)
$(error sign-off steps in no lane: $(filter-out $(SIGNOFF_LANE_STEPS),$(SIGNOFF_STEPS) $(ECO_CHECKS) $(SPC6_CHECKS)))
endif
ifneq ($(filter-out $(SIGNOFF_STEPS) $(ECO_CHECKS) $(SPC6_CHECKS),$(SIGNOFF_LANE_STEPS)),)
$(error steps in the sign-off lanes that no level lists: $(filter-out $(SIGNOFF_STEPS) $(ECO_CHECKS) $(SPC6_CHECKS),$(SIGNOFF_LANE_STEPS)))
endif
ifneq ($(words $(SIGNOFF_LANE_STEPS)),$(words $(sort $(SIGNOFF_LANE_STEPS))))
$(error a sign-off step stands in two lanes)
endif
