// Engine NCO and correction store

module spc_engine_nco (
    input  logic        clk,
    input  logic        reset,
    input  logic        mode_switch,
    input  logic        switch_done,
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
    // the first group reads F through this multiplexer instead. The next step adds F in place of
    // the correction, which is still 0, and keeps the multiplexer off the adder.
    logic [39:0] increment;

    assign phase = phase_first ? frequency : phase_register;
    assign increment = phase_first ? frequency : switch_done ? 40'd0 : store[next_index];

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
            phase_register <= phase_register + frequency + increment;
            phase_first <= 1'b0;
            next_index <= next_index + 2'd1;
            group_index <= next_index;
        end
    end

    // Hold the corrections of the last four groups
    // The clear comes one edge after the switch to keep the switch pulse off these 160 flops. A
    // step at that edge takes 0 in place of the store.
    always_ff @(posedge clk) begin
        if (reset || switch_done) begin
            for (int k = 0; k < 4; k++) begin
                store[k] <= 40'd0;
            end
        end else if (correction_write) begin
            store[correction_index] <= correction;
        end
    end

endmodule
