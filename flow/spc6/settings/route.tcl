# Routing settings of spc6: the release's

source flow/settings/route.tcl
