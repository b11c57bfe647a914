## Six-engine derivative spc6: release 1.1's patched sources with the derivative's own patches, synthesized with
## the release's script at ENGINE_COUNT = 6 and laid out flat with its own floorplan and settings
#
# The top-level Makefile includes this file after the release 1.1 rules, whose patched copy it starts from.

SPC6 := build/spc6
SPC6_SRC := $(SPC6)/src
SPC6_PATCHES := $(wildcard spc6/rtl.patch spc6/tb.patch spc6/tests.patch)
SPC6_ENGINES := 6
SPC6_SETTINGS := flow/spc6/settings
SPC6_LAYOUT = FLOW_SETTINGS=$(SPC6_SETTINGS) LAYOUT_THREADS=$(SPC6_THREADS) $(LAYOUT)
SPC6_THREADS ?= 6
# Sign-off of a level this size fits the memory at four cores
SPC6_SIGNOFF_CORES ?= 4

## Sources: release 1.1's patched copy, then the derivative's patches
$(SPC6_SRC)/inputs.sha: $(ECO_SRC)/inputs.sha $(ECO_SRC)/applied $(SPC6_PATCHES) FORCE
	$(call stamp)

$(SPC6_SRC)/applied: $(SPC6_SRC)/inputs.sha
	rm -rf $(SPC6_SRC)/rtl $(SPC6_SRC)/model $(SPC6_SRC)/tb $(SPC6_SRC)/tests $(SPC6_SRC)/macros
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/macros $(SPC6_SRC)/
	@for patch in $(SPC6_PATCHES); do echo "applying $$patch"; patch -s -p1 -d $(SPC6_SRC) < $$patch || exit 1; done
	sed -e 's|^\(rtl/\)|$(SPC6_SRC)/\1|' $(SPC6_SRC)/rtl/files.f > $(SPC6_SRC)/files.f
	@touch $@

.PHONY: spc6-src spc6-synth spc6-floorplan spc6-place spc6-cts spc6-grt spc6-route spc6-eco spc6-gds spc6-picture
spc6-src: $(SPC6_SRC)/applied

## Sources of release 2.1, the ECO's start: release 1.1's patches without the crossing mend, then the derivative's
SPC6_START := build/spc6-start
SPC6_START_SRC := $(SPC6_START)/src
SPC6_START_PATCHES := $(filter-out eco/crossings-%,$(ECO_PATCHES)) $(SPC6_PATCHES)

$(SPC6_START_SRC)/inputs.sha: $(ECO_RELEASED) $(SPC6_START_PATCHES) FORCE
	$(call stamp)

$(SPC6_START_SRC)/applied: $(SPC6_START_SRC)/inputs.sha
	rm -rf $(SPC6_START_SRC)/rtl $(SPC6_START_SRC)/model $(SPC6_START_SRC)/tb $(SPC6_START_SRC)/tests $(SPC6_START_SRC)/macros
	cp -r rtl model tb tests macros $(SPC6_START_SRC)/
	@for patch in $(SPC6_START_PATCHES); do echo "applying $$patch"; patch -s -p1 -d $(SPC6_START_SRC) < $$patch || exit 1; done
	sed -e 's|^\(rtl/\)|$(SPC6_START_SRC)/\1|' $(SPC6_START_SRC)/rtl/files.f > $(SPC6_START_SRC)/files.f
	@touch $@

## Synthesis with the release's script, top spc6
SPC6_RTL_WORDS = $(shell sed -e "s@//.*@@" $(SPC6_SRC)/files.f)

# The stamp holds the RTL's content, so that a change of the benches' patches alone leaves the netlist
$(SPC6)/synth/inputs.sha: $(SPC6_SRC)/applied tools/synth.tcl $(SDC) FORCE
	$(call stamp,ENGINE_COUNT=$(SPC6_ENGINES) top spc6 $(shell cat $(filter-out +% -%,$(SPC6_RTL_WORDS)) | sha256sum))

$(SPC6)/synth/spc6.v: $(SPC6)/synth/inputs.sha
	$(call logged,synth,SYNTH_SOURCES='$(SPC6_RTL_WORDS)' SYNTH_TOP=spc6 ENGINE_COUNT=$(SPC6_ENGINES) SYNTH_SDC=$(SDC) \
	    SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) $(SYNTHESIS))

spc6-synth: $(SPC6)/synth/spc6.v

