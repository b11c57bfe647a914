## Own checks of the six-engine derivative spc6 on its patched sources

SPC6_XCHECK_BUILD ?= $(SPC6)/checks
SPC6_XCHECK_RTL ?= rtl/files.f

.PHONY: spc6-xcheck

# Check that no output is unknown after each reset, in four states at six engines. SPC6_XCHECK_RTL is read
# from the patched copy unless it is an absolute path, so that another RTL list can stand in for a trial.
spc6-xcheck: spc6-src
	SIMULATOR_4STATE='$(SIMULATOR_4STATE)' RTL_LIST=$(SPC6_XCHECK_RTL) CHECKS_BUILD=$(abspath $(SPC6_XCHECK_BUILD)) \
	    $(SPC6_SRC)/tests/xcheck/run_xcheck.sh

## Spare cells of the final layout (specification, section Spare cells)

SPARES_BAD := build/spares-bad
SPARES_BAD_THREADS ?= 4
SPARES_BAD_RUN = $(SPC6_CHECK) LAYOUT_THREADS=$(SPARES_BAD_THREADS) $(LAYOUT)

.PHONY: spc6-spares-bad spc6-spare-table

# Items that the final layout already fails, so that a bad copy is judged on its new failures alone
$(SPARES_BAD)/final.fails: $(SPC6_DB) flow/check_floorplan.tcl
	@mkdir -p $(@D)
	@echo "spares bad: checking the final layout"
	@CHECK_SPARES=1 CHECK_DB=$(SPC6_DB) $(SPARES_BAD_RUN) flow/check_floorplan.tcl > $(SPARES_BAD)/final.log 2>&1; \
	    grep '^FAIL' $(SPARES_BAD)/final.log | awk '{ sub(":$$", "", $$2); print $$2 }' > $@; \
	    echo "spares bad: the final layout fails $$(wc -l < $@) items: $$(tr '\n' ' ' < $@)"

# A bad copy of the final layout: its name, then the items that it must newly fail. Each word is one item,
# and items joined by | stand for any one of them.
define spares_bad_copy
.PHONY: spc6-spares-bad-$(1)
spc6-spares-bad-$(1): $(SPARES_BAD)/final.fails
	@echo "spares bad: writing the $(1) copy"
	@SPARES_BAD_DB=$(SPC6_DB) SPARES_BAD_DIR=$(SPARES_BAD) SPARES_BAD_KIND=$(1) $(SPARES_BAD_RUN) flow/spares_bad.tcl \
	    > $(SPARES_BAD)/$(1).log 2>&1 || { tail -20 $(SPARES_BAD)/$(1).log; exit 1; }
	@grep '^spares bad:' $(SPARES_BAD)/$(1).log
	@if CHECK_SPARES=1 CHECK_DB=$(SPARES_BAD)/$(1).odb $(SPARES_BAD_RUN) flow/check_floorplan.tcl \
	    > $(SPARES_BAD)/$(1).check.log 2>&1; then echo "spares bad: the $(1) copy passed the check"; exit 1; fi
	@grep -E '^FAIL|floorplan check' $(SPARES_BAD)/$(1).check.log
	@for item in $(foreach item,$(2),'$(item)'); do \
	    grep '^FAIL' $(SPARES_BAD)/$(1).check.log | awk '{ sub(":$$$$", "", $$$$2); print $$$$2 }' \
	        | grep -vxFf $(SPARES_BAD)/final.fails | grep -Eqx "$$$$item" \
	        || { echo "spares bad: the $(1) copy does not newly fail $$$$item"; exit 1; }; \
	done
	@echo "spares bad: the $(1) copy newly fails $(2)"
endef

$(eval $(call spares_bad_copy,group,spare_count|spare_region/.*|spare_distance))
$(eval $(call spares_bad_copy,floating,spare_inputs))
$(eval $(call spares_bad_copy,clock,spare_flops scan_flops))

# Bad copies: a group removed, a spare input floating, a spare flop clocked from a core_clk leaf net. The scan
# trace must also report the clocked flop on no chain.
spc6-spares-bad: spc6-spares-bad-group spc6-spares-bad-floating spc6-spares-bad-clock
	@NETLIST_DB=$(SPARES_BAD)/clock.odb NETLIST_OUT=$(SPARES_BAD)/clock.v LAYOUT_THREADS=$(SPARES_BAD_THREADS) \
	    $(LAYOUT) scripts/write_netlist.tcl > $(SPARES_BAD)/clock.v.log 2>&1 || { tail -20 $(SPARES_BAD)/clock.v.log; exit 1; }
	@flop=$$(sed -n 's|^spares bad: \(spare_[0-9]*_sdfh_[0-9]*\)/CLK moved.*|\1|p' $(SPARES_BAD)/clock.log); \
	    if $(PYTHON3) scripts/scan_chains.py $(SPARES_BAD)/clock.v --trace-only --top spc6 > $(SPARES_BAD)/clock.trace.log 2>&1; \
	    then echo "spares bad: the scan trace passed the clock copy"; exit 1; fi; \
	    grep '^scan: ' $(SPARES_BAD)/clock.trace.log; \
	    grep -q "on no chain, among them $$flop" $(SPARES_BAD)/clock.trace.log \
	        || { echo "spares bad: the scan trace does not report $$flop on no chain"; exit 1; }
	@echo "spares bad: PASS, every bad copy failed on its own items"

# Table of the groups for the integration notes
$(SPC6)/spare-table.rst: $(SPC6_DB) scripts/spare_table.py
	$(PYTHON3) scripts/spare_table.py $(SPC6_ECO)/eco1.def --out $@

spc6-spare-table: $(SPC6)/spare-table.rst
