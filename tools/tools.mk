# Tools of the flow: synthesis, layout and pictures
#
# The top-level Makefile includes this file and runs each step through these variables, so that a change of
# tool stays in this folder.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8
export PLATFORM_DIR SYNTH_THREADS LAYOUT_THREADS

# gatesyn, with the project's script
SYNTHESIS := gatesyn tools/synth.tcl

# laypnr, which runs the flow's OpenROAD scripts
LAYOUT := laypnr -exit

# OpenROAD draws the pictures, which laypnr can't
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Sign-off's early checks of constraints and taps
EARLY_CHECK := signoff run signoff/spc.toml --early

# laypnr's own step that mends the router's last markers
ROUTE_FINISH := tools/route_finish.tcl
export ROUTE_FINISH

# Fail at once when a tool of the flow is missing
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done; echo "tools present: gatesyn laypnr poppy eqcheck"
