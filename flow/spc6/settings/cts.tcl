# Clock tree settings of spc6: the release's

source flow/settings/cts.tcl
