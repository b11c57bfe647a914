-Itb
tb/spc_tb_pkg.sv
tb/spc_tb.sv
