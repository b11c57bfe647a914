// Engine NCO and correction store

module spc_engine_nco (
    input  logic        clk,
    input  logic        reset,
    input  logic        mode_switch,
    input  logic        group_announce,
    input  logic [39:0] frequency,
    input  logic        correction_write,
    input  logic [1:0]  correction_index,
    input  logic [39:0] correction,
    output logic [39:0] phase,
    output logic [1:0]  group_index
);

    logic [39:0] phase_register;
    logic        phase_first;
    logic [1:0]  next_index;
    logic [39:0] store [4];

    // Show F for the first group of a mode
    // The new F reaches this input only at the switch edge, so the step at that edge loads 0 and
    // the first group reads F through this multiplexer instead.
    assign phase = phase_first ? frequency : phase_register;

    // Step once per group
    always_ff @(posedge clk) begin
        if (reset) begin
            phase_register <= 40'd0;
            phase_first <= 1'b0;
            next_index <= 2'd0;
            group_index <= 2'd0;
        end else if (mode_switch) begin
            phase_register <= 40'd0;
            phase_first <= group_announce;
            next_index <= group_announce ? 2'd1 : 2'd0;
            group_index <= 2'd0;
        end else if (group_announce) begin
            phase_register <= phase + frequency + store[next_index];
            phase_first <= 1'b0;
            next_index <= next_index + 2'd1;
            group_index <= next_index;
        end
    end

    // Hold the corrections of the last four groups
    always_ff @(posedge clk) begin
        if (reset || mode_switch) begin
            for (int k = 0; k < 4; k++) begin
                store[k] <= 40'd0;
            end
        end else if (correction_write) begin
            store[correction_index] <= correction;
        end
    end

endmodule