SPC6_START_RTL_WORDS = $(shell sed -e "s@//.*@@" $(SPC6_START_SRC)/files.f)

$(SPC6_START)/synth/inputs.sha: $(SPC6_START_SRC)/applied tools/synth.tcl $(SDC) FORCE
	$(call stamp,ENGINE_COUNT=$(SPC6_ENGINES) top spc6 $(shell cat $(filter-out +% -%,$(SPC6_START_RTL_WORDS)) | sha256sum))

$(SPC6_START)/synth/spc6.v: $(SPC6_START)/synth/inputs.sha
	$(call logged,synth,SYNTH_SOURCES='$(SPC6_START_RTL_WORDS)' SYNTH_TOP=spc6 ENGINE_COUNT=$(SPC6_ENGINES) \
	    SYNTH_SDC=$(SDC) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) $(SYNTHESIS))

## Layout: the derivative's floorplan script, then the release's stage scripts with the derivative's settings
# Release 2.1's layout is built with spare cells in build/spc6 from its own netlist, and the setting stands in
# each stage's stamp. The ECO on it is the level's final layout.
SPC6_COMMON := flow/load.tcl flow/scan.tcl flow/spares.tcl flow/settings/design.tcl $(SPC6_SETTINGS)/design.tcl $(SDC)

# A stage: folder, database, script, the variable that names its input, the input, more inputs, the report to
# show, the build folder and the spare setting
define spc6_stage
$(8)/$(1)/inputs.sha: $(5) $(3) $(6) $(SPC6_COMMON) FORCE
	$$(call stamp,threads $$(SPC6_THREADS) spare cells $(9))

$(8)/$(1)/$(2).odb: $(8)/$(1)/inputs.sha
	$$(call logged,$(1),$(4)=$(5) SDC_FILE=$(SDC) STAGE_DIR=$$(@D) SPARE_CELLS=$(9) $$(SPC6_LAYOUT) $(3))
	@cat $$(@D)/$(7)
endef

# The stages of one build folder, with spare cells on (1) or off (0)
define spc6_layout
$(call spc6_stage,floorplan,floorplan,flow/spc6/floorplan.tcl,NETLIST,$(SPC6_START)/synth/spc6.v,\
    flow/memories.tcl flow/pins.tcl flow/grid.tcl flow/settings/floorplan.tcl $(SPC6_SETTINGS)/floorplan.tcl,report.txt,$(1),$(2))
$(call spc6_stage,place,placed,flow/place.tcl,FLOORPLAN_DB,$(1)/floorplan/floorplan.odb,\
    flow/settings/place.tcl $(SPC6_SETTINGS)/place.tcl,summary.txt,$(1),$(2))
$(call spc6_stage,cts,cts,flow/cts.tcl,PLACE_DB,$(1)/place/placed.odb,\
    flow/settings/cts.tcl $(SPC6_SETTINGS)/cts.tcl $(SPC6_SETTINGS)/spares.tcl $(SPC6_SETTINGS)/floorplan.tcl \
    flow/settings/floorplan.tcl,summary.txt,$(1),$(2))
$(call spc6_stage,grt,grt,flow/global_route.tcl,CTS_DB,$(1)/cts/cts.odb,\
    flow/settings/route.tcl $(SPC6_SETTINGS)/route.tcl,summary.txt,$(1),$(2))
$(call spc6_stage,route,routed,flow/route.tcl,GRT_DB,$(1)/grt/grt.odb,\
    flow/route_checks.tcl flow/settings/route.tcl $(SPC6_SETTINGS)/route.tcl $(ROUTE_FINISH),checks.txt,$(1),$(2))
$(call spc6_stage,eco,eco,flow/eco.tcl,ROUTED_DB,$(1)/route/routed.odb,\
    flow/route_checks.tcl flow/settings/route.tcl $(SPC6_SETTINGS)/route.tcl,checks.txt,$(1),$(2))
endef

$(eval $(call spc6_layout,$(SPC6),1))

spc6-floorplan: $(SPC6)/floorplan/floorplan.odb
spc6-place: $(SPC6)/place/placed.odb
spc6-cts: $(SPC6)/cts/cts.odb
spc6-grt: $(SPC6)/grt/grt.odb
spc6-route: $(SPC6)/route/routed.odb
spc6-eco: $(SPC6)/eco/eco.odb

