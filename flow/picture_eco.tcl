# Layout picture of the ECO, to be marked

source flow/settings/design.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach memory $memories { read_lef $platform/lef/$memory.lef }
read_def $::env(PICTURE_DEF)

# Draw cells and memories without wires, so that the marks stand out
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_PNG)
