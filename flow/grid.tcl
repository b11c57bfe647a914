# Power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 (M2 carries their via stacks), straps on M5 and M6, and M7 straps as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts that pdngen packs 34 nm apart break the deck's 45 nm spacing: space them at 78 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Memory grid: M5 straps over each memory join its M4 supply pins to the core's M6 straps. The straps start
# 0.2 um in, so that every one lies whole on the supply pins of all three memories. The grid takes no halo,
# so that the core's straps reach the rails beside the memories.
define_pdn_grid -name memories -voltage_domains CORE -macro -default
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.312 -pitch 1.728 -offset 0.2
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
