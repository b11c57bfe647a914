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
    // V + RELEASE although the release is decided three cycles ahead of the read and its age test is
    // registered a cycle before that.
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
    logic [5:0]       stamp_pointer;
    logic             head_settled;
    logic [5:0]       reference_write;
    logic [5:0]       reference_late;
    logic             arrival_write;
    logic [4:0]       arrival_address;
    logic [7:0]       release_stamp;
    logic [7:0]       release_age;
    logic             ripe;
    logic             release_visible;
    logic             busy;
    logic             release_group;

    logic [11:0]      group_frame;
    logic             group_first;
    logic [11:0]      next_frame;
    logic [11:0]      next_position;
    logic             last_position;

    logic             pre_valid;
    logic [1:0]       pre_path;
    logic [11:0]      slot_frame;
    logic             compare_valid;
    logic [11:0]      next_start;
    logic [11:0]      release_frame;
    logic             release_first;
    logic [3:0]       admit;
    logic             slot_group_first;

    logic [3:0]       slot_due;
    logic [3:0]       slot_taken;
    logic [3:0]       missing;
    logic [3:0]       head_valid;
    logic             reference_headless;
    logic [3:0]       lane_clear;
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
    assign restart_now     = restart_pending && drained;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            restart_pending <= 1'b1;
            waiting         <= 1'b0;
            running         <= 1'b0;
            release_latched <= 7'd64;
        end else if (restart_now) begin
            restart_pending <= restart_request;
            waiting         <= reference_present;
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

    // Flush the other lanes until the reference lane has its head, so that no lane parks on an old
    // frame start while the reference lane looks for one
    assign reference_headless = waiting && !head_valid[active_ref];

    always_comb begin
        flush = 4'd0;
        for (int lane = 0; lane < 4; lane++) begin
            if (2'(lane) == active_ref) begin
                flush[lane] = restart_now && reference_present;
            end else begin
                flush[lane] = reference_headless;
            end
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : gen_clear
        assign lane_clear[lane] = restart_now || (reference_headless && 2'(lane) != active_ref);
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
        if (reset) begin
            arrival_write   <= 1'b0;
            arrival_address <= 5'd0;
        end else begin
            arrival_write   <= lane_arrival[active_ref];
            arrival_address <= lane_arrival_address[active_ref];
        end
    end

    always_ff @(posedge core_clk) begin
        if (arrival_write) begin
            stamp[arrival_address] <= cycle_count - STAMP_LEAD - 8'd1;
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

    // Look the stamp up a cycle ahead of the age test to keep the 32-way select off the subtraction. The
    // visibility test uses the write pointer two cycles late, so it never passes an entry whose stamp is not
    // yet written. Before the first group the pointer trails the reference lane's read pointer by a cycle, so
    // the first trigger also waits for its head to have been held for two cycles.
    assign stamp_pointer = release_pointer;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            head_settled <= 1'b0;
        end else begin
            head_settled <= waiting && head_valid[active_ref];
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            reference_write <= 6'd0;
            reference_late  <= 6'd0;
            release_stamp   <= 8'd0;
            release_visible <= 1'b0;
            ripe            <= 1'b0;
        end else begin
            reference_write <= lane_write_pointer[active_ref];
            reference_late  <= reference_write;
            release_stamp   <= stamp[stamp_pointer[4:0]];
            release_visible <= stamp_pointer != reference_late;
            ripe            <= release_visible && release_age >= {1'b0, release_latched};
        end
    end

    assign release_age = cycle_count - release_stamp;

    // Release a group
    assign busy          = pre_valid && pre_path != 2'd3;
    assign release_group = !restart_pending && !busy && ripe &&
                           (running || (waiting && head_valid[active_ref] && head_settled));

    // Identity of the group
    always_ff @(posedge core_clk) begin
        if (reset) begin
            last_position <= 1'b0;
        end else begin
            last_position <= next_position + 12'd1 == frame_length;
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            group_frame   <= 12'd0;
            group_first   <= 1'b0;
            next_frame    <= 12'd0;
            next_position <= 12'd0;
        end else if (release_group && !running) begin
            group_frame   <= head_frame[active_ref];
            group_first   <= 1'b1;
            next_frame    <= head_frame[active_ref];
            next_position <= 12'd1;
        end else if (release_group) begin
            group_frame <= next_frame;
            group_first <= next_position == 12'd0;
            if (last_position) begin
                next_frame    <= next_frame + 12'd1;
                next_position <= 12'd0;
            end else begin
                next_position <= next_position + 12'd1;
            end
        end
    end

    // Frame number of the next frame start to be released
    always_ff @(posedge core_clk) begin
        if (reset || restart_now) begin
            compare_valid <= 1'b0;
            next_start    <= 12'd0;
        end else begin
            compare_valid <= running || (waiting && head_valid[active_ref]);
            if (running) begin
                next_start <= next_position == 12'd0 ? next_frame : next_frame + 12'd1;
            end else begin
                next_start <= head_frame[active_ref];
            end
        end
    end

    // Admit at a frame start the lanes whose head matches it
    assign release_frame = running ? next_frame : head_frame[active_ref];
    assign release_first = !running || next_position == 12'd0;

    for (genvar lane = 0; lane < 4; lane++) begin : gen_admit
        assign admit[lane] = release_group && release_first && head_valid[lane] &&
                             head_frame[lane] == release_frame;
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
            .core_clk      (core_clk),
            .reset         (reset),
            .clear         (lane_clear[lane]),
            .locked        (lane_locked[lane]),
            .visible       (lane_visible[lane]),
            .read_head     (lane_read_data[lane][44:32]),
            .admit         (admit[lane]),
            .slot_due      (slot_due[lane]),
            .compare_valid (compare_valid),
            .next_start    (next_start),
            .check_fail    (check_fail[lane]),
            .read_enable   (read_enable[lane]),
            .read_advance  (read_advance[lane]),
            .slot_taken    (slot_taken[lane]),
            .missing       (missing[lane]),
            .admitted      (admitted[lane]),
            .head_valid    (head_valid[lane]),
            .head_frame    (head_frame[lane])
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
