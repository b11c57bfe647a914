// Seek and admission of one lane

module spc_scheduler_lane (
    input  logic        core_clk,
    input  logic        reset,
    input  logic        clear,
    input  logic        locked,
    input  logic        visible,
    input  logic [12:0] read_head,
    input  logic        admit,
    input  logic        slot_due,
    input  logic        compare_valid,
    input  logic [11:0] next_start,
    input  logic        check_fail,
    output logic        read_enable,
    output logic        read_advance,
    output logic        slot_taken,
    output logic        missing,
    output logic        admitted,
    output logic        head_valid,
    output logic [11:0] head_frame
);

    logic        in_flight;
    logic        slot_read;
    logic        seek;
    logic        found;
    logic        skip;
    logic        late;
    logic        drop_head;
    logic [11:0] head_lag;

    // Seek a frame start, one read at a time
    assign seek  = locked && !admitted && !head_valid && visible && !in_flight;
    assign found = in_flight && read_head[12];
    assign skip  = in_flight && !read_head[12] && locked;

    // Drop a head that the next frame start has passed
    assign head_lag  = next_start - head_frame;
    assign drop_head = late && head_valid && !admitted;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            late <= 1'b0;
        end else begin
            late <= compare_valid && head_valid && head_lag != 12'd0 && !head_lag[11];
        end
    end

    // Read in the slot
    assign slot_taken = slot_read && visible;
    assign missing    = slot_read && !visible;

    assign read_enable  = seek || slot_taken;
    assign read_advance = skip || drop_head || slot_taken;

    always_ff @(posedge core_clk) begin
        if (reset || clear || !locked) begin
            in_flight  <= 1'b0;
            head_valid <= 1'b0;
            admitted   <= 1'b0;
            slot_read  <= 1'b0;
        end else begin
            in_flight <= seek;
            slot_read <= slot_due && admitted && !check_fail;

            if (found) begin
                head_valid <= 1'b1;
            end else if (admit || drop_head) begin
                head_valid <= 1'b0;
            end

            if (admit) begin
                admitted <= 1'b1;
            end else if (check_fail || missing) begin
                admitted <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (found) begin
            head_frame <= read_head[11:0];
        end
    end

endmodule
