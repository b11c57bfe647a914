// Mutant of engine 2's NCO beside it

// The mutant differs from the committed RTL only in the NCO, in the group numbers that the engine carries from it,
// and in the correction slot that the phase detector gives back. The rest of the engine reads the NCO through its
// phase alone, so where the two phases agree from reset on, so does every port and memory pin.
module nco_shadow (
    input  logic               clk,
    input  logic               reset,
    input  logic               mode_switch,
    input  logic               switch_done,
    input  logic               group_announce,
    input  logic [39:0]        frequency,
    input  logic [4:0]         kp,
    input  logic [4:0]         ki,
    input  logic               slot,
    input  logic [1:0]         path,
    input  logic               group_live,
    input  logic signed [15:0] residual_i,
    input  logic signed [15:0] residual_q,
    input  logic signed [18:0] slope_i,
    input  logic signed [18:0] slope_q,
    input  logic               correction_write,
    input  logic [39:0]        correction,
    input  logic [39:0]        phase
);

    // NCO of the mutant
    logic        mutant_write;
    logic [1:0]  mutant_index;
    logic [39:0] mutant_correction;
    logic [39:0] mutant_phase;
    logic [1:0]  mutant_group;

    spc_engine_nco_mutant u_nco (
        .clk              (clk),
        .reset            (reset),
        .mode_switch      (mode_switch),
        .switch_done      (switch_done),
        .group_announce   (group_announce),
        .frequency        (frequency),
        .correction_write (mutant_write),
        .correction_index (mutant_index),
        .correction       (mutant_correction),
        .phase            (mutant_phase),
        .group_index      (mutant_group)
    );

    // Group numbers of the mutant, edges 0 to 7
    logic [1:0] group_number [8];

    always_ff @(posedge clk) begin
        group_number[0] <= mutant_group;
        for (int k = 1; k < 8; k++) group_number[k] <= group_number[k - 1];
    end

    spc_engine_pll u_pll (
        .clk              (clk),
        .reset            (reset),
        .mode_switch      (mode_switch),
        .switch_done      (switch_done),
        .kp               (kp),
        .ki               (ki),
        .slot             (slot),
        .path             (path),
        .group_live       (group_live),
        .group_index      (group_number[7]),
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
            assert (mutant_phase == phase);
            assert (mutant_write == correction_write);
            if (correction_write) begin
                assert (mutant_correction == correction);
            end
        end
    end

endmodule

bind spc.gen_engine[2].u_engine nco_shadow u_nco_shadow (
    .clk              (engine_clk),
    .reset            (core_reset),
    .mode_switch      (mode_switch),
    .switch_done      (switch_done),
    .group_announce   (group_announce),
    .frequency        (engine_frequency),
    .kp               (kp),
    .ki               (ki),
    .slot             (slot[7]),
    .path             (path[7]),
    .group_live       (group_live[7]),
    .residual_i       (error_i),
    .residual_q       (error_q),
    .slope_i          (slope_i[7]),
    .slope_q          (slope_q[7]),
    .correction_write (correction_write),
    .correction       (correction),
    .phase            (phase)
);

module nco_lemmas;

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

    // Engine 2 and the mutant beside it
    logic armed, settled, running;

    assign armed   = spc.gen_engine[2].u_engine.u_nco_shadow.armed;
    assign settled = spc.gen_engine[2].u_engine.u_nco_shadow.settled;
    assign running = spc.engine_enable[2] | spc.clear_write;

    always_comb begin
        assert (!armed || core_armed);
        assert (!settled || armed);
    end

    // Stream positions from the buffer read to the phase detector: slot, path, live flag and group numbers
    logic       valid [10];
    logic [1:0] path [10];
    logic       live [10];
    logic [1:0] group [10];
    logic [1:0] mutant_group [10];

    assign valid[0] = read_valid;
    assign path[0]  = read_path;
    assign valid[1] = word_valid;
    assign path[1]  = word_path;
    assign valid[2] = sample_slot;
    assign path[2]  = sample_path;
    for (genvar k = 0; k < 8; k++) begin : gen_stage
        if (k > 2) begin : gen_slot
            assign valid[k] = spc.gen_engine[2].u_engine.slot[k];
            assign path[k]  = spc.gen_engine[2].u_engine.path[k];
        end
        assign live[k]         = spc.gen_engine[2].u_engine.group_live[k];
        assign group[k]        = spc.gen_engine[2].u_engine.group_number[k];
        assign mutant_group[k] = spc.gen_engine[2].u_engine.u_nco_shadow.group_number[k];
    end
    assign valid[8]        = spc.gen_engine[2].u_engine.u_pll.product_slot;
    assign path[8]         = spc.gen_engine[2].u_engine.u_pll.product_path;
    assign live[8]         = spc.gen_engine[2].u_engine.u_pll.product_live;
    assign group[8]        = spc.gen_engine[2].u_engine.u_pll.product_index;
    assign mutant_group[8] = spc.gen_engine[2].u_engine.u_nco_shadow.u_pll.product_index;
    assign valid[9]        = spc.gen_engine[2].u_engine.u_pll.detector_slot;
    assign path[9]         = spc.gen_engine[2].u_engine.u_pll.detector_path;
    assign live[9]         = spc.gen_engine[2].u_engine.u_pll.detector_live;
    assign group[9]        = spc.gen_engine[2].u_engine.u_pll.detector_index;
    assign mutant_group[9] = spc.gen_engine[2].u_engine.u_nco_shadow.u_pll.detector_index;

    logic sums_equal;

    assign sums_equal = spc.gen_engine[2].u_engine.u_pll.running_sum
                        == spc.gen_engine[2].u_engine.u_nco_shadow.u_pll.running_sum;

    // A live slot of path p has its group's earlier slots right before it, and once the first of them has
    // passed the detector, both running sums agree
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

            if (x < 3) begin : gen_early
                always_comb begin
                    if (armed && live[x] && valid[x] && path[x] == 2'(p) && running) assert (chain);
                end
            end else begin : gen_late
                always_comb begin
                    if (armed && live[x] && valid[x] && path[x] == 2'(p)) assert (chain);
                end
            end
        end
    end

    // Both phase detectors compute the same values
    `define ORIGINAL spc.gen_engine[2].u_engine.u_pll
    `define MUTANT spc.gen_engine[2].u_engine.u_nco_shadow.u_pll
    always_comb begin
        if (armed) begin
            assert (`MUTANT.product_slot == `ORIGINAL.product_slot);
            assert (`MUTANT.product_path == `ORIGINAL.product_path);
            assert (`MUTANT.product_live == `ORIGINAL.product_live);
            assert (`MUTANT.detector_slot == `ORIGINAL.detector_slot);
            assert (`MUTANT.detector_live == `ORIGINAL.detector_live);
            assert (`MUTANT.group_sum_valid == `ORIGINAL.group_sum_valid);
            assert (`MUTANT.integrator == `ORIGINAL.integrator);
            for (int k = 0; k < 4; k++) begin
                assert (`MUTANT.slice_i[k] == `ORIGINAL.slice_i[k]);
                assert (`MUTANT.slice_q[k] == `ORIGINAL.slice_q[k]);
            end
            if (`ORIGINAL.group_sum_valid) begin
                assert (`MUTANT.proportional == `ORIGINAL.proportional);
                assert (`MUTANT.integral_step == `ORIGINAL.integral_step);
            end
        end
        if (settled) begin
            assert (`MUTANT.detector_path == `ORIGINAL.detector_path);
            assert (`MUTANT.detector == `ORIGINAL.detector);
        end
    end

    // Correction slots: the mutant's index runs the other way, so slot k of the original is slot
    // (n + m - k) mod 4 of the mutant, where n and m are the two next indexes, whose sum stays 0 or 2
    `define NCO spc.gen_engine[2].u_engine.u_nco
    `define MUTANT_NCO spc.gen_engine[2].u_engine.u_nco_shadow.u_nco
    logic [1:0] turn;
    logic [7:0] void_count;
    logic       first;

    assign turn = `NCO.next_index + `MUTANT_NCO.next_index;
    assign void_count = spc.gen_engine[2].u_engine.void_count;
    assign first = `NCO.phase_first;

    function automatic logic [1:0] partner(input logic [1:0] turn, input logic [1:0] index);
        return turn - index;
    endfunction

    // An entry of the first group after a switch at an announce is numbered 0 in both, which breaks the
    // pairing. It lies in a known window of the void count, by its stage.
    function automatic logic first_group(input logic [1:0] turn, input logic [1:0] index,
                                         input logic [1:0] mutant_index, input logic [7:0] count, input int stage);
        return turn == 2'd2 && index == 2'd0 && mutant_index == 2'd0
               && count >= 8'(124 - stage) && count <= 8'(127 - stage);
    endfunction

    logic group_sum_valid;
    logic [1:0] sum_index, mutant_sum_index;

    assign group_sum_valid = `ORIGINAL.group_sum_valid;
    assign sum_index = `ORIGINAL.group_sum_index;
    assign mutant_sum_index = `MUTANT.group_sum_index;

    always_comb begin
        if (armed) begin
            assert (turn[0] == 1'b0);
            assert (`MUTANT_NCO.phase_register == `NCO.phase_register);
            assert (`MUTANT_NCO.phase_first == first);
            // Right after a switch both indexes restart alike
            if (void_count == 8'd128) begin
                assert (`NCO.group_index == 2'd0 && `MUTANT_NCO.group_index == 2'd0);
                assert (`NCO.next_index == `MUTANT_NCO.next_index && `NCO.next_index == {1'b0, first});
            end
            if (turn == 2'd2 && void_count >= 8'd125) assert (first);

            // The first group of a mode runs its slots in the first four cycles of the void window
            if (first && void_count != 8'd0) begin
                if (void_count == 8'd128) assert (pre_valid && pre_path == 2'd1 && slot_active && slot_path == 2'd0);
                if (void_count == 8'd127) assert (pre_valid && pre_path == 2'd2 && slot_active && slot_path == 2'd1);
                if (void_count == 8'd126) assert (pre_valid && pre_path == 2'd3 && slot_active && slot_path == 2'd2);
                if (void_count == 8'd125) begin
                    assert (slot_active && slot_path == 2'd3);
                    assert (!pre_valid || (spc.u_scheduler.group_announce && pre_path == 2'd0));
                end
                if (void_count <= 8'd124) begin
                    assert (!slot_active);
                    assert (!pre_valid || (spc.u_scheduler.group_announce && pre_path == 2'd0));
                end
            end
            if (first) begin
                assert (`NCO.next_index == 2'd1 && `MUTANT_NCO.next_index == 2'd1);
                assert (`NCO.group_index == 2'd0 && `MUTANT_NCO.group_index == 2'd0);
            end else begin
                assert (`MUTANT_NCO.group_index == partner(turn, `NCO.group_index));
            end
            // The stores are cleared one edge after the switch, which pairs the slots anew
            if (!spc.gen_engine[2].u_engine.switch_done) begin
                for (int k = 0; k < 4; k++) begin
                    assert (`MUTANT_NCO.store[partner(turn, 2'(k))] == `NCO.store[k]);
                end
            end

            // Void window: the clear runs, so the engine clock does, and no entry has a detector value
            assert (void_count <= 8'd128);
            if (void_count != 8'd0) begin
                assert (spc.clear_write && spc.clear_address == 7'(8'd128 - void_count));
                for (int k = 0; k < 3; k++) assert (!spc.gen_engine[2].u_engine.live[k]);
                for (int k = 3; k < 8; k++) assert (!spc.gen_engine[2].u_engine.valid[k]);
            end
            if (void_count != 8'd0 && void_count <= 8'd127) begin
                assert (spc.gen_engine[2].u_engine.error_i == 16'd0 && spc.gen_engine[2].u_engine.error_q == 16'd0);
            end
            if (void_count != 8'd0 && void_count <= 8'd126) begin
                for (int k = 0; k < 4; k++) assert (`ORIGINAL.slice_i[k] == 23'd0 && `ORIGINAL.slice_q[k] == 23'd0);
            end
            if (void_count != 8'd0 && void_count <= 8'd125) begin
                assert (`ORIGINAL.detector == 38'd0);
            end

            // Early in the window after a switch at an announce, every live entry is of the first group,
            // the stores and the integrator are clear
            if (turn == 2'd2 && void_count >= 8'd113 && void_count <= 8'd127) begin
                for (int k = 0; k < 4; k++) assert (`NCO.store[k] == 40'd0);
                assert (`ORIGINAL.integrator == 40'd0);
            end
        end
    end

    for (genvar x = 0; x < 10; x++) begin : gen_number
        always_comb begin
            if (armed && live[x]) begin
                assert (mutant_group[x] == partner(turn, group[x])
                        || first_group(turn, group[x], mutant_group[x], void_count, x));
                if (turn == 2'd2 && void_count != 8'd0 && int'(void_count) + x >= 124) begin
                    assert (first_group(turn, group[x], mutant_group[x], void_count, x));
                end
            end
            if (armed && live[x] && first_group(turn, group[x], mutant_group[x], void_count, x)) begin
                for (int j = 1; j < 4; j++) begin
                    if (x + j < 10 && valid[x] && int'(path[x]) >= j) begin
                        assert (live[x + j] && first_group(turn, group[x + j], mutant_group[x + j], void_count, x + j));
                    end
                end
                if (x == 9 && valid[x] && path[x] != 2'd0) begin
                    assert (`ORIGINAL.running_sum == 38'd0);
                end
            end
        end
    end

    always_comb begin
        if (armed && group_sum_valid) begin
            assert (mutant_sum_index == partner(turn, sum_index)
                    || first_group(turn, sum_index, mutant_sum_index, void_count, 10));
            if (first_group(turn, sum_index, mutant_sum_index, void_count, 10)) begin
                assert (`ORIGINAL.proportional == 40'd0 && `ORIGINAL.integral_step == 40'd0);
            end
        end
    end

    `undef ORIGINAL
    `undef MUTANT
    `undef NCO
    `undef MUTANT_NCO

endmodule

bind spc nco_lemmas u_nco_lemmas ();
