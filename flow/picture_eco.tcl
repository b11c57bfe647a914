# Layout picture of the ECO, to be marked

# Settings: the release's, or those of the level in the folder that FLOW_SETTINGS names
set ::settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings"}]
source $::settings/design.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach memory $memories { read_lef $platform/lef/$memory.lef }
read_def $::env(PICTURE_DEF)

# Draw cells and memories without wires, so that the marks stand out
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_PNG)
