// Mutant of spc6 engine 5's template update beside it

// The mutant differs from the RTL only in the update's write enable. That enable reaches the rest of the design
// through the banks' write ports and the forwarding of the newest bins, which feeds the interpolator and, through
// the update's write data, the banks again. The mutant's update, forwarding, interpolator and slope pipeline run
// here beside engine 5, and every value that leaves them is compared.
module update_shadow (
    input  logic               clk,
    input  logic               reset,
    input  logic               mode_switch,
    input  logic [3:0]         mu,
    input  logic               valid,
    input  logic [8:0]         weight,
    input  logic               odd_bin,
    input  logic signed [15:0] residual_i,
    input  logic signed [15:0] residual_q,
    input  logic               slot_pair,
    input  logic [6:0]         slot_address_even,
    input  logic [6:0]         slot_address_odd,
    input  logic [63:0]        read_even,
    input  logic [63:0]        read_odd,
    input  logic               fetch_odd_bin,
    input  logic [8:0]         fetch_weight,
    input  logic               output_enable,
    input  logic               clear_write,
    input  logic [6:0]         clear_address,
    input  logic [3:0]         bank_write,
    input  logic [3:0][6:0]    bank_address,
    input  logic [3:0][63:0]   bank_data,
    input  logic [17:0]        prediction_i,
    input  logic [17:0]        prediction_q,
    input  logic signed [18:0] slope_i,
    input  logic signed [18:0] slope_q
);

    // Update of the mutant
    logic        write_enable;
    logic        write_pair;
    logic [6:0]  write_address_even;
    logic [6:0]  write_address_odd;
    logic [63:0] write_even;
    logic [63:0] write_odd;
    logic [63:0] fetched_even;
    logic [63:0] fetched_odd;
    logic [63:0] base_even;
    logic [63:0] base_odd;
    logic        base_pair;
    logic [6:0]  base_address_even;
    logic [6:0]  base_address_odd;

    spc_engine_update_mutant u_update_mutant (
        .clk                (clk),
        .reset              (reset),
        .mode_switch        (mode_switch),
        .mu                 (mu),
        .valid              (valid),
        .weight             (weight),
        .odd_bin            (odd_bin),
        .residual_i         (residual_i),
        .residual_q         (residual_q),
        .base_even          (base_even),
        .base_odd           (base_odd),
        .base_pair          (base_pair),
        .base_address_even  (base_address_even),
        .base_address_odd   (base_address_odd),
        .write_enable       (write_enable),
        .write_pair         (write_pair),
        .write_address_even (write_address_even),
        .write_address_odd  (write_address_odd),
        .write_even         (write_even),
        .write_odd          (write_odd)
    );

    spc_engine_forward u_forward_mutant (
        .clk                (clk),
        .reset              (reset),
        .pair               (slot_pair),
        .address_even       (slot_address_even),
        .address_odd        (slot_address_odd),
        .read_even          (read_even),
        .read_odd           (read_odd),
        .write_enable       (write_enable),
        .write_pair         (write_pair),
        .write_address_even (write_address_even),
        .write_address_odd  (write_address_odd),
        .write_even         (write_even),
        .write_odd          (write_odd),
        .fetched_even       (fetched_even),
        .fetched_odd        (fetched_odd),
        .base_even          (base_even),
        .base_odd           (base_odd),
        .base_pair          (base_pair),
        .base_address_even  (base_address_even),
        .base_address_odd   (base_address_odd)
    );

    // Interpolator and slopes of the mutant, edges 2 to 7
    // The instance name stays clear of the cut on u_interpolator.slope_i, so these slopes are computed.
    logic signed [18:0] mutant_slope_i [2:7];
    logic signed [18:0] mutant_slope_q [2:7];
    logic [17:0]        mutant_prediction_i;
    logic [17:0]        mutant_prediction_q;

    spc_engine_interpolator u_interpolator_mutant (
        .clk           (clk),
        .reset         (reset),
        .even_word     (fetched_even),
        .odd_word      (fetched_odd),
        .odd_bin       (fetch_odd_bin),
        .weight        (fetch_weight),
        .output_enable (output_enable),
        .slope_i       (mutant_slope_i[2]),
        .slope_q       (mutant_slope_q[2]),
        .prediction_i  (mutant_prediction_i),
        .prediction_q  (mutant_prediction_q)
    );

    always_ff @(posedge clk) begin
        for (int k = 3; k < 8; k++) begin
            mutant_slope_i[k] <= mutant_slope_i[k - 1];
            mutant_slope_q[k] <= mutant_slope_q[k - 1];
        end
    end

    // Bank write ports of the mutant
    logic [3:0]       mutant_bank_write;
    logic [3:0][6:0]  mutant_bank_address;
    logic [3:0][63:0] mutant_bank_data;

    for (genvar k = 0; k < 4; k++) begin : gen_bank
        localparam logic PAIR = k >= 2;
        localparam logic ODD = k == 1 || k == 3;

        assign mutant_bank_write[k] = clear_write || (write_enable && write_pair == PAIR);
        assign mutant_bank_address[k] = clear_write ? clear_address : ODD ? write_address_odd : write_address_even;
        assign mutant_bank_data[k] = clear_write ? 64'd0 : ODD ? write_odd : write_even;
    end

    // Compare every pin, the predictions and what the phase detector multiplies
    // A slope enters the phase detector only as a product with the residual of its sample, so a slope may
    // differ where that residual is 0.
    always_comb begin
        assert (mutant_bank_write == bank_write);
        assert (mutant_bank_address == bank_address);
        assert (mutant_bank_data == bank_data);
        assert (mutant_prediction_i == prediction_i);
        assert (mutant_prediction_q == prediction_q);
        assert (mutant_slope_i[7] == slope_i || residual_i == 16'd0);
        assert (mutant_slope_q[7] == slope_q || residual_q == 16'd0);
    end

endmodule

bind spc6.gen_engine[5].u_engine update_shadow u_update_shadow (
    .clk               (engine_clk),
    .reset             (core_reset),
    .mode_switch       (mode_switch),
    .mu                (mu),
    .valid             (valid[7]),
    .weight            (weight[7]),
    .odd_bin           (odd_bin[7]),
    .residual_i        (error_i),
    .residual_q        (error_q),
    .slot_pair         (slot_pair),
    .slot_address_even (slot_address_even),
    .slot_address_odd  (slot_address_odd),
    .read_even         (slot_pair ? read_data[2] : read_data[0]),
    .read_odd          (slot_pair ? read_data[3] : read_data[1]),
    .fetch_odd_bin     (odd_bin[1]),
    .fetch_weight      (weight[1]),
    .output_enable     (output_enable),
    .clear_write       (clear_write),
    .clear_address     (clear_address),
    .bank_write        ({gen_bank[3].bank_write, gen_bank[2].bank_write, gen_bank[1].bank_write,
                         gen_bank[0].bank_write}),
    .bank_address      ({gen_bank[3].bank_address, gen_bank[2].bank_address, gen_bank[1].bank_address,
                         gen_bank[0].bank_address}),
    .bank_data         ({gen_bank[3].bank_data, gen_bank[2].bank_data, gen_bank[1].bank_data,
                         gen_bank[0].bank_data}),
    .prediction_i      (prediction_i),
    .prediction_q      (prediction_q),
    .slope_i           (slope_i[7]),
    .slope_q           (slope_q[7])
);

module update_lemmas;

    `define ENGINE spc6.gen_engine[5].u_engine
    `define SHADOW spc6.gen_engine[5].u_engine.u_update_shadow
    `define UPDATE spc6.gen_engine[5].u_engine.u_update
    `define MUTANT_UPDATE spc6.gen_engine[5].u_engine.u_update_shadow.u_update_mutant
    `define FORWARD spc6.gen_engine[5].u_engine.u_forward
    `define MUTANT_FORWARD spc6.gen_engine[5].u_engine.u_update_shadow.u_forward_mutant
    `define INTERPOLATOR spc6.gen_engine[5].u_engine.u_interpolator
    `define MUTANT_INTERPOLATOR spc6.gen_engine[5].u_engine.u_update_shadow.u_interpolator_mutant

    // Flops of the update, the forwarding and the interpolator, design against mutant
    logic       update_same, enable_same, write_data_same;
    logic       carried_same, written_enable_same, written_data_same;
    logic [9:1] word_same;
    logic       interpolator_same;
    logic [7:2] slope_same;

    always_comb begin
        update_same = `MUTANT_UPDATE.low_i == `UPDATE.low_i && `MUTANT_UPDATE.high_i == `UPDATE.high_i
                      && `MUTANT_UPDATE.low_q == `UPDATE.low_q && `MUTANT_UPDATE.high_q == `UPDATE.high_q
                      && `MUTANT_UPDATE.product_residual_i == `UPDATE.product_residual_i
                      && `MUTANT_UPDATE.product_residual_q == `UPDATE.product_residual_q
                      && `MUTANT_UPDATE.product_odd_bin == `UPDATE.product_odd_bin
                      && `MUTANT_UPDATE.product_valid == `UPDATE.product_valid
                      && `MUTANT_UPDATE.delta_even_i == `UPDATE.delta_even_i
                      && `MUTANT_UPDATE.delta_odd_i == `UPDATE.delta_odd_i
                      && `MUTANT_UPDATE.delta_even_q == `UPDATE.delta_even_q
                      && `MUTANT_UPDATE.delta_odd_q == `UPDATE.delta_odd_q
                      && `MUTANT_UPDATE.delta_valid == `UPDATE.delta_valid
                      && `MUTANT_UPDATE.write_pair == `UPDATE.write_pair
                      && `MUTANT_UPDATE.write_address_even == `UPDATE.write_address_even
                      && `MUTANT_UPDATE.write_address_odd == `UPDATE.write_address_odd;
        enable_same = `MUTANT_UPDATE.write_enable == `UPDATE.write_enable;
        write_data_same = `MUTANT_UPDATE.write_even == `UPDATE.write_even
                          && `MUTANT_UPDATE.write_odd == `UPDATE.write_odd;

        carried_same = `MUTANT_FORWARD.written_pair == `FORWARD.written_pair
                       && `MUTANT_FORWARD.written_address_even == `FORWARD.written_address_even
                       && `MUTANT_FORWARD.written_address_odd == `FORWARD.written_address_odd;
        for (int k = 1; k < 10; k++) begin
            carried_same &= `MUTANT_FORWARD.carried_pair[k] == `FORWARD.carried_pair[k]
                            && `MUTANT_FORWARD.carried_address_even[k] == `FORWARD.carried_address_even[k]
                            && `MUTANT_FORWARD.carried_address_odd[k] == `FORWARD.carried_address_odd[k];
            word_same[k] = `MUTANT_FORWARD.word_even[k] == `FORWARD.word_even[k]
                           && `MUTANT_FORWARD.word_odd[k] == `FORWARD.word_odd[k];
        end
        written_enable_same = `MUTANT_FORWARD.written_enable == `FORWARD.written_enable;
        written_data_same = `MUTANT_FORWARD.written_even == `FORWARD.written_even
                            && `MUTANT_FORWARD.written_odd == `FORWARD.written_odd;

        interpolator_same = `MUTANT_INTERPOLATOR.base_i == `INTERPOLATOR.base_i
                            && `MUTANT_INTERPOLATOR.base_q == `INTERPOLATOR.base_q
                            && `MUTANT_INTERPOLATOR.prediction_i == `INTERPOLATOR.prediction_i
                            && `MUTANT_INTERPOLATOR.prediction_q == `INTERPOLATOR.prediction_q;
        for (int k = 0; k < 3; k++) begin
            interpolator_same &= `MUTANT_INTERPOLATOR.slice_i[k] == `INTERPOLATOR.slice_i[k]
                                 && `MUTANT_INTERPOLATOR.slice_q[k] == `INTERPOLATOR.slice_q[k];
        end
        for (int k = 2; k < 8; k++) begin
            slope_same[k] = `SHADOW.mutant_slope_i[k] == `ENGINE.slope_i[k]
                            && `SHADOW.mutant_slope_q[k] == `ENGINE.slope_q[k];
        end
    end

    // Start the mutant in the design's own power-up state
    // Any state is allowed, but the same for both, as in two chips that differ by the mutant alone.
    logic started = 1'b0;

    always_ff @(posedge spc6.core_clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (update_same && enable_same && write_data_same);
            assume (carried_same && written_enable_same && written_data_same && word_same == '1);
            assume (interpolator_same && slope_same == '1);
        end
    end

    // Stage flags, one for each word of the forwarding, edges 1 to 9
    logic [9:1] stage_valid;

    always_comb begin
        stage_valid[1] = `ENGINE.live[1];
        stage_valid[2] = `ENGINE.live[2];
        for (int k = 3; k < 8; k++) stage_valid[k] = `ENGINE.valid[k];
        stage_valid[8] = `UPDATE.product_valid;
        stage_valid[9] = `UPDATE.delta_valid;
    end

    // The extra write comes right after a switch edge, which empties every stage and restarts the clear. What
    // it changes then moves down the stages of void samples and leaves them before the clear gives back the
    // write port, 128 cycles later.
    always_comb begin
        assert (update_same);
        assert (carried_same);
        if (!enable_same) begin
            assert (`ENGINE.live[0] == 1'b0 && stage_valid == '0);
            assert (`ENGINE.void_count != 8'd0);
            assert (spc6.clear_write && spc6.clear_address == 7'd0);
        end
        if (!written_enable_same) begin
            assert (`ENGINE.live[0] == 1'b0 && `ENGINE.live[1] == 1'b0);
            assert (spc6.clear_write && spc6.clear_address <= 7'd1);
        end
        for (int k = 1; k < 10; k++) begin
            if (!word_same[k]) begin
                assert (!stage_valid[k]);
                assert (spc6.clear_write && spc6.clear_address <= 7'(k + 1));
            end
        end
        if (!write_data_same) begin
            assert (!`UPDATE.write_enable && !`MUTANT_UPDATE.write_enable);
            assert (spc6.clear_write && spc6.clear_address <= 7'd11);
        end
        if (!written_data_same) begin
            assert (!`FORWARD.written_enable && !`MUTANT_FORWARD.written_enable);
            assert (spc6.clear_write && spc6.clear_address <= 7'd12);
        end
        if (!interpolator_same || !slope_same[2]) assert (!`ENGINE.live[2]);
        for (int k = 3; k < 7; k++) begin
            if (!slope_same[k]) assert (!`ENGINE.valid[k]);
        end
    end

    `undef ENGINE
    `undef SHADOW
    `undef UPDATE
    `undef MUTANT_UPDATE
    `undef FORWARD
    `undef MUTANT_FORWARD
    `undef INTERPOLATOR
    `undef MUTANT_INTERPOLATOR

endmodule

bind spc6 update_lemmas u_update_lemmas ();
