## Own checks of the six-engine derivative spc6 on its patched sources

SPC6_XCHECK_BUILD ?= $(SPC6)/checks
SPC6_XCHECK_RTL ?= rtl/files.f

.PHONY: spc6-xcheck

# Check that no output is unknown after each reset, in four states at six engines. SPC6_XCHECK_RTL is read
# from the patched copy unless it is an absolute path, so that another RTL list can stand in for a trial.
spc6-xcheck: spc6-src
	SIMULATOR_4STATE='$(SIMULATOR_4STATE)' RTL_LIST=$(SPC6_XCHECK_RTL) CHECKS_BUILD=$(abspath $(SPC6_XCHECK_BUILD)) \
	    $(SPC6_SRC)/tests/xcheck/run_xcheck.sh