## ECO on release 2.1's routed layout: the crossing mend's cones, found from both netlists, copied in, placed,
## stitched, repaired and routed with every start cell and spare kept
SPC6_ECO := $(SPC6)/eco1

$(SPC6_ECO)/patch.json: $(SPC6_START)/synth/spc6.v $(SPC6)/synth/spc6.v scripts/eco_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --old $(SPC6_START)/synth/spc6.v --new $(SPC6)/synth/spc6.v \
	    --liberty $(ECO_LIBERTY) --out $@ > $(@D)/cones.log || { tail -20 $(@D)/cones.log; exit 1; }
	@grep -v "^  retyped" $(@D)/cones.log | tail -20

$(SPC6_ECO)/patch.tcl: $(SPC6_ECO)/patch.json scripts/eco_patch_tcl.py
	python3 scripts/eco_patch_tcl.py $< $@

$(SPC6_ECO)/inputs.sha: $(SPC6)/eco/eco.odb $(SPC6_ECO)/patch.tcl flow/eco1.tcl flow/route_checks.tcl \
                        flow/settings/route.tcl $(SPC6_SETTINGS)/route.tcl $(SPC6_COMMON) FORCE
	$(call stamp,threads $(SPC6_THREADS) spare cells 1)

$(SPC6_ECO)/eco1.odb: $(SPC6_ECO)/inputs.sha
	$(call logged,eco1,START_DB=$(SPC6)/eco/eco.odb PATCH_TCL=$(SPC6_ECO)/patch.tcl SDC_FILE=$(SDC) STAGE_DIR=$(@D) \
	    SPARE_CELLS=1 $(SPC6_LAYOUT) flow/eco1.tcl)
	@cat $(@D)/counts.txt $(@D)/checks.txt

$(SPC6)/eco/spc6.gds: $(SPC6)/eco/eco.odb
	$(call stream,$(SPC6)/eco/eco.def,spc6)

$(SPC6_ECO)/spc6.gds: $(SPC6_ECO)/eco1.odb
	$(call stream,$(SPC6_ECO)/eco1.def,spc6)

.PHONY: spc6-start spc6-eco1 spc6-release-layouts
spc6-start: $(SPC6)/eco/spc6.gds
spc6-eco1: $(SPC6_ECO)/eco1.odb
spc6-gds: $(SPC6_ECO)/spc6.gds

# Release 2.1's layout and release 2.2's ECO on it rebuild byte for byte
spc6-release-layouts: spc6-eco1
	sha256sum --strict -c flow/spc6/release-layouts.sha256

.PHONY: spc6-route-gate
spc6-route-gate: $(SPC6_ECO)/eco1.odb
	python3 flow/check_route.py $(SPC6)/eco/checks.txt signoff/pending spc6
	python3 flow/check_route.py $(SPC6_ECO)/checks.txt signoff/pending spc6

## Pictures
$(SPC6)/place/placed.png: $(SPC6)/place/placed.odb flow/picture.tcl $(SPC6_SETTINGS)/design.tcl
	$(call logged,picture,FLOW_SETTINGS=$(SPC6_SETTINGS) PICTURE_DEF=$(SPC6)/place/placed.def PICTURE_PNG=$@ \
	    $(PICTURE) flow/picture.tcl)

# The final layout with its spare groups marked in red, and the ECO's cells on their own picture
$(SPC6_ECO)/routed.png: $(SPC6_ECO)/eco1.odb flow/picture.tcl $(SPC6_SETTINGS)/design.tcl scripts/mark_picture.py
	$(call logged,picture,FLOW_SETTINGS=$(SPC6_SETTINGS) PICTURE_DEF=$(SPC6_ECO)/eco1.def PICTURE_PNG=$(@D)/plain.png \
	    $(PICTURE) flow/picture.tcl)
	cut -d' ' -f1 $(SPC6_ECO)/spares.txt > $(@D)/spare-names.txt
	python3 scripts/mark_picture.py $(SPC6_ECO)/eco1.def $(@D)/spare-names.txt $(@D)/plain.png $@
	python3 scripts/mark_picture.py $(SPC6_ECO)/eco1.def $(SPC6_ECO)/added.txt $(@D)/plain.png $(@D)/added.png

spc6-picture: $(SPC6)/place/placed.png $(SPC6_ECO)/routed.png

