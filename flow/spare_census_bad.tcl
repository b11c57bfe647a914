# Spare census on bad copies

source flow/load.tcl
load_design $::env(CENSUS_DB)
set ::clock_tree_built 1
set block [ord::get_db_block]
set folder $::env(CENSUS_DIR)/eco
file mkdir $folder

# Break one spare the way the case asks. dont_touch and FIRM block each edit, so they are lifted first and
# set again where the case keeps the spare.
set spare [$block findInst spare_05_nand2_0]
if {$spare eq "NULL"} { error "no spare spare_05_nand2_0 in $::env(CENSUS_DB)" }
$spare setDoNotTouch 0
switch $::env(CENSUS_CASE) {
    removed {
        [$block findNet spare_05_lo] setDoNotTouch 0
        odb::dbInst_destroy $spare
    }
    resized {
        $spare swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_L]
        $spare setDoNotTouch 1
    }
    moved {
        lassign [$spare getLocation] x y
        $spare setPlacementStatus PLACED
        $spare setLocation [expr {$x + 540}] $y
        $spare setPlacementStatus FIRM
        $spare setDoNotTouch 1
    }
    undone {}
    default { error "unknown case $::env(CENSUS_CASE)" }
}

# The census must stop here
if {[catch {spare_census $folder} message]} {
    puts "census case $::env(CENSUS_CASE): stopped as it should: $message"
    exit 0
}
puts "census case $::env(CENSUS_CASE): not caught"
exit 1
