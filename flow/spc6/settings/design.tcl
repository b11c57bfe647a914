# Design and platform of the six-engine level spc6: the release's, with its own top

source flow/settings/design.tcl
set top spc6
