// Front end testbench

`timescale 1ps / 1fs

module spc_frontend_tb;

    localparam int  FRAME = 16;
    localparam real SAMPLE_PERIOD = 1.0e6 / 245.76;
    localparam real WORD_PERIOD = 3200.0;

    // Clocks and resets
    logic       core_clk = 1'b0;
    logic       core_rst_n = 1'b0;
    logic [3:0] lane_clk = 4'd0;
    logic [3:0] lane_rst_n = 4'hf;
    logic [3:0] lane_run = 4'hf;
    real        lane_period [4] = '{3200.32, 3199.68, 3200.16, 3199.84};
    int         skew_words [4] = '{0, 4, 12, 7};

    always #370.35 core_clk = !core_clk;

    for (genvar lane = 0; lane < 4; lane++) begin : gen_clock
        initial begin
            #(100.0 * lane);
            forever begin
                #(lane_period[lane] / 2.0);
                if (lane_run[lane]) lane_clk[lane] = !lane_clk[lane];
            end
        end
    end

    // Register settings
    logic [3:0]  lane_enable = 4'd0;
    logic [1:0]  ref_lane = 2'd0;
    logic [11:0] frame_length = FRAME;
    logic [6:0]  release_delay = 7'd64;
    logic        restart = 1'b0;

    // Front end
    logic             core_reset;
    logic [3:0]       lane_reset;
    logic [3:0]       read_reset;
    logic [3:0][31:0] lane_data;
    logic [3:0]       write_enable;
    logic [3:0][45:0] write_data;
    logic [3:0]       receiver_locked;
    logic [3:0]       receiver_overflow;
    logic [3:0]       write_full;

    logic [3:0]       buffer_locked;
    logic [3:0]       visible;
    logic [3:0]       arrival;
    logic [3:0][4:0]  arrival_address;
    logic [3:0][5:0]  read_pointer;
    logic [3:0][5:0]  write_pointer;
    logic [3:0][45:0] read_data;
    logic [3:0]       buffer_overflow;
    logic [3:0]       timed_out;
    logic [3:0]       read_enable;
    logic [3:0]       read_advance;
    logic [3:0]       flush;

    logic             group_announce;
    logic             slot_active;
    logic [1:0]       slot_path;
    logic             slot_first;
    logic             sample_valid;
    logic [1:0]       sample_path;
    logic             sample_slot;
    logic [31:0]      sample_data;
    logic [3:0]       locked;
    logic [3:0]       admitted;
    logic [1:0]       active_ref;
    logic             running;
    logic [3:0]       deskew_error;
    logic [3:0]       overflow;
    logic [3:0]       parity_error;
    logic [3:0]       lock_lost;
    logic [3:0]       timeout;

    spc_reset_sync u_core_reset (
        .clk           (core_clk),
        .reset_n_async (core_rst_n),
        .test_mode     (1'b0),
        .reset         (core_reset)
    );

    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
        spc_reset_sync u_lane_reset (
            .clk           (lane_clk[lane]),
            .reset_n_async (lane_rst_n[lane] && core_rst_n),
            .test_mode     (1'b0),
            .reset         (lane_reset[lane])
        );

        spc_reset_sync u_read_reset (
            .clk           (core_clk),
            .reset_n_async (lane_rst_n[lane] && core_rst_n),
            .test_mode     (1'b0),
            .reset         (read_reset[lane])
        );

        spc_lane_receiver u_receiver (
            .lane_clk     (lane_clk[lane]),
            .reset        (lane_reset[lane]),
            .lane_data    (lane_data[lane]),
            .lane_enable  (lane_enable[lane]),
            .frame_length (frame_length),
            .buffer_full  (write_full[lane]),
            .write_enable (write_enable[lane]),
            .write_data   (write_data[lane]),
            .locked       (receiver_locked[lane]),
            .overflow     (receiver_overflow[lane])
        );

        spc_elastic_buffer u_buffer (
            .lane_clk        (lane_clk[lane]),
            .write_reset     (lane_reset[lane]),
            .write_enable    (write_enable[lane]),
            .write_data      (write_data[lane]),
            .lane_locked     (receiver_locked[lane]),
            .lane_overflow   (receiver_overflow[lane]),
            .write_full      (write_full[lane]),
            .core_clk        (core_clk),
            .read_reset      (read_reset[lane]),
            .lane_enable     (lane_enable[lane]),
            .read_enable     (read_enable[lane]),
            .read_advance    (read_advance[lane]),
            .flush           (flush[lane]),
            .read_data       (read_data[lane]),
            .read_pointer    (read_pointer[lane]),
            .write_pointer   (write_pointer[lane]),
            .occupancy       (),
            .visible         (visible[lane]),
            .arrival         (arrival[lane]),
            .arrival_address (arrival_address[lane]),
            .locked          (buffer_locked[lane]),
            .overflow        (buffer_overflow[lane]),
            .timed_out       (timed_out[lane])
        );
    end

    spc_scheduler u_scheduler (
        .core_clk             (core_clk),
        .reset                (core_reset),
        .lane_enable          (lane_enable),
        .ref_lane             (ref_lane),
        .frame_length         (frame_length),
        .release_delay        (release_delay),
        .restart              (restart),
        .lane_locked          (buffer_locked),
        .lane_visible         (visible),
        .lane_arrival         (arrival),
        .lane_arrival_address (arrival_address),
        .lane_read_pointer    (read_pointer),
        .lane_write_pointer   (write_pointer),
        .lane_read_data       (read_data),
        .lane_overflow        (buffer_overflow),
        .lane_timed_out       (timed_out),
        .read_enable          (read_enable),
        .read_advance         (read_advance),
        .flush                (flush),
        .group_announce       (group_announce),
        .slot_active          (slot_active),
        .slot_path            (slot_path),
        .slot_first           (slot_first),
        .sample_valid         (sample_valid),
        .sample_path          (sample_path),
        .sample_slot          (sample_slot),
        .sample_data          (sample_data),
        .locked               (locked),
        .admitted             (admitted),
        .active_ref           (active_ref),
        .running              (running),
        .deskew_error         (deskew_error),
        .overflow             (overflow),
        .parity_error         (parity_error),
        .lock_lost            (lock_lost),
        .timeout              (timeout)
    );

    // Transmitters: a marker, then FRAME samples, fill while nothing is due
    function automatic real due_time(int lane, int item);
        int frame_index = item / (FRAME + 1);
        int position = item % (FRAME + 1);
        int instant = frame_index * FRAME + (position == 0 ? 0 : position - 1);
        return instant * SAMPLE_PERIOD + skew_words[lane] * WORD_PERIOD + 20000.0
               - (position == 0 ? SAMPLE_PERIOD / 2.0 : 0.0);
    endfunction

    function automatic logic [31:0] item_word(int lane, int item);
        int frame_index = item / (FRAME + 1);
        int position = item % (FRAME + 1);
        int instant = frame_index * FRAME + position - 1;
        if (position == 0) begin
            return {16'h8000, 4'h1, 12'(frame_index)};
        end
        return {1'b0, 15'(instant), 2'(lane), 14'(instant >> 15)};
    endfunction

    int next_item [4] = '{0, 0, 0, 0};
    int fill_count = 0;
    real last_edge [4] = '{0.0, 0.0, 0.0, 0.0};

    for (genvar lane = 0; lane < 4; lane++) begin : gen_transmit
        always @(posedge lane_clk[lane]) begin
            // Drop what a long stop of the clock missed, and send a short stall's backlog late
            if ($realtime - last_edge[lane] > 100000.0) begin
                while (due_time(lane, next_item[lane]) < $realtime - 3.0 * WORD_PERIOD) begin
                    next_item[lane]++;
                end
            end
            last_edge[lane] = $realtime;
            if (due_time(lane, next_item[lane]) <= $realtime) begin
                lane_data[lane] <= #800 item_word(lane, next_item[lane]);
                next_item[lane]++;
            end else begin
                lane_data[lane] <= #800 {16'h8000, 4'h3, 12'(fill_count)};
                fill_count++;
            end
        end
    end

    // Checks at the sample stage
    int cycle = 0;
    int errors = 0;
    int arrival_cycle [4][4096];
    int issued [4] = '{0, 0, 0, 0};
    int latency_checked = 0;
    int deskew_count [4] = '{0, 0, 0, 0};
    int parity_count = 0;
    int overflow_count = 0;
    int restart_count = 0;
    logic overflow_expected = 1'b0;
    int group_instant = -1;
    int last_instant = -1;
    logic group_restart = 1'b0;
    logic restart_seen = 1'b0;
    logic [1:0] run_ref = 2'd0;
    int last_issued [4] = '{-1, -1, -1, -1};

    function automatic int word_instant(logic [31:0] word);
        return int'({word[13:0], word[30:16]});
    endfunction

    for (genvar lane = 0; lane < 4; lane++) begin : gen_arrival
        always @(posedge core_clk) begin
            logic [45:0] entry;
            if (arrival[lane]) begin
                entry = buffer_entry(lane, arrival_address[lane]);
                if (entry[31:16] != 16'h8000) begin
                    arrival_cycle[lane][word_instant(entry[31:0]) % 4096] = cycle;
                end
            end
        end
    end

    function automatic logic [45:0] buffer_entry(int lane, logic [4:0] address);
        case (lane)
            0: return gen_lane[0].u_buffer.u_ram.u_macro.memory[address];
            1: return gen_lane[1].u_buffer.u_ram.u_macro.memory[address];
            2: return gen_lane[2].u_buffer.u_ram.u_macro.memory[address];
            default: return gen_lane[3].u_buffer.u_ram.u_macro.memory[address];
        endcase
    endfunction

    always @(posedge core_clk) begin
        int instant;
        int latency;
        cycle++;
        if (u_scheduler.restart_now && !core_reset) begin
            restart_count++;
            restart_seen = 1'b1;
            run_ref = u_scheduler.active_ref;
            $display("%0t: restart, reference lane %0d", $realtime, run_ref);
        end
        if (sample_slot && sample_path == 2'd0) begin
            if (group_instant >= 0 && last_instant >= 0 && !group_restart && group_instant != last_instant + 1) begin
                $display("%0t: group instant %0d follows %0d", $realtime, group_instant, last_instant);
                errors++;
            end
            last_instant = group_instant;
            group_instant = -1;
            group_restart = restart_seen;
            restart_seen = 1'b0;
        end
        if (sample_valid) begin
            instant = word_instant(sample_data);
            if (sample_data[15:14] != sample_path) begin
                $display("%0t: path %0d carries lane %0d", $realtime, sample_path, sample_data[15:14]);
                errors++;
            end
            if (group_instant >= 0 && instant != group_instant) begin
                $display("%0t: path %0d instant %0d in group of %0d", $realtime, sample_path, instant, group_instant);
                errors++;
            end
            group_instant = instant;
            if (instant <= last_issued[sample_path]) begin
                $display("%0t: path %0d instant %0d after %0d", $realtime, sample_path, instant, last_issued[sample_path]);
                errors++;
            end
            last_issued[sample_path] = instant;
            issued[sample_path]++;
            if (sample_path == run_ref && running) begin
                latency = cycle - arrival_cycle[sample_path][instant % 4096];
                latency_checked++;
                if (latency != int'(u_scheduler.release_latched) + 2 + int'(sample_path)) begin
                    $display("%0t: reference latency %0d, expected %0d", $realtime, latency,
                             int'(u_scheduler.release_latched) + 2 + int'(sample_path));
                    errors++;
                end
            end
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (deskew_error[lane]) begin
                $display("%0t: deskew error on lane %0d", $realtime, lane);
                deskew_count[lane]++;
            end
            if (overflow[lane]) $display("%0t: overflow on lane %0d", $realtime, lane);
            if (timeout[lane]) $display("%0t: timeout on lane %0d", $realtime, lane);
            if (lock_lost[lane]) $display("%0t: lock lost on lane %0d", $realtime, lane);
        end
        if (|parity_error) parity_count++;
        if (|overflow && !overflow_expected) overflow_count++;
    end

    // Sequence
    task automatic settle(real nanoseconds);
        #(nanoseconds * 1000.0);
    endtask

    task automatic expect_state(string phase, logic [3:0] want_admitted, logic [1:0] want_ref);
        $display("%0t: %s: locked %b admitted %b reference %0d running %0d issued %0d %0d %0d %0d",
                 $realtime, phase, locked, admitted, active_ref, running,
                 issued[0], issued[1], issued[2], issued[3]);
        if (admitted != want_admitted || active_ref != want_ref || !running) begin
            $display("%0t: %s: expected admitted %b reference %0d", $realtime, phase, want_admitted, want_ref);
            errors++;
        end
    endtask

    task automatic pulse_restart();
        @(posedge core_clk);
        restart <= 1'b1;
        @(posedge core_clk);
        restart <= 1'b0;
    endtask

    int deskew_before [4];

    initial begin
        $timeformat(-9, 1, " ns", 0);
        $display("reset");
        settle(20);
        core_rst_n = 1'b1;
        settle(20);
        @(posedge core_clk);
        lane_enable <= 4'hf;

        $display("lock all lanes, reference lane 0, lane 2 twelve words late");
        settle(15000);
        expect_state("lock", 4'hf, 2'd0);
        deskew_before = deskew_count;

        $display("steady traffic");
        settle(10000);
        expect_state("steady", 4'hf, 2'd0);
        if (deskew_count != deskew_before) begin
            $display("deskew errors in steady traffic");
            errors++;
        end

        $display("reference lane to 2, lane 0 now twelve words early");
        @(posedge core_clk);
        ref_lane <= 2'd2;
        pulse_restart();
        settle(10000);
        expect_state("reference change", 4'hf, 2'd2);

        $display("lane 1 reset");
        lane_rst_n[1] = 1'b0;
        settle(200);
        if (locked[1] || admitted[1]) begin
            $display("lane 1 still locked in reset");
            errors++;
        end
        lane_rst_n[1] = 1'b1;
        settle(12000);
        expect_state("lane reset", 4'hf, 2'd2);

        $display("reference lane 2 clock stopped");
        lane_run[2] = 1'b0;
        settle(1000);
        expect_state("clock stopped", 4'b1011, 2'd0);
        if (!timed_out[2]) begin
            $display("lane 2 did not time out");
            errors++;
        end
        // Lanes that found an older frame start before the restart keep it until the first trigger, which can
        // take a frame plus RELEASE, so their buffers may overflow here.
        overflow_expected = 1'b1;
        lane_run[2] = 1'b1;
        settle(15000);
        overflow_expected = 1'b0;
        expect_state("clock restarted", 4'hf, 2'd2);

        $display("lane 1 stalls twice for 40 ns, falling 16 words behind the reference");
        deskew_before = deskew_count;
        lane_run[1] = 1'b0;
        settle(40);
        lane_run[1] = 1'b1;
        settle(10);
        lane_run[1] = 1'b0;
        settle(40);
        lane_run[1] = 1'b1;
        settle(15000);
        if (deskew_count[1] == deskew_before[1]) begin
            $display("no deskew error on lane 1");
            errors++;
        end
        if (deskew_count[0] != deskew_before[0] || deskew_count[2] != deskew_before[2] ||
            deskew_count[3] != deskew_before[3]) begin
            $display("deskew errors on other lanes");
            errors++;
        end
        expect_state("lane 1 stall", 4'hf, 2'd2);

        $display("lane 3 clock stopped in reset");
        lane_rst_n[3] = 1'b0;
        settle(5);
        lane_run[3] = 1'b0;
        settle(100);
        if (locked[3]) begin
            $display("lane 3 locked without its clock");
            errors++;
        end
        lane_rst_n[3] = 1'b1;
        settle(2000);
        if (locked[3] || buffer_locked[3]) begin
            $display("lane 3 left reset without its clock");
            errors++;
        end
        expect_state("lane 3 stopped", 4'b0111, 2'd2);
        lane_run[3] = 1'b1;
        settle(15000);
        expect_state("lane 3 restarted", 4'hf, 2'd2);
        deskew_before = deskew_count;
        settle(5000);
        if (deskew_count != deskew_before) begin
            $display("deskew errors after recovery");
            errors++;
        end

        $display("restarts %0d, reference latency checks %0d, deskew errors %0d %0d %0d %0d, parity %0d, overflow %0d",
                 restart_count, latency_checked, deskew_count[0], deskew_count[1], deskew_count[2],
                 deskew_count[3], parity_count, overflow_count);
        if (parity_count != 0 || overflow_count != 0 || latency_checked < 1000) errors++;
        if (errors != 0) begin
            $error("BENCH FAIL: %0d errors", errors);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
