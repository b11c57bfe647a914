// Mutant of the sample_slot flag beside each engine

// The mutant differs from the committed RTL only in the engine's slot pipeline and in what the phase detector
// computes from it, and the rest of the engine reads the phase detector through its three outputs alone. Where
// these agree from reset on, so does every port and memory pin.
module slot_shadow (
    input  logic               clk,
    input  logic               reset,
    input  logic               mode_switch,
    input  logic               switch_done,
    input  logic [4:0]         kp,
    input  logic [4:0]         ki,
    input  logic [1:0]         path,
    input  logic               group_live,
    input  logic [1:0]         group_index,
    input  logic signed [15:0] residual_i,
    input  logic signed [15:0] residual_q,
    input  logic signed [18:0] slope_i,
    input  logic signed [18:0] slope_q,
    input  logic               correction_write,
    input  logic [1:0]         correction_index,
    input  logic [39:0]        correction,
    input  logic [39:0]        integrator,
    input  logic               group_sum_valid,
    input  logic [39:0]        proportional,
    input  logic [39:0]        integral_step,
    input  logic [1:0]         group_sum_index
);

    // Slot pipeline of the mutant, whose sample_slot is 1
    logic slot [3:7];

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int k = 3; k < 8; k++) slot[k] <= 1'b0;
        end else begin
            slot[3] <= 1'b1;
            for (int k = 4; k < 8; k++) slot[k] <= slot[k - 1];
        end
    end

    logic        mutant_write;
    logic [1:0]  mutant_index;
    logic [39:0] mutant_correction;

    spc_engine_pll u_pll (
        .clk              (clk),
        .reset            (reset),
        .mode_switch      (mode_switch),
        .switch_done      (switch_done),
        .kp               (kp),
        .ki               (ki),
        .slot             (slot[7]),
        .path             (path),
        .group_live       (group_live),
        .group_index      (group_index),
        .residual_i       (residual_i),
        .residual_q       (residual_q),
        .slope_i          (slope_i),
        .slope_q          (slope_q),
        .correction_write (mutant_write),
        .correction_index (mutant_index),
        .correction       (mutant_correction)
    );

    // Compare once a reset has reached the engine
    logic armed = 1'b0;
    logic settled = 1'b0;

    always_ff @(posedge clk) begin
        armed <= armed | reset;
        settled <= armed;
    end

    always_comb begin
        if (armed) begin
            assert (mutant_write == correction_write);
            if (correction_write) begin
                assert (mutant_index == correction_index);
                assert (mutant_correction == correction);
            end
            assert (u_pll.integrator == integrator);
            assert (u_pll.group_sum_valid == group_sum_valid);
            if (group_sum_valid) begin
                assert (u_pll.proportional == proportional);
                assert (u_pll.integral_step == integral_step);
                assert (u_pll.group_sum_index == group_sum_index);
            end
        end
    end

endmodule

bind spc_engine slot_shadow u_slot_shadow (
    .clk              (engine_clk),
    .reset            (core_reset),
    .mode_switch      (mode_switch),
    .switch_done      (switch_done),
    .kp               (kp),
    .ki               (ki),
    .path             (path[7]),
    .group_live       (group_live[7]),
    .group_index      (group_number[7]),
    .residual_i       (error_i),
    .residual_q       (error_q),
    .slope_i          (slope_i[7]),
    .slope_q          (slope_q[7]),
    .correction_write (correction_write),
    .correction_index (correction_index),
    .correction       (correction),
    .integrator       (u_pll.integrator),
    .group_sum_valid  (u_pll.group_sum_valid),
    .proportional     (u_pll.proportional),
    .integral_step    (u_pll.integral_step),
    .group_sum_index  (u_pll.group_sum_index)
);

