// Lane receiver

module spc_lane_receiver (
    input  logic        lane_clk,
    input  logic        reset,
    input  logic [31:0] lane_data,
    input  logic        lane_enable,
    input  logic [11:0] frame_length,
    input  logic        buffer_full,
    output logic        write_enable,
    output logic [45:0] write_data,
    output logic        locked,
    output logic        overflow
);

    logic        enabled;
    logic [31:0] word;
    logic [1:0]  marker_count;
    logic [11:0] count;
    logic [11:0] frame;
    logic        frame_start;
    logic        error;

    logic        control;
    logic        marker;
    logic        at_length;
    logic        missing;
    logic        misplaced;
    logic        lock_error;
    logic        store;
    logic        store_start;
    logic [11:0] store_frame;

    spc_sync u_enable_sync (
        .clk (lane_clk),
        .d   (lane_enable),
        .q   (enabled)
    );

    // Capture the lane word
    always_ff @(posedge lane_clk) begin
        word <= lane_data;
    end

    // Classify
    assign control   = word[31:16] == 16'h8000;
    assign marker    = control && word[15:12] == 4'h1;
    assign at_length = count == frame_length;

    assign missing    = locked && !control && at_length;
    assign misplaced  = locked && marker && !at_length;
    assign lock_error = (missing || misplaced) && error;

    // Build the entry
    assign store       = enabled && locked && !control && !lock_error;
    assign store_start = frame_start || missing;
    assign store_frame = missing ? frame + 12'd1 : frame;

    assign write_enable = store && !buffer_full;
    assign write_data[31:0]  = word;
    assign write_data[43:32] = store_frame;
    assign write_data[44]    = store_start;
    assign write_data[45]    = ^{store_start, store_frame, word};

    // Track lock and frame position
    always_ff @(posedge lane_clk) begin
        if (reset) begin
            locked       <= 1'b0;
            overflow     <= 1'b0;
            marker_count <= 2'd0;
            count        <= 12'd0;
            frame        <= 12'd0;
            frame_start  <= 1'b0;
            error        <= 1'b0;
        end else if (!enabled) begin
            locked       <= 1'b0;
            marker_count <= 2'd0;
            count        <= 12'd0;
            frame_start  <= 1'b0;
            error        <= 1'b0;
        end else if (locked && !lock_error) begin
            if (marker && at_length) begin
                count       <= 12'd0;
                frame       <= word[11:0];
                frame_start <= 1'b1;
                error       <= 1'b0;
            end else if (misplaced) begin
                error <= 1'b1;
            end else if (!control && buffer_full) begin
                // Drop the sample and hunt again from here
                locked       <= 1'b0;
                overflow     <= 1'b1;
                marker_count <= 2'd0;
                count        <= count + 12'd1;
            end else if (missing) begin
                count       <= 12'd1;
                frame       <= store_frame;
                frame_start <= 1'b0;
                error       <= 1'b1;
            end else if (!control) begin
                count       <= count + 12'd1;
                frame_start <= 1'b0;
            end
        end else begin
            // Hunt for three markers in place, starting over with an erroring word
            locked <= 1'b0;
            if (marker) begin
                count <= 12'd0;
                frame <= word[11:0];
                if (locked || !at_length) begin
                    marker_count <= 2'd1;
                end else if (marker_count == 2'd2) begin
                    locked       <= 1'b1;
                    overflow     <= 1'b0;
                    marker_count <= 2'd0;
                    frame_start  <= 1'b1;
                    error        <= 1'b0;
                end else begin
                    marker_count <= marker_count + 2'd1;
                end
            end else if (!control) begin
                count <= count + 12'd1;
                if (at_length) begin
                    marker_count <= 2'd0;
                end
            end
        end
    end

endmodule
