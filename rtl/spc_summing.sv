// Summing stage

module spc_summing #(
    parameter int ENGINE_COUNT = 6
) (
    input  logic                         clk,
    input  logic                         reset,
    input  logic                         sample_valid,
    input  logic [1:0]                   sample_path,
    input  logic [31:0]                  sample_data,
    input  logic [ENGINE_COUNT-1:0][17:0] prediction_i,
    input  logic [ENGINE_COUNT-1:0][17:0] prediction_q,
    input  logic [ENGINE_COUNT-1:0]      engine_enable,
    output logic                         smp_valid,
    output logic [1:0]                   smp_tag,
    output logic [31:0]                  smp_data,
    output logic [15:0]                  residual_i,
    output logic [15:0]                  residual_q
);

    localparam int WIDTH = 22;
    localparam int ROWS = ENGINE_COUNT + 2;
    localparam int LEVELS = level_count();

    // Sample delay, edges 3 and 4
    logic        delay_valid;
    logic [1:0]  delay_path;
    logic [31:0] delay_data;
    logic        summand_valid;
    logic [1:0]  summand_path;
    logic [31:0] summand_data;

    always_ff @(posedge clk) begin
        if (reset) begin
            delay_valid <= 1'b0;
            summand_valid <= 1'b0;
        end else begin
            delay_valid <= sample_valid;
            summand_valid <= delay_valid;
        end
    end

    always_ff @(posedge clk) begin
        delay_path <= sample_path;
        delay_data <= sample_data;
        summand_path <= delay_path;
        summand_data <= delay_data;
    end

    // Register masked predictions, edge 4
    logic [ENGINE_COUNT-1:0][17:0] masked_i;
    logic [ENGINE_COUNT-1:0][17:0] masked_q;

    always_ff @(posedge clk) begin
        for (int e = 0; e < ENGINE_COUNT; e++) begin
            masked_i[e] <= engine_enable[e] ? prediction_i[e] : 18'd0;
            masked_q[e] <= engine_enable[e] ? prediction_q[e] : 18'd0;
        end
    end

    // Build the rows of s + 2
    // Each prediction enters inverted, and the constant row adds back one per engine
    // together with the rounding term 2, so the carry-propagate add gives s + 2 directly.
    logic [ROWS-1:0][WIDTH-1:0] rows_i;
    logic [ROWS-1:0][WIDTH-1:0] rows_q;

    always_comb begin
        rows_i[0] = {{(WIDTH-18){summand_data[31]}}, summand_data[31:16], 2'b00};
        rows_q[0] = {{(WIDTH-18){summand_data[15]}}, summand_data[15:0], 2'b00};
        rows_i[1] = WIDTH'(ENGINE_COUNT + 2);
        rows_q[1] = WIDTH'(ENGINE_COUNT + 2);
        for (int e = 0; e < ENGINE_COUNT; e++) begin
            rows_i[e + 2] = ~{{(WIDTH-18){masked_i[e][17]}}, masked_i[e]};
            rows_q[e + 2] = ~{{(WIDTH-18){masked_q[e][17]}}, masked_q[e]};
        end
    end

    // Reduce to a carry-save pair, edge 5
    logic [WIDTH-1:0] partial_sum_i;
    logic [WIDTH-1:0] partial_carry_i;
    logic [WIDTH-1:0] partial_sum_q;
    logic [WIDTH-1:0] partial_carry_q;

    for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
        localparam int COUNT = rows_at(level);
        logic [COUNT-1:0][WIDTH-1:0] row_i;
        logic [COUNT-1:0][WIDTH-1:0] row_q;

        if (level == 0) begin : gen_input
            assign row_i = rows_i;
            assign row_q = rows_q;
        end else begin : gen_reduce
            localparam int PREVIOUS = rows_at(level - 1);
            localparam int GROUPS = PREVIOUS / 3;

            // Compress three rows to two
            for (genvar group = 0; group < GROUPS; group++) begin : gen_adder
                assign row_i[2 * group] = gen_level[level - 1].row_i[3 * group]
                                        ^ gen_level[level - 1].row_i[3 * group + 1]
                                        ^ gen_level[level - 1].row_i[3 * group + 2];
                assign row_i[2 * group + 1] = majority(gen_level[level - 1].row_i[3 * group],
                                                       gen_level[level - 1].row_i[3 * group + 1],
                                                       gen_level[level - 1].row_i[3 * group + 2]);
                assign row_q[2 * group] = gen_level[level - 1].row_q[3 * group]
                                        ^ gen_level[level - 1].row_q[3 * group + 1]
                                        ^ gen_level[level - 1].row_q[3 * group + 2];
                assign row_q[2 * group + 1] = majority(gen_level[level - 1].row_q[3 * group],
                                                       gen_level[level - 1].row_q[3 * group + 1],
                                                       gen_level[level - 1].row_q[3 * group + 2]);
            end

            // Pass the leftover rows
            for (genvar rest = 3 * GROUPS; rest < PREVIOUS; rest++) begin : gen_pass
                assign row_i[rest - GROUPS] = gen_level[level - 1].row_i[rest];
                assign row_q[rest - GROUPS] = gen_level[level - 1].row_q[rest];
            end
        end
    end

    assign partial_sum_i = gen_level[LEVELS].row_i[0];
    assign partial_carry_i = gen_level[LEVELS].row_i[1];
    assign partial_sum_q = gen_level[LEVELS].row_q[0];
    assign partial_carry_q = gen_level[LEVELS].row_q[1];

    logic             pair_valid;
    logic [1:0]       pair_path;
    logic [WIDTH-1:0] pair_sum_i;
    logic [WIDTH-1:0] pair_carry_i;
    logic [WIDTH-1:0] pair_sum_q;
    logic [WIDTH-1:0] pair_carry_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= summand_valid;
        end
    end

    always_ff @(posedge clk) begin
        pair_path <= summand_path;
        pair_sum_i <= partial_sum_i;
        pair_carry_i <= partial_carry_i;
        pair_sum_q <= partial_sum_q;
        pair_carry_q <= partial_carry_q;
    end

    // Add, round and saturate, edge 6
    logic [WIDTH-3:0] rounded_i;
    logic [WIDTH-3:0] rounded_q;
    logic [1:0]       unused_fraction_i;
    logic [1:0]       unused_fraction_q;
    logic [15:0]      limited_i;
    logic [15:0]      limited_q;

    assign {rounded_i, unused_fraction_i} = pair_sum_i + pair_carry_i;
    assign {rounded_q, unused_fraction_q} = pair_sum_q + pair_carry_q;

    assign limited_i = saturate(rounded_i);
    assign limited_q = saturate(rounded_q);

    logic       residual_valid;
    logic [1:0] residual_path;

    always_ff @(posedge clk) begin
        if (reset) begin
            residual_valid <= 1'b0;
            residual_path <= 2'd0;
            residual_i <= 16'd0;
            residual_q <= 16'd0;
        end else begin
            residual_valid <= pair_valid;
            residual_path <= pair_valid ? pair_path : 2'd0;
            residual_i <= pair_valid ? limited_i : 16'd0;
            residual_q <= pair_valid ? limited_q : 16'd0;
        end
    end

    // Output register, edge 7
    always_ff @(posedge clk) begin
        if (reset) begin
            smp_valid <= 1'b0;
            smp_tag <= 2'd0;
            smp_data <= 32'd0;
        end else begin
            smp_valid <= residual_valid;
            smp_tag <= residual_path;
            smp_data <= {residual_i, residual_q};
        end
    end

    // Count rows per tree level
    function automatic int rows_at(input int level);
        int count;
        count = ROWS;
        for (int step = 0; step < level; step++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int count;
        int levels;
        count = ROWS;
        levels = 0;
        while (count > 2) begin
            count = count - count / 3;
            levels++;
        end
        return levels;
    endfunction

    // Shift the majority into the carry row
    function automatic logic [WIDTH-1:0] majority(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
        logic [WIDTH-2:0] carry;
        logic             unused_overflow;
        {unused_overflow, carry} = (a & b) | (a & c) | (b & c);
        return {carry, 1'b0};
    endfunction

    // Clamp to +-32767
    function automatic logic [15:0] saturate(input logic signed [WIDTH-3:0] value);
        if (value > (WIDTH-2)'(32767)) begin
            return 16'h7fff;
        end else if (value < -(WIDTH-2)'(32767)) begin
            return 16'h8001;
        end else begin
            return value[15:0];
        end
    endfunction

endmodule
