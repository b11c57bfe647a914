// Elastic buffer

module spc_elastic_buffer (
    input  logic        lane_clk,
    input  logic        write_reset,
    input  logic        write_enable,
    input  logic [45:0] write_data,
    input  logic        lane_locked,
    input  logic        lane_overflow,
    output logic        write_full,

    input  logic        core_clk,
    input  logic        read_reset,
    input  logic        lane_enable,
    input  logic        read_enable,
    input  logic        read_advance,
    input  logic        flush,
    output logic [45:0] read_data,
    output logic [5:0]  read_pointer,
    output logic [5:0]  write_pointer,
    output logic [5:0]  occupancy,
    output logic        visible,
    output logic        arrival,
    output logic [4:0]  arrival_address,
    output logic        locked,
    output logic        overflow,
    output logic        timed_out
);

    function automatic logic [5:0] to_gray(input logic [5:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [5:0] to_binary(input logic [5:0] gray);
        logic [5:0] binary;
        binary[5] = gray[5];
        for (int bit_index = 4; bit_index >= 0; bit_index--) begin
            binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
        end
        return binary;
    endfunction

    logic [5:0] write_binary;
    logic [5:0] write_gray;
    logic [5:0] read_gray;
    logic [5:0] read_gray_lane;
    logic       write_ready;

    logic [5:0] write_gray_core;
    logic       ready_core;
    logic       locked_core;
    logic       lane_seen;
    logic       read_side_reset;
    logic [5:0] previous_write;
    logic [6:0] idle_cycles;
    logic [5:0] read_next;

    // Write side
    always_ff @(posedge lane_clk) begin
        if (write_reset) begin
            write_binary <= 6'd0;
            write_gray   <= 6'd0;
        end else if (write_enable) begin
            write_binary <= write_binary + 6'd1;
            write_gray   <= to_gray(write_binary + 6'd1);
        end
    end

    always_ff @(posedge lane_clk) begin
        write_ready <= !write_reset;
    end

    spc_sync #(.WIDTH(6)) u_read_sync (
        .clk (lane_clk),
        .d   (read_gray),
        .q   (read_gray_lane)
    );

    assign write_full = write_gray == {~read_gray_lane[5:4], read_gray_lane[3:0]};

    spc_regfile_32x46 u_ram (
        .read_clk      (core_clk),
        .read_enable   (read_enable),
        .read_address  (read_pointer[4:0]),
        .read_data     (read_data),
        .write_clk     (lane_clk),
        .write_enable  (write_enable),
        .write_address (write_binary[4:0]),
        .write_data    (write_data)
    );

    // Bring the pointer and levels into the core
    spc_sync #(.WIDTH(6)) u_write_sync (
        .clk (core_clk),
        .d   (write_gray),
        .q   (write_gray_core)
    );

    spc_sync #(.WIDTH(3)) u_level_sync (
        .clk (core_clk),
        .d   ({write_ready, lane_locked, lane_overflow}),
        .q   ({ready_core, locked_core, overflow})
    );

    // Hold the read side until the lane side has been through its own reset, so a stopped lane clock leaves
    // the read side in reset instead of trusting a stale ready level.
    always_ff @(posedge core_clk) begin
        lane_seen       <= !ready_core || (lane_seen && !read_reset);
        read_side_reset <= read_reset || !ready_core || !lane_seen;
    end

    // Visibility and occupancy
    assign write_pointer = to_binary(write_gray_core);
    assign occupancy     = write_pointer - read_pointer;
    assign visible       = locked && write_pointer != read_pointer;

    always_ff @(posedge core_clk) begin
        previous_write <= write_pointer;
    end

    assign arrival         = write_pointer != previous_write;
    assign arrival_address = previous_write[4:0];

    // Time out a lane whose pointer stalls while locked
    always_ff @(posedge core_clk) begin
        if (read_side_reset || !locked_core || arrival) begin
            idle_cycles <= 7'd0;
        end else if (!idle_cycles[6]) begin
            idle_cycles <= idle_cycles + 7'd1;
        end
    end

    assign timed_out = idle_cycles[6];

    always_ff @(posedge core_clk) begin
        if (read_side_reset) begin
            locked <= 1'b0;
        end else begin
            locked <= lane_enable && locked_core && !timed_out;
        end
    end

    // Read pointer, flushed while unlocked
    always_comb begin
        if (!locked || flush) begin
            read_next = write_pointer;
        end else if (read_advance) begin
            read_next = read_pointer + 6'd1;
        end else begin
            read_next = read_pointer;
        end
    end

    always_ff @(posedge core_clk) begin
        if (read_side_reset) begin
            read_pointer <= 6'd0;
            read_gray    <= 6'd0;
        end else begin
            read_pointer <= read_next;
            read_gray    <= to_gray(read_next);
        end
    end

endmodule
