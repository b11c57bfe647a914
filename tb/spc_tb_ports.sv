// Port checks of the buffer memories and clock gates
`timescale 1ns/1ps

// A buffer memory is read only at an entry that was written and not yet passed by the read pointer
module spc_tb_buffer_check (
  input logic       rclk,
  input logic       ren,
  input logic [4:0] raddr,
  input logic       wclk,
  input logic       wen,
  input logic [4:0] waddr
);
  import spc_tb_pkg::*;

  // The read side is in reset well within this time after a reset input falls
  localparam real RESET_REACH_NS = 20.0;

  int  lane = -1;
  bit [31:0] fresh = '0;
  real written_at [32] = '{default: -1.0};
  bit  have_read = 0;
  int  last_address = 0;
  real last_read_at = 0.0;

  initial begin
    lane = instance_index($sformatf("%m"), "gen_lane[");
    buffer_checkers++;
    if (lane < 0 || lane > 3) port_fail($sformatf("bench: no lane number in %m"));
  end

  always @(posedge wclk) begin
    if (wen === 1'b1 && !$isunknown(waddr)) begin
      fresh[waddr] = 1;
      written_at[waddr] = $realtime;
    end else if (port_checks_armed && wen !== 1'b0) begin
      port_fail($sformatf("buffer %0d: write enable %b with address %b", lane, wen, waddr));
    end
  end

  always @(posedge rclk) begin
    if (port_checks_armed && lane >= 0 && ren !== 1'b0) begin
      if (ren !== 1'b1 || $isunknown(raddr)) begin
        port_fail($sformatf("buffer %0d: read enable %b with address %b", lane, ren, raddr));
      end else begin
        int address;
        bit [31:0] kept;
        bit legal;
        address = int'(raddr);
        kept = fresh;
        legal = 1;
        buffer_reads[lane]++;

        // Leaving an address passes every address up to the new one. An entry written after the last read
        // may belong to the next lap, so it stays visible.
        if (have_read && address != last_address)
          for (int k = last_address; k != address; k = (k + 1) % 32)
            if (written_at[k] < last_read_at) fresh[k] = 0;

        if (!fresh[address]) begin
          legal = 0;
          port_fail($sformatf("buffer %0d read at address %0d, which was not written since the read pointer passed it",
                              lane, address));
        end else if (buffer_reset_time[lane] >= 0.0 && $realtime > buffer_reset_time[lane] + RESET_REACH_NS
                     && written_at[address] < buffer_reset_time[lane]) begin
          legal = 0;
          port_fail($sformatf("buffer %0d read at address %0d, written at %0.1f ns before the reset at %0.1f ns",
                              lane, address, written_at[address], buffer_reset_time[lane]));
        end

        // A wrong read moves no pointer, so that one fault gives one message
        if (legal) begin
          have_read = 1;
          last_address = address;
          last_read_at = $realtime;
        end else begin
          fresh = kept;
        end
      end
    end
  end
endmodule

// An engine's clock gate is closed while the engine is disabled, out of reset and not clearing
module spc_tb_gate_check (
  input logic CLK,
  input logic ENA
);
  import spc_tb_pkg::*;

  int engine = -1;

  initial begin
    engine = instance_index($sformatf("%m"), "gen_engine[");
    gate_checkers++;
    if (engine < 0 || engine >= MAX_ENGINES) port_fail($sformatf("bench: no engine number in %m"));
  end

  // Sample in the low phase, while the cell's latch is open
  always @(negedge CLK) begin
    if (port_checks_armed && engine >= 0 && gate_closed[engine]) begin
      gate_checks[engine]++;
      if (ENA !== 1'b0)
        port_fail($sformatf("clock gate of engine %0d: ENA %b while the engine is disabled", engine, ENA));
    end
  end
endmodule

bind fakeregfile_32x46 spc_tb_buffer_check u_port_check (
  .rclk(rclk), .ren(ren_in), .raddr(raddr_in), .wclk(wclk), .wen(wen_in), .waddr(waddr_in)
);

bind ICGx8DC_ASAP7_75t_L spc_tb_gate_check u_port_check (.CLK(CLK), .ENA(ENA));
