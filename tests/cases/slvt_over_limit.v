// Netlist with too many SLVT cells

module slice (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(y));
endmodule

module top (a, b, y);
  input a;
  input b;
  output [1:0] y;
  wire [1:0] z;
  slice u_slice0 (.a(a), .b(b), .y(z[0]));
  slice \u_slice1  (.a(b), .b(a), .y(z[1]));
  BUFx2_ASAP7_75t_L u_buf0 (.A(z[0]), .Y(y[0]));
  BUFx2_ASAP7_75t_R u_buf1 (.A(z[1]), .Y(y[1]));
  fakeram_256x64 u_ram ();
endmodule
