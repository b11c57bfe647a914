// Reset synchronizer

module spc_reset_sync (
    input  logic clk,
    input  logic reset_n_async,
    input  logic test_mode,
    output logic reset
);

    logic stage1;
    logic stage2;
    logic stage3;
    logic stage4;

    // Assert at once, release after two edges
    always_ff @(posedge clk or negedge reset_n_async) begin
        if (!reset_n_async) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Retime through two plain flops, so no asynchronous edge reaches running logic
    always_ff @(posedge clk) begin
        stage3 <= stage2;
        stage4 <= stage3;
    end

    // Bypass in test mode
    assign reset = test_mode ? ~reset_n_async : ~stage4;

endmodule
