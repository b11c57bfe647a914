// Mutant of engine 2's live flags beside them

// The mutant differs from the committed RTL only in live[1] and live[2] of engine 2. live[1] is read by live[2]
// alone, and live[2] by output_enable alone, so where the two output enables agree from reset on, so does every
// port and memory pin.
module live_shadow (
    input  logic clk,
    input  logic reset,
    input  logic mode_switch,
    input  logic live_first,
    input  logic sample_valid,
    input  logic engine_enable,
    input  logic output_enable
);

    // Live flags of the mutant, edges 1 and 2
    logic live [1:2];

    always_ff @(posedge clk) begin
`ifdef LIVE_STUCK
        if (reset) begin
            live[1] <= 1'b0;
            live[2] <= 1'b0;
        end else begin
            live[1] <= 1'b1;
            live[2] <= 1'b1;
        end
`else
        live[1] <= live_first && !mode_switch;
        if (reset) begin
            live[2] <= 1'b0;
        end else begin
            live[2] <= live[1] && !mode_switch;
        end
`endif
    end

    logic mutant_enable;

    assign mutant_enable = sample_valid && live[2] && engine_enable && !mode_switch;

    // Compare once a reset has reached the engine
    logic armed = 1'b0;

    always_ff @(posedge clk) begin
        armed <= armed | reset;
    end

    always_comb begin
        if (armed) assert (mutant_enable == output_enable);
    end

endmodule

bind spc.gen_engine[2].u_engine live_shadow u_live_shadow (
    .clk           (engine_clk),
    .reset         (core_reset),
    .mode_switch   (mode_switch),
    .live_first    (live[0]),
    .sample_valid  (sample_valid),
    .engine_enable (engine_enable),
    .output_enable (output_enable)
);

module live_lemmas;

    `define ENGINE spc.gen_engine[2].u_engine
    `define SHADOW spc.gen_engine[2].u_engine.u_live_shadow

    // A flag of the mutant differs only in the first edges after a reset, while the clear keeps the engine clock
    // running and the unpack stage holds no sample
    always_comb begin
        if (`SHADOW.armed) begin
            if (`SHADOW.live[1] != `ENGINE.live[1]) begin
                assert (spc.clear_write);
                assert (!spc.u_scheduler.u_unpack.word_taken);
            end
            if (`SHADOW.live[2] != `ENGINE.live[2]) begin
                assert (spc.clear_write);
                assert (!spc.sample_valid);
            end
        end
    end

    `undef ENGINE
    `undef SHADOW

endmodule

bind spc live_lemmas u_live_lemmas ();
