// Engine interpolator

module spc_engine_interpolator (
    input  logic               clk,
    input  logic               reset,
    input  logic [63:0]        even_word,
    input  logic [63:0]        odd_word,
    input  logic               odd_bin,
    input  logic [8:0]         weight,
    input  logic               output_enable,
    output logic signed [18:0] slope_i,
    output logic signed [18:0] slope_q,
    output logic [17:0]        prediction_i,
    output logic [17:0]        prediction_q
);

    // Swap the neighbours for an odd bin
    logic [63:0] word_a;
    logic [63:0] word_b;

    assign word_a = odd_bin ? odd_word : even_word;
    assign word_b = odd_bin ? even_word : odd_word;

    // Take the coarse values and their difference
    logic signed [17:0] coarse_a_i;
    logic signed [17:0] coarse_a_q;
    logic signed [18:0] difference_i;
    logic signed [18:0] difference_q;

    assign coarse_a_i = word_a[63:46];
    assign coarse_a_q = word_a[31:14];
    assign difference_i = $signed({word_b[63], word_b[63:46]}) - $signed({word_a[63], word_a[63:46]});
    assign difference_q = $signed({word_b[31], word_b[31:14]}) - $signed({word_a[31], word_a[31:14]});

    // Multiply by the weight in three-bit slices, edge 2
    // d w does not fit one cycle after the subtraction, so the slices are registered and summed
    // with hi(A) in the next cycle.
    logic signed [17:0] base_i;
    logic signed [17:0] base_q;
    logic signed [22:0] slice_i [3];
    logic signed [22:0] slice_q [3];

    always_ff @(posedge clk) begin
        base_i <= coarse_a_i;
        base_q <= coarse_a_q;
        slope_i <= difference_i;
        slope_q <= difference_q;
        for (int k = 0; k < 3; k++) begin
            slice_i[k] <= difference_i * $signed({1'b0, weight[3 * k +: 3]});
            slice_q[k] <= difference_q * $signed({1'b0, weight[3 * k +: 3]});
        end
    end

    // Add hi(A) and d w / 512, edge 3
    logic signed [29:0] total_i;
    logic signed [29:0] total_q;

    assign total_i = 30'($signed({base_i, 9'd0})) + 30'(slice_i[0]) + (30'(slice_i[1]) <<< 3)
                   + (30'(slice_i[2]) <<< 6);
    assign total_q = 30'($signed({base_q, 9'd0})) + 30'(slice_q[0]) + (30'(slice_q[1]) <<< 3)
                   + (30'(slice_q[2]) <<< 6);

    always_ff @(posedge clk) begin
        if (reset) begin
            prediction_i <= 18'd0;
            prediction_q <= 18'd0;
        end else begin
            prediction_i <= output_enable ? total_i[26:9] : 18'd0;
            prediction_q <= output_enable ? total_q[26:9] : 18'd0;
        end
    end

endmodule
