// Engine phase detector and loop filter

module spc_engine_pll (
    input  logic               clk,
    input  logic               reset,
    input  logic               mode_switch,
    input  logic               switch_done,
    input  logic [4:0]         kp,
    input  logic [4:0]         ki,
    input  logic               slot,
    input  logic [1:0]         path,
    input  logic               group_live,
    input  logic [1:0]         group_index,
    input  logic signed [15:0] residual_i,
    input  logic signed [15:0] residual_q,
    input  logic signed [18:0] slope_i,
    input  logic signed [18:0] slope_q,
    output logic               correction_write,
    output logic [1:0]         correction_index,
    output logic [39:0]        correction
);

    // Multiply by four-bit slices of the residual, edge 8
    // The top slice is signed and the others are not.
    logic signed [22:0] slice_i [4];
    logic signed [22:0] slice_q [4];
    logic               product_slot;
    logic [1:0]         product_path;
    logic               product_live;
    logic [1:0]         product_index;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            slice_i[k] <= $signed({1'b0, residual_i[4 * k +: 4]}) * slope_i;
            slice_q[k] <= $signed({1'b0, residual_q[4 * k +: 4]}) * slope_q;
        end
        slice_i[3] <= $signed(residual_i[15:12]) * slope_i;
        slice_q[3] <= $signed(residual_q[15:12]) * slope_q;
        product_path <= path;
        product_index <= group_index;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            product_slot <= 1'b0;
            product_live <= 1'b0;
        end else begin
            product_slot <= slot;
            product_live <= group_live && !mode_switch;
        end
    end

    // Add the detector products, edge 9
    logic signed [37:0] detector;
    logic               detector_slot;
    logic [1:0]         detector_path;
    logic               detector_live;
    logic [1:0]         detector_index;

    always_ff @(posedge clk) begin
        detector <= 38'(slice_i[0]) + (38'(slice_i[1]) <<< 4) + (38'(slice_i[2]) <<< 8) + (38'(slice_i[3]) <<< 12)
                  + 38'(slice_q[0]) + (38'(slice_q[1]) <<< 4) + (38'(slice_q[2]) <<< 8) + (38'(slice_q[3]) <<< 12);
        detector_path <= product_path;
        detector_index <= product_index;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            detector_slot <= 1'b0;
            detector_live <= 1'b0;
        end else begin
            detector_slot <= product_slot;
            detector_live <= product_live && !mode_switch;
        end
    end

    // Sum the four slots of a group and shift the sum, edge 13 of its first slot
    logic signed [37:0] running_sum;
    logic signed [39:0] group_sum;
    logic [39:0]        proportional;
    logic [39:0]        integral_step;
    logic               group_sum_valid;
    logic [1:0]         group_sum_index;

    assign group_sum = 40'(running_sum + detector);

    always_ff @(posedge clk) begin
        if (detector_slot) begin
            running_sum <= (detector_path == 2'd0 ? 38'sd0 : running_sum) + detector;
        end
        if (detector_slot && detector_path == 2'd3) begin
            proportional <= group_sum >>> kp;
            integral_step <= group_sum >>> ki;
            group_sum_index <= detector_index;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            group_sum_valid <= 1'b0;
        end else begin
            group_sum_valid <= detector_slot && detector_path == 2'd3 && detector_live && !mode_switch;
        end
    end

    // Filter, edge 14
    logic [39:0] integrator;

    // Clear one edge after the switch, like the store
    always_ff @(posedge clk) begin
        if (reset || switch_done) begin
            integrator <= 40'd0;
        end else if (group_sum_valid) begin
            integrator <= integrator + integral_step;
        end
    end

    // The NCO store takes the correction at the same edge as the integrator, so the step of
    // the group four later, one edge after, already reads it.
    assign correction_write = group_sum_valid && !mode_switch;
    assign correction_index = group_sum_index;
    assign correction = proportional + integrator + integral_step;

endmodule
