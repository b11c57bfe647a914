// Canceller engine

module spc_engine #(
    parameter int INDEX = 0
) (
    input  logic        core_clk,
    input  logic        core_reset,
    input  logic        scan_en,
    input  logic        engine_enable,
    input  logic [39:0] engine_frequency,
    input  logic [4:0]  engine_kp,
    input  logic [4:0]  engine_ki,
    input  logic [3:0]  engine_mu,
    input  logic        mode_switch,
    input  logic        clear_active,
    input  logic        clear_write,
    input  logic [6:0]  clear_address,
    input  logic        group_announce,
    input  logic        slot_active,
    input  logic [1:0]  slot_path,
    input  logic        sample_valid,
    input  logic [1:0]  sample_path,
    input  logic        sample_slot,
    input  logic [15:0] residual_i,
    input  logic [15:0] residual_q,
    output logic [17:0] prediction_i,
    output logic [17:0] prediction_q
);

    // Gate the engine clock
    // clear_write is added to the enable so that the first clear write reaches the banks of a
    // disabled engine whatever the phase of clear_active.
    logic engine_clk;

    spc_clock_gate u_clock_gate (
        .clk         (core_clk),
        .enable      (engine_enable | core_reset | clear_active | clear_write | mode_switch),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    // Copy the static settings and the switch
    // mu, kp and ki are read at least eight edges after a switch, so a copy one edge late is safe
    // and keeps the long wires from the mode table out of the arithmetic.
    logic [3:0] mu;
    logic [4:0] kp;
    logic [4:0] ki;
    logic       switch_done;

    always_ff @(posedge engine_clk) begin
        mu <= engine_mu;
        kp <= engine_kp;
        ki <= engine_ki;
    end

    always_ff @(posedge engine_clk) begin
        if (core_reset) begin
            switch_done <= 1'b0;
        end else begin
            switch_done <= mode_switch;
        end
    end

    // Step the NCO
    logic [39:0] phase;
    logic [1:0]  group_index;
    logic        correction_write;
    logic [1:0]  correction_index;
    logic [39:0] correction;

    spc_engine_nco u_nco (
        .clk              (engine_clk),
        .reset            (core_reset),
        .mode_switch      (mode_switch),
        .switch_done      (switch_done),
        .group_announce   (group_announce),
        .frequency        (engine_frequency),
        .correction_write (correction_write),
        .correction_index (correction_index),
        .correction       (correction),
        .phase            (phase),
        .group_index      (group_index)
    );

    // Address both neighbours, cycle -1
    logic [6:0] bin;
    logic [6:0] read_address_even;
    logic [6:0] read_address_odd;

    assign bin = phase[39:33];
    assign read_address_even = {slot_path[0], bin[6:1] + 6'(bin[0])};
    assign read_address_odd = {slot_path[0], bin[6:1]};

    // Count the void reads after a switch
    logic [7:0] void_count;

    always_ff @(posedge engine_clk) begin
        if (core_reset) begin
            void_count <= 8'd0;
        end else if (mode_switch) begin
            void_count <= 8'd128;
        end else if (void_count != 8'd0) begin
            void_count <= void_count - 8'd1;
        end
    end

    // Register the slot, edge 0
    logic       slot_pair;
    logic [6:0] slot_address_even;
    logic [6:0] slot_address_odd;
    logic       live [3];
    logic       group_live [8];
    logic [1:0] group_number [8];
    logic       odd_bin [8];
    logic [8:0] weight [8];

    always_ff @(posedge engine_clk) begin
        slot_pair <= slot_path[1];
        slot_address_even <= read_address_even;
        slot_address_odd <= read_address_odd;
        group_number[0] <= group_index;
        odd_bin[0] <= bin[0];
        weight[0] <= phase[32:24];
    end

    always_ff @(posedge engine_clk) begin
        if (core_reset) begin
            live[0] <= 1'b0;
            group_live[0] <= 1'b0;
        end else begin
            live[0] <= slot_active && !mode_switch && void_count == 8'd0;
            group_live[0] <= slot_active && !mode_switch;
        end
    end

    // Read the banks, edge 0
    logic [63:0] read_data [4];
    logic        write_enable;
    logic        write_pair;
    logic [6:0]  write_address_even;
    logic [6:0]  write_address_odd;
    logic [63:0] write_even;
    logic [63:0] write_odd;

    for (genvar k = 0; k < 4; k++) begin : gen_bank
        localparam logic PAIR = k >= 2;
        localparam logic ODD = k == 1 || k == 3;

        logic        bank_write;
        logic [6:0]  bank_address;
        logic [63:0] bank_data;

        // Let the clear take the write port
        assign bank_write = clear_write || (write_enable && write_pair == PAIR);
        assign bank_address = clear_write ? clear_address : ODD ? write_address_odd : write_address_even;
        assign bank_data = clear_write ? 64'd0 : ODD ? write_odd : write_even;

        spc_regfile_128x64 u_bank (
            .clk           (engine_clk),
            .read_enable   (slot_active && slot_path[1] == PAIR),
            .read_address  (ODD ? read_address_odd : read_address_even),
            .read_data     (read_data[k]),
            .write_enable  (bank_write),
            .write_address (bank_address),
            .write_data    (bank_data)
        );
    end

    // Forward the newest bins
    logic [63:0] fetched_even;
    logic [63:0] fetched_odd;
    logic [63:0] base_even;
    logic [63:0] base_odd;
    logic        base_pair;
    logic [6:0]  base_address_even;
    logic [6:0]  base_address_odd;

    spc_engine_forward u_forward (
        .clk                (engine_clk),
        .reset              (core_reset),
        .pair               (slot_pair),
        .address_even       (slot_address_even),
        .address_odd        (slot_address_odd),
        .read_even          (slot_pair ? read_data[2] : read_data[0]),
        .read_odd           (slot_pair ? read_data[3] : read_data[1]),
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

    // Carry the slot to the interpolator, edges 1 and 2
    always_ff @(posedge engine_clk) begin
        for (int k = 1; k < 3; k++) begin
            group_number[k] <= group_number[k - 1];
            odd_bin[k] <= odd_bin[k - 1];
            weight[k] <= weight[k - 1];
        end
    end

    always_ff @(posedge engine_clk) begin
        if (core_reset) begin
            for (int k = 1; k < 3; k++) begin
                live[k] <= 1'b0;
                group_live[k] <= 1'b0;
            end
        end else begin
            for (int k = 1; k < 3; k++) begin
                live[k] <= live[k - 1] && !mode_switch;
                group_live[k] <= group_live[k - 1] && !mode_switch;
            end
        end
    end

    // Interpolate, edges 2 and 3
    logic               output_enable;
    logic signed [18:0] slope_i [2:7];
    logic signed [18:0] slope_q [2:7];

    assign output_enable = sample_valid && live[2] && engine_enable && !mode_switch;

    spc_engine_interpolator u_interpolator (
        .clk           (engine_clk),
        .reset         (core_reset),
        .even_word     (fetched_even),
        .odd_word      (fetched_odd),
        .odd_bin       (odd_bin[1]),
        .weight        (weight[1]),
        .output_enable (output_enable),
        .slope_i       (slope_i[2]),
        .slope_q       (slope_q[2]),
        .prediction_i  (prediction_i),
        .prediction_q  (prediction_q)
    );

    // Carry the sample to the residual, edges 3 to 7
    logic       valid [3:7];
    logic       slot [3:7];
    logic [1:0] path [3:7];

    always_ff @(posedge engine_clk) begin
        path[3] <= sample_path;
        for (int k = 3; k < 8; k++) begin
            slope_i[k] <= slope_i[k - 1];
            slope_q[k] <= slope_q[k - 1];
            group_number[k] <= group_number[k - 1];
            odd_bin[k] <= odd_bin[k - 1];
            weight[k] <= weight[k - 1];
        end
        for (int k = 4; k < 8; k++) begin
            path[k] <= path[k - 1];
        end
    end

    always_ff @(posedge engine_clk) begin
        if (core_reset) begin
            for (int k = 3; k < 8; k++) begin
                valid[k] <= 1'b0;
                slot[k] <= 1'b0;
                group_live[k] <= 1'b0;
            end
        end else begin
            valid[3] <= output_enable;
            slot[3] <= sample_slot;
            for (int k = 4; k < 8; k++) begin
                valid[k] <= valid[k - 1] && !mode_switch;
                slot[k] <= slot[k - 1];
            end
            for (int k = 3; k < 8; k++) begin
                group_live[k] <= group_live[k - 1] && !mode_switch;
            end
        end
    end

    // Register the residual, edge 7
    logic signed [15:0] error_i;
    logic signed [15:0] error_q;

    always_ff @(posedge engine_clk) begin
        error_i <= valid[6] ? residual_i : 16'd0;
        error_q <= valid[6] ? residual_q : 16'd0;
    end

    // Update the template, edges 8 to 10
    spc_engine_update u_update (
        .clk                (engine_clk),
        .reset              (core_reset),
        .mode_switch        (mode_switch),
        .mu                 (mu),
        .valid              (valid[7]),
        .weight             (weight[7]),
        .odd_bin            (odd_bin[7]),
        .residual_i         (error_i),
        .residual_q         (error_q),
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

    // Track the phase, edges 8 to 14
    spc_engine_pll u_pll (
        .clk              (engine_clk),
        .reset            (core_reset),
        .mode_switch      (mode_switch),
        .switch_done      (switch_done),
        .kp               (kp),
        .ki               (ki),
        .slot             (slot[7]),
        .path             (path[7]),
        .group_live       (group_live[7]),
        .group_index      (group_number[7]),
        .residual_i       (error_i),
        .residual_q       (error_q),
        .slope_i          (slope_i[7]),
        .slope_q          (slope_q[7]),
        .correction_write (correction_write),
        .correction_index (correction_index),
        .correction       (correction)
    );

endmodule
