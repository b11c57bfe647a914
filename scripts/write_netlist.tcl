# Netlist of a stage

# Read the stage's database and write its netlist without supplies
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
puts "Wrote $::env(NETLIST_OUT) from $::env(NETLIST_DB)"
