rtl/spc_sync.sv
rtl/spc_reset_sync.sv
rtl/spc_regfile_32x46.sv
rtl/spc_lane_receiver.sv
rtl/spc_elastic_buffer.sv
rtl/spc_scheduler_lane.sv
rtl/spc_scheduler_unpack.sv
rtl/spc_scheduler.sv
rtl/spc_clock_gate.sv
rtl/spc_regfile_128x64.sv
rtl/spc_engine_nco.sv
rtl/spc_engine_interpolator.sv
rtl/spc_engine_forward.sv
rtl/spc_engine_update.sv
rtl/spc_engine_pll.sv
rtl/spc_engine.sv
rtl/spc_ram_256x64.sv
rtl/spc_mode_table.sv
rtl/spc_registers.sv
rtl/spc_summing.sv
rtl/spc.sv
