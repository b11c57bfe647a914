// Deskew and slot scheduler

module spc_scheduler (
    input  logic             core_clk,
    input  logic             reset,

    input  logic [3:0]       lane_enable,
    input  logic [1:0]       ref_lane,
    input  logic [11:0]      frame_length,
    input  logic [6:0]       release_delay,
    input  logic             restart,

    input  logic [3:0]       lane_locked,
    input  logic [3:0]       lane_visible,
    input  logic [3:0]       lane_arrival,
    input  logic [3:0][4:0]  lane_arrival_address,
    input  logic [3:0][5:0]  lane_read_pointer,
    input  logic [3:0][5:0]  lane_write_pointer,
    input  logic [3:0][45:0] lane_read_data,
    input  logic [3:0]       lane_overflow,
    input  logic [3:0]       lane_timed_out,
    output logic [3:0]       read_enable,
    output logic [3:0]       read_advance,
    output logic [3:0]       flush,

    output logic             group_announce,
    output logic             slot_active,
    output logic [1:0]       slot_path,
    output logic             slot_first,
    output logic             sample_valid,
    output logic [1:0]       sample_path,
    output logic             sample_slot,
    output logic [31:0]      sample_data,

    output logic [3:0]       locked,
    output logic [3:0]       admitted,
    output logic [1:0]       active_ref,
    output logic             running,
    output logic [3:0]       deskew_error,
    output logic [3:0]       overflow,
    output logic [3:0]       parity_error,
    output logic [3:0]       lock_lost,
    output logic [3:0]       timeout
);

    // Stamps are taken this many cycles early, so that a reference entry visible in cycle V is read at edge
    // V + RELEASE even though the release is decided three cycles ahead of the read and its age test is
    // registered one cycle before that.
    localparam logic [7:0] STAMP_LEAD = 8'd5;

    logic             reference_present;
    logic [1:0]       reference_next;
    logic             reference_found;
    logic             reference_change;

    logic             waiting;
    logic             restart_pending;
    logic             restart_request;
    logic             restart_now;
    logic             reference_fault;
    logic             drained;
    logic [6:0]       release_latched;

    logic [7:0]       cycle_count;
    logic [7:0]       stamp [32];
    logic [5:0]       release_pointer;
    logic [7:0]       release_age;
    logic             ripe;
    logic             release_visible;
    logic             busy;
    logic             release_group;

    logic [11:0]      group_frame;
    logic             group_first;
    logic [11:0]      next_frame;
    logic [11:0]      next_position;
    logic [11:0]      base_frame;
    logic [11:0]      base_position;

    logic             pre_valid;
    logic [1:0]       pre_path;
    logic [11:0]      slot_frame;
    logic             compare_valid;
    logic             compare_first;
    logic [11:0]      compare_frame;
    logic             slot_group_first;

    logic [3:0]       slot_due;
    logic [3:0]       slot_taken;
    logic [3:0]       missing;
    logic [3:0]       head_valid;
    logic [3:0][11:0] head_frame;
    logic [3:0]       check_fail;
    logic             draining;

    logic [3:0]       overflow_seen;
    logic [3:0]       timeout_seen;

    // Active reference lane
    always_comb begin
        reference_found = |lane_locked;
        if (lane_locked[ref_lane]) begin
            reference_next = ref_lane;
        end else if (lane_locked[0]) begin
            reference_next = 2'd0;
        end else if (lane_locked[1]) begin
            reference_next = 2'd1;
        end else if (lane_locked[2]) begin
            reference_next = 2'd2;
        end else begin
            reference_next = 2'd3;
        end
    end

    assign reference_change = reference_found != reference_present ||
                              (reference_found && reference_next != active_ref);

    always_ff @(posedge core_clk) begin
        if (reset) begin
            active_ref        <= 2'd0;
            reference_present <= 1'b0;
        end else begin
            active_ref        <= reference_found ? reference_next : 2'd0;
            reference_present <= reference_found;
        end
    end

    // Restart once the group in progress has drained
    assign reference_fault = reference_present && (check_fail[active_ref] || missing[active_ref]);
    assign restart_request = restart || reference_change || reference_fault;
    assign drained         = !pre_valid && !slot_active && !draining;
    assign restart_now     = (restart_pending || restart_request) && drained;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            restart_pending <= 1'b1;
            waiting         <= 1'b0;
            running         <= 1'b0;
            release_latched <= 7'd64;
        end else if (restart_now) begin
            restart_pending <= 1'b0;
            waiting         <= reference_found;
            running         <= 1'b0;
            release_latched <= release_delay;
        end else begin
            restart_pending <= restart_pending || restart_request;
            if (release_group) begin
                waiting <= 1'b0;
                running <= 1'b1;
            end
        end
    end

    always_comb begin
        flush = 4'd0;
        flush[reference_next] = restart_now && reference_found;
    end

    // Stamp reference entries as they become visible
    always_ff @(posedge core_clk) begin
        if (reset) begin
            cycle_count <= 8'd0;
        end else begin
            cycle_count <= cycle_count + 8'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (lane_arrival[active_ref]) begin
            stamp[lane_arrival_address[active_ref]] <= cycle_count - STAMP_LEAD;
        end
    end

    // Age of the entry that times the next group
    always_ff @(posedge core_clk) begin
        if (reset) begin
            release_pointer <= 6'd0;
        end else if (release_group) begin
            release_pointer <= release_pointer + 6'd1;
        end else if (!running) begin
            release_pointer <= lane_read_pointer[active_ref];
        end
    end

    assign release_age = cycle_count - stamp[release_pointer[4:0]];

    always_ff @(posedge core_clk) begin
        if (reset) begin
            ripe            <= 1'b0;
            release_visible <= 1'b0;
        end else begin
            ripe            <= release_age >= {1'b0, release_latched};
            release_visible <= release_pointer != lane_write_pointer[active_ref];
        end
    end

    // Release a group
    assign busy          = pre_valid && pre_path != 2'd3;
    assign release_group = !restart_pending && !busy && ripe &&
                           (running ? release_visible : waiting && head_valid[active_ref]);

    // Identity of the group
    assign base_frame    = waiting ? head_frame[active_ref] : next_frame;
    assign base_position = waiting ? 12'd0 : next_position;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            group_frame   <= 12'd0;
            group_first   <= 1'b0;
            next_frame    <= 12'd0;
            next_position <= 12'd0;
        end else if (release_group) begin
            group_frame <= base_frame;
            group_first <= base_position == 12'd0;
            if (base_position + 12'd1 == frame_length) begin
                next_frame    <= base_frame + 12'd1;
                next_position <= 12'd0;
            end else begin
                next_frame    <= base_frame;
                next_position <= base_position + 12'd1;
            end
        end
    end

    // Frame that the lanes' heads must not be behind
    always_ff @(posedge core_clk) begin
        if (reset || restart_now) begin
            compare_valid <= 1'b0;
            compare_first <= 1'b0;
            compare_frame <= 12'd0;
        end else if (running) begin
            compare_valid <= 1'b1;
            compare_first <= group_first;
            compare_frame <= group_frame;
        end else begin
            compare_valid <= waiting && head_valid[active_ref];
            compare_first <= 1'b1;
            compare_frame <= head_frame[active_ref];
        end
    end

    // Slot sequence, cycle -2 then cycle -1
    always_ff @(posedge core_clk) begin
        if (reset) begin
            group_announce <= 1'b0;
            pre_valid      <= 1'b0;
            pre_path       <= 2'd0;
        end else begin
            group_announce <= release_group;
            if (release_group) begin
                pre_valid <= 1'b1;
                pre_path  <= 2'd0;
            end else if (pre_valid) begin
                pre_valid <= pre_path != 2'd3;
                pre_path  <= pre_path + 2'd1;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            slot_active <= 1'b0;
            slot_path   <= 2'd0;
            slot_first  <= 1'b0;
        end else begin
            slot_active <= pre_valid;
            slot_path   <= pre_valid ? pre_path : 2'd0;
            slot_first  <= pre_valid && pre_path == 2'd0;
        end
    end

    always_ff @(posedge core_clk) begin
        slot_frame       <= group_frame;
        slot_group_first <= group_first;
    end

    // Lanes
    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
        assign slot_due[lane] = pre_valid && pre_path == lane;

        spc_scheduler_lane u_lane (
            .core_clk     (core_clk),
            .reset        (reset),
            .clear        (restart_now),
            .locked       (lane_locked[lane]),
            .visible      (lane_visible[lane]),
            .read_head    (lane_read_data[lane][44:32]),
            .slot_due     (slot_due[lane]),
            .group_first  (group_first),
            .group_frame  (group_frame),
            .compare_valid (compare_valid),
            .compare_first (compare_first),
            .compare_frame (compare_frame),
            .check_fail   (check_fail[lane]),
            .read_enable  (read_enable[lane]),
            .read_advance (read_advance[lane]),
            .slot_taken   (slot_taken[lane]),
            .missing      (missing[lane]),
            .admitted     (admitted[lane]),
            .head_valid   (head_valid[lane]),
            .head_frame   (head_frame[lane])
        );
    end

    // Cycles 0 to 2
    spc_scheduler_unpack u_unpack (
        .core_clk         (core_clk),
        .reset            (reset),
        .slot_active      (slot_active),
        .slot_path        (slot_path),
        .slot_frame       (slot_frame),
        .slot_group_first (slot_group_first),
        .slot_taken       (|slot_taken),
        .lane_read_data   (lane_read_data),
        .sample_valid     (sample_valid),
        .sample_path      (sample_path),
        .sample_slot      (sample_slot),
        .sample_data      (sample_data),
        .check_fail       (check_fail),
        .parity_error     (parity_error),
        .draining         (draining)
    );

    // Status and error events
    always_ff @(posedge core_clk) begin
        if (reset) begin
            locked        <= 4'd0;
            deskew_error  <= 4'd0;
            overflow      <= 4'd0;
            lock_lost     <= 4'd0;
            timeout       <= 4'd0;
            overflow_seen <= 4'd0;
            timeout_seen  <= 4'd0;
        end else begin
            locked        <= lane_locked;
            deskew_error  <= missing | check_fail;
            overflow      <= lane_overflow & ~overflow_seen;
            lock_lost     <= locked & ~lane_locked & lane_enable;
            timeout       <= lane_timed_out & ~timeout_seen;
            overflow_seen <= lane_overflow;
            timeout_seen  <= lane_timed_out;
        end
    end

endmodule