## The block's own checks on the spc6 layout and sources, beside the sign-off run of signoff/spc6.toml
SPC6_DB := $(SPC6_ECO)/eco1.odb
SPC6_CHECK = FLOW_SETTINGS=$(SPC6_SETTINGS)
SPC6_CHECKS := spc6-gds spc6-release-layouts spc6-views spc6-full-signoff spc6-xcheck spc6-latency spc6-slvt spc6-check-floorplan spc6-spares-bad spc6-spare-census-bad \
               spc6-gray-buses spc6-clock-tree spc6-clock-corners spc6-scan-shift spc6-equivalence spc6-bench-latency

.PHONY: spc6-full-signoff spc6-slvt spc6-check-floorplan spc6-gray-buses spc6-clock-tree spc6-clock-corners \
        spc6-scan-shift spc6-equivalence spc6-bench-latency spc6-early spc6-function spc6-checks

spc6-full-signoff: spc6-gds spc6-src
	signoff run signoff/spc6.toml -j $(SPC6_SIGNOFF_CORES) --out build/signoff-spc6-full $(SIGNOFF_FLAGS)

# The release bars on spc6's final layout, which allow nothing open
.PHONY: release-spc6
release-spc6: spc6-gds spc6-src
	signoff run signoff/spc6.toml --release -j $(SPC6_SIGNOFF_CORES) --out build/signoff-spc6-release

spc6-early: $(SPC6)/place/placed.odb spc6-src
	signoff run signoff/spc6.toml --early $(SPC6)/place/placed.def --out build/signoff-spc6-early

# The function checks in three runs with cores of their own, so that the five bench builds start at once. One run
# builds its benches two at a time at 6 or 8 cores and one at a time at 4, and each build holds a single core for
# most of its time. make -j 3 spc6-function runs them side by side, as CI does.
SPC6_FUNCTION_RUNS := spc6-function-bench spc6-function-coverage spc6-function-mutants
.PHONY: $(SPC6_FUNCTION_RUNS)
spc6-function: $(SPC6_FUNCTION_RUNS)

spc6-function-bench: spc6-src
	signoff run signoff/spc6.toml -j 4 --only lock,design,bench --out build/signoff-spc6-function-bench

spc6-function-coverage: spc6-src
	signoff run signoff/spc6.toml -j 6 --only coverage --out build/signoff-spc6-function-coverage

spc6-function-mutants: spc6-src
	signoff run signoff/spc6.toml -j 10 --only mutants --out build/signoff-spc6-function-mutants

spc6-slvt: spc6-eco1
	$(PYTHON3) scripts/slvt_share.py --label synthesized $(SPC6)/synth/spc6.v
	$(PYTHON3) scripts/slvt_share.py --label final $(SPC6_ECO)/spc6.v

# The floorplan check reads the placed design, as for spc, then the final one with its spare cells. Both run
# before the verdict.
spc6-check-floorplan: spc6-place spc6-eco1
	$(SPC6_CHECK) CHECK_DB=$(SPC6)/place/placed.odb $(SPC6_LAYOUT) flow/check_floorplan.tcl; placed=$$?; \
	    $(SPC6_CHECK) CHECK_SPARES=1 CHECK_DB=$(SPC6_DB) $(SPC6_LAYOUT) flow/check_floorplan.tcl; final=$$?; \
	    echo "spc6 floorplan check: placed layout status $$placed, final layout status $$final"; \
	    test $$placed -eq 0 && test $$final -eq 0

spc6-gray-buses: spc6-eco1
	$(MAKE) --no-print-directory gray-buses CHECK_DB=$(SPC6_DB) $(SPC6_CHECK)

# The bounds of the tree's pulse-width budget at six engines (specification, section Clock tree of spc6)
SPC6_TREE_BOUNDS := CLOCK_DUTY_LOSS_LIMIT=10 CLOCK_GATE_WIDTH_LIMIT=347 CLOCK_GATE_LOSS_LIMIT=14

spc6-clock-tree: spc6-eco1
	$(MAKE) --no-print-directory clock-tree CHECK_DB=$(SPC6_DB) $(SPC6_CHECK) $(SPC6_TREE_BOUNDS)

spc6-clock-corners: spc6-eco1
	$(MAKE) --no-print-directory clock-corners CHECK_DB=$(SPC6_DB) CLOCK_PARASITICS=build/signoff-spc6-full/parasitics \
	    $(SPC6_CHECK)

