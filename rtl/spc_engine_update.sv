// Engine template update

module spc_engine_update (
    input  logic               clk,
    input  logic               reset,
    input  logic               mode_switch,
    input  logic [3:0]         mu,
    input  logic               valid,
    input  logic [8:0]         weight,
    input  logic               odd_bin,
    input  logic signed [15:0] residual_i,
    input  logic signed [15:0] residual_q,
    input  logic [63:0]        base_even,
    input  logic [63:0]        base_odd,
    input  logic               base_pair,
    input  logic [6:0]         base_address_even,
    input  logic [6:0]         base_address_odd,
    output logic               write_enable,
    output logic               write_pair,
    output logic [6:0]         write_address_even,
    output logic [6:0]         write_address_odd,
    output logic [63:0]        write_even,
    output logic [63:0]        write_odd
);

    // Multiply the residual by the weight in two slices, edge 8
    logic signed [21:0] low_i;
    logic signed [20:0] high_i;
    logic signed [21:0] low_q;
    logic signed [20:0] high_q;
    logic signed [15:0] product_residual_i;
    logic signed [15:0] product_residual_q;
    logic               product_odd_bin;
    logic               product_valid;

    always_ff @(posedge clk) begin
        low_i <= residual_i * $signed({1'b0, weight[4:0]});
        high_i <= residual_i * $signed({1'b0, weight[8:5]});
        low_q <= residual_q * $signed({1'b0, weight[4:0]});
        high_q <= residual_q * $signed({1'b0, weight[8:5]});
        product_residual_i <= residual_i;
        product_residual_q <= residual_q;
        product_odd_bin <= odd_bin;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= valid && !mode_switch;
        end
    end

    // Form e (512 - w) and e w, then scale by 2^7 / 2^mu
    // |e| is at most 32767, so both products times 2^7 stay inside 32 bits.
    logic signed [25:0] step_a_i;
    logic signed [25:0] step_b_i;
    logic signed [25:0] step_a_q;
    logic signed [25:0] step_b_q;
    logic signed [31:0] delta_a_i;
    logic signed [31:0] delta_b_i;
    logic signed [31:0] delta_a_q;
    logic signed [31:0] delta_b_q;

    assign step_b_i = (26'(high_i) <<< 5) + 26'(low_i);
    assign step_a_i = (26'(product_residual_i) <<< 9) - (26'(high_i) <<< 5) - 26'(low_i);
    assign step_b_q = (26'(high_q) <<< 5) + 26'(low_q);
    assign step_a_q = (26'(product_residual_q) <<< 9) - (26'(high_q) <<< 5) - 26'(low_q);

    assign delta_a_i = $signed({step_a_i[24:0], 7'd0}) >>> mu;
    assign delta_b_i = $signed({step_b_i[24:0], 7'd0}) >>> mu;
    assign delta_a_q = $signed({step_a_q[24:0], 7'd0}) >>> mu;
    assign delta_b_q = $signed({step_b_q[24:0], 7'd0}) >>> mu;

    // Route the steps to the banks, edge 9
    logic signed [31:0] delta_even_i;
    logic signed [31:0] delta_odd_i;
    logic signed [31:0] delta_even_q;
    logic signed [31:0] delta_odd_q;
    logic               delta_valid;

    always_ff @(posedge clk) begin
        delta_even_i <= product_odd_bin ? delta_b_i : delta_a_i;
        delta_odd_i <= product_odd_bin ? delta_a_i : delta_b_i;
        delta_even_q <= product_odd_bin ? delta_b_q : delta_a_q;
        delta_odd_q <= product_odd_bin ? delta_a_q : delta_b_q;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            delta_valid <= 1'b0;
        end else begin
            delta_valid <= product_valid && !mode_switch;
        end
    end

    // Add to the newest bins and saturate, edge 10
    always_ff @(posedge clk) begin
        write_pair <= base_pair;
        write_address_even <= base_address_even;
        write_address_odd <= base_address_odd;
        write_even <= {saturate(base_even[63:32], delta_even_i), saturate(base_even[31:0], delta_even_q)};
        write_odd <= {saturate(base_odd[63:32], delta_odd_i), saturate(base_odd[31:0], delta_odd_q)};
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= delta_valid && !mode_switch;
        end
    end

    function automatic logic [31:0] saturate(input logic [31:0] bin, input logic signed [31:0] delta);
        logic signed [32:0] sum;
        sum = 33'($signed(bin)) + 33'(delta);
        if (sum[32] != sum[31]) begin
            return sum[32] ? 32'h8000_0000 : 32'h7fff_ffff;
        end
        return sum[31:0];
    endfunction

endmodule