module slot_lemmas;

    // The slot stream of the scheduler and the unpack stage
    logic core_armed = 1'b0;

    always_ff @(posedge spc.core_clk) begin
        core_armed <= core_armed | spc.core_reset;
    end

    logic       pre_valid, slot_active, read_valid, word_valid, sample_slot;
    logic [1:0] pre_path, slot_path, read_path, word_path, sample_path;

    assign pre_valid   = spc.u_scheduler.pre_valid;
    assign pre_path    = spc.u_scheduler.pre_path;
    assign slot_active = spc.u_scheduler.slot_active;
    assign slot_path   = spc.u_scheduler.slot_path;
    assign read_valid  = spc.u_scheduler.u_unpack.read_valid;
    assign read_path   = spc.u_scheduler.u_unpack.read_path;
    assign word_valid  = spc.u_scheduler.u_unpack.word_valid;
    assign word_path   = spc.u_scheduler.u_unpack.word_path;
    assign sample_slot = spc.u_scheduler.u_unpack.sample_slot;
    assign sample_path = spc.u_scheduler.u_unpack.sample_path;

    // A slot of path p follows the slot of path p - 1 of its group
    always_comb begin
        if (core_armed) begin
            assert (!(pre_valid && pre_path != 2'd0) || (slot_active && slot_path == pre_path - 2'd1));
            assert (!(slot_active && slot_path != 2'd0) || (read_valid && read_path == slot_path - 2'd1));
            assert (!(read_valid && read_path != 2'd0) || (word_valid && word_path == read_path - 2'd1));
            assert (!(word_valid && word_path != 2'd0) || (sample_slot && sample_path == word_path - 2'd1));
            assert (!(sample_path != 2'd0) || sample_slot);
            assert (!spc.u_scheduler.group_announce || (pre_valid && pre_path == 2'd0));
            assert (!(pre_valid && pre_path == 2'd0 && slot_active) || slot_path == 2'd3);
        end
    end

    for (genvar e = 0; e < 4; e++) begin : gen_engine
        logic armed, settled, running;

        assign armed   = spc.gen_engine[e].u_engine.u_slot_shadow.armed;
        assign settled = spc.gen_engine[e].u_engine.u_slot_shadow.settled;
        assign running = spc.engine_enable[e] | spc.clear_write;

        always_comb begin
            assert (!armed || core_armed);
            assert (!settled || armed);
        end

        // Stream positions from the buffer read to the phase detector: slot, path and live flag
        logic       valid [10];
        logic [1:0] path [10];
        logic       live [10];

        assign valid[0] = read_valid;
        assign path[0]  = read_path;
        assign live[0]  = spc.gen_engine[e].u_engine.group_live[0];
        assign valid[1] = word_valid;
        assign path[1]  = word_path;
        assign live[1]  = spc.gen_engine[e].u_engine.group_live[1];
        assign valid[2] = sample_slot;
        assign path[2]  = sample_path;
        assign live[2]  = spc.gen_engine[e].u_engine.group_live[2];
        for (genvar k = 3; k < 8; k++) begin : gen_stage
            assign valid[k] = spc.gen_engine[e].u_engine.slot[k];
            assign path[k]  = spc.gen_engine[e].u_engine.path[k];
            assign live[k]  = spc.gen_engine[e].u_engine.group_live[k];
        end
        assign valid[8] = spc.gen_engine[e].u_engine.u_pll.product_slot;
        assign path[8]  = spc.gen_engine[e].u_engine.u_pll.product_path;
        assign live[8]  = spc.gen_engine[e].u_engine.u_pll.product_live;
        assign valid[9] = spc.gen_engine[e].u_engine.u_pll.detector_slot;
        assign path[9]  = spc.gen_engine[e].u_engine.u_pll.detector_path;
        assign live[9]  = spc.gen_engine[e].u_engine.u_pll.detector_live;

        logic mutant_slot [10];

        assign mutant_slot[0] = 1'b0;
        assign mutant_slot[1] = 1'b0;
        assign mutant_slot[2] = 1'b0;
        for (genvar k = 3; k < 8; k++) begin : gen_mutant_stage
            assign mutant_slot[k] = spc.gen_engine[e].u_engine.u_slot_shadow.slot[k];
        end
        assign mutant_slot[8] = spc.gen_engine[e].u_engine.u_slot_shadow.u_pll.product_slot;
        assign mutant_slot[9] = spc.gen_engine[e].u_engine.u_slot_shadow.u_pll.detector_slot;

        logic sums_equal;

        assign sums_equal = spc.gen_engine[e].u_engine.u_pll.running_sum
                            == spc.gen_engine[e].u_engine.u_slot_shadow.u_pll.running_sum;

        // A live slot of path p has its group's earlier slots right before it, and once the first of them
        // has passed the detector, both running sums agree
        for (genvar x = 0; x < 10; x++) begin : gen_position
            for (genvar p = 1; p < 4; p++) begin : gen_path
                logic chain;

                always_comb begin
                    chain = 1'b1;
                    for (int j = 1; j <= p; j++) begin
                        if (x + j < 10) chain &= valid[x + j] && path[x + j] == 2'(p - j);
                    end
                    if (x + p > 9) chain &= sums_equal;
                end

                always_comb begin
                    if (armed && live[x] && valid[x] && path[x] == 2'(p) && (x > 2 || running)) begin
                        assert (chain);
                    end
                end
            end
        end

        // The mutant's slot flags mark the same slots
        for (genvar k = 3; k < 10; k++) begin : gen_flag
            always_comb begin
                if (armed) begin
                    assert (!valid[k] || mutant_slot[k]);
                    assert (!(mutant_slot[k] && path[k] != 2'd0) || valid[k]);
                end
            end
        end

        // Both phase detectors take the same products
        always_comb begin
            if (armed) begin
                assert (spc.gen_engine[e].u_engine.u_slot_shadow.u_pll.product_path == spc.gen_engine[e].u_engine.u_pll.product_path);
                assert (spc.gen_engine[e].u_engine.u_slot_shadow.u_pll.product_live == spc.gen_engine[e].u_engine.u_pll.product_live);
                assert (spc.gen_engine[e].u_engine.u_slot_shadow.u_pll.product_index == spc.gen_engine[e].u_engine.u_pll.product_index);
                assert (spc.gen_engine[e].u_engine.u_slot_shadow.u_pll.detector_live == spc.gen_engine[e].u_engine.u_pll.detector_live);
                for (int k = 0; k < 4; k++) begin
                    assert (spc.gen_engine[e].u_engine.u_slot_shadow.u_pll.slice_i[k] == spc.gen_engine[e].u_engine.u_pll.slice_i[k]);
                    assert (spc.gen_engine[e].u_engine.u_slot_shadow.u_pll.slice_q[k] == spc.gen_engine[e].u_engine.u_pll.slice_q[k]);
                end
            end
            if (settled) begin
                assert (spc.gen_engine[e].u_engine.u_slot_shadow.u_pll.detector_path == spc.gen_engine[e].u_engine.u_pll.detector_path);
                assert (spc.gen_engine[e].u_engine.u_slot_shadow.u_pll.detector_index == spc.gen_engine[e].u_engine.u_pll.detector_index);
                assert (spc.gen_engine[e].u_engine.u_slot_shadow.u_pll.detector == spc.gen_engine[e].u_engine.u_pll.detector);
            end
        end
    end

endmodule

bind spc slot_lemmas u_slot_lemmas ();