spc6-scan-shift: spc6-eco1
	$(MAKE) --no-print-directory scan-shift SCAN_STAGES=$(SPC6) SCAN_BUILD=build/scan6 \
	    SCAN_NETLIST=build/scan6/netlists/eco1/eco1.v SCAN_TOP=spc6 SCAN_BENCH=$(SPC6_SRC)/tests/scan/scan_bench.sv $(SPC6_CHECK)

spc6-equivalence: spc6-eco1 spc6-src
	$(MAKE) --no-print-directory equivalence EQUIV_DB=$(SPC6_DB) EQUIV_RTL_LIST=$(SPC6_SRC)/files.f \
	    EQUIV_SYNTH=$(SPC6)/synth/spc6.v EQUIV_DIR=$(shell readlink -f build)/equiv-spc6 EQUIV_TOP=spc6 SYNTH_TOP=spc6 \
	    ENGINE_COUNT=$(SPC6_ENGINES) $(SPC6_CHECK)

# The bench gives the spread in whole ps, so a spread of one core cycle reads 0.741 ns
spc6-bench-latency: spc6-src
	signoff run signoff/spc6.toml -j $(SPC6_THREADS) --only bench --out build/signoff-spc6-bench
	python3 -c "import json, sys; figures = json.load(open('build/signoff-spc6-bench/report.json'))['figures']; \
	    spread = figures.get('bench_latency_spread_ns'); print('latency spread', spread, 'ns'); \
	    sys.exit(0 if spread is not None and spread <= round(0.7407, 3) else 1)"

## Hand-off views, named spc6 so that one library holds spc and spc6
# The release's views rules with spc6's top, settings and wrapper constraints, written from the ECO stage or
# from the layout in SPC6_VIEWS_FROM
SPC6_VIEWS_FROM ?= $(SPC6_ECO)
SPC6_VIEWS_NAME ?= eco1
SPC6_VIEWS ?= $(SPC6)/views
SPC6_VIEWS_THREADS ?= 4
SPC6_VIEWS_MAKE = $(MAKE) --no-print-directory VIEWS_FROM=$(SPC6_VIEWS_FROM) VIEWS_NAME=$(SPC6_VIEWS_NAME) VIEWS=$(SPC6_VIEWS) \
                  VIEWS_TOP=spc6 VIEWS_CHIP_SDC=constraints/spc6_chip.sdc VIEWS_BAD=$(SPC6_VIEWS)-bad \
                  LAYOUT_THREADS=$(SPC6_VIEWS_THREADS) $(SPC6_CHECK)

.PHONY: spc6-views spc6-views-bad
spc6-views: $(SPC6_VIEWS_FROM)/spc6.gds
	$(SPC6_VIEWS_MAKE) views

spc6-views-bad: spc6-views
	$(SPC6_VIEWS_MAKE) views-bad

# Every check of spc6, each run even when an earlier one fails
spc6-checks:
	@failed=""; for step in $(SPC6_CHECKS); do \
	    echo "signoff: $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "spc6: failed:$$failed"; exit 1; fi; echo "spc6: every step passed"
include spc6/latency.mk
include spc6/clock.mk
include spc6/checks.mk
include spc6/proofs.mk

# The spare census of save_stage on four bad copies of the final layout: a spare removed, resized, moved or
# no longer dont_touch. Each must stop the stage.
SPC6_CENSUS_BAD := build/spare-census-bad
.PHONY: spc6-spare-census-bad
spc6-spare-census-bad: $(SPC6_DB)
	@rm -rf $(SPC6_CENSUS_BAD); mkdir -p $(SPC6_CENSUS_BAD)/cts
	cp $(SPC6)/cts/spares.txt $(SPC6_CENSUS_BAD)/cts/
	@for case in removed resized moved undone; do \
	    SPARE_CELLS=1 CENSUS_CASE=$$case CENSUS_DB=$(SPC6_DB) CENSUS_DIR=$(SPC6_CENSUS_BAD) \
	        $(SPC6_LAYOUT) flow/spare_census_bad.tcl > $(SPC6_CENSUS_BAD)/$$case.log 2>&1 \
	        || { tail -20 $(SPC6_CENSUS_BAD)/$$case.log; exit 1; }; \
	    grep -h "^Spare cells\|^census case" $(SPC6_CENSUS_BAD)/$$case.log; \
	done
