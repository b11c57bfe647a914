// Memories and the clock gate as black boxes

(* blackbox *)
module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in,
                       output [63:0] rd_out);
endmodule

(* blackbox *)
module fakeregfile_128x64 (input rclk, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out, input wclk,
                           input wen_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in);
endmodule

(* blackbox *)
module fakeregfile_32x46 (input rclk, input ren_in, input [4:0] raddr_in, output [45:0] rdata_out, input wclk,
                          input wen_in, input [4:0] waddr_in, input [45:0] wdata_in, input [45:0] wmask_in);
endmodule

(* blackbox *)
module ICGx8DC_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
endmodule
