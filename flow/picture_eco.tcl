# Layout picture with the ECO's cells marked

source flow/settings/design.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach memory $memories { read_lef $platform/lef/$memory.lef }
read_def $::env(PICTURE_DEF)

# Highlight every cell that the ECO added
set source [open $::env(PICTURE_CELLS)]
set names [split [string trim [read $source]] \n]
close $source
foreach name $names { select -type Inst -name $name -highlight 0 }
puts "Marked [llength $names] cells"
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
