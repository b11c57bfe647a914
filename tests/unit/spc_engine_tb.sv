// Canceller engine unit testbench

`timescale 1ps/1ps

module spc_engine_tb;

    localparam int CYCLES = 40000;
    localparam longint MASK40 = 64'hff_ffff_ffff;

    logic        core_clk = 1'b0;
    logic        core_reset = 1'b1;
    logic        scan_en = 1'b0;
    logic        engine_enable = 1'b0;
    logic [39:0] engine_frequency = 40'd0;
    logic [4:0]  engine_kp = 5'd0;
    logic [4:0]  engine_ki = 5'd0;
    logic [3:0]  engine_mu = 4'd0;
    logic        mode_switch = 1'b0;
    logic        clear_active = 1'b0;
    logic        clear_write = 1'b0;
    logic [6:0]  clear_address = 7'd0;
    logic        group_announce = 1'b0;
    logic        slot_active = 1'b0;
    logic [1:0]  slot_path = 2'd0;
    logic        sample_valid = 1'b0;
    logic [1:0]  sample_path = 2'd0;
    logic        sample_slot = 1'b0;
    logic [15:0] residual_i = 16'd0;
    logic [15:0] residual_q = 16'd0;
    logic [17:0] prediction_i;
    logic [17:0] prediction_q;

    always #370 core_clk = ~core_clk;

    spc_engine dut (.*);

    // Reference state
    typedef struct {
        bit     valid;
        int     path;
        int     group;
        int     bin;
        int     weight;
        int     x_i;
        int     x_q;
        int     y_i;
        int     y_q;
        int     d_i;
        int     d_q;
        int     e_i;
        int     e_q;
        bit     enabled;
        longint pd;
    } slot_t;

    typedef struct {
        int     number;
        int     epoch;
        int     first_read;
        longint phase;
    } group_t;

    typedef struct {
        int edge_number;
        int path;
        int bin;
        int value_i;
        int value_q;
    } write_t;

    int       template_i [4][128];
    int       template_q [4][128];
    slot_t    slots [int];
    group_t   groups [int];
    write_t   writes [$];
    int       switch_edges [$];
    longint   corrections [int];
    longint   model_phase;
    longint   integrator;
    int       next_number;
    int       epoch;
    int       group_serial;
    int       clear_start;
    int       errors;
    int       checked_predictions;
    int       nonzero_predictions;
    int       write_backs;
    int       phase_checks;
    int       forward_hits;
    int       bypass_hits;
    int       saturations;
    bit       force_reset_clear;

    // Mode settings
    bit          mode_enable;
    logic [39:0] mode_frequency;
    int          mode_kp;
    int          mode_ki;
    int          mode_mu;

    function automatic int coarse(input int value);
        return value >>> 14;
    endfunction

    function automatic int saturate32(input longint value);
        if (value > 64'sd2147483647) begin
            return 32'h7fff_ffff;
        end
        if (value < -64'sd2147483648) begin
            return 32'h8000_0000;
        end
        return int'(value);
    endfunction

    function automatic bit void_for_update(input int read_edge);
        foreach (switch_edges[k]) begin
            if (read_edge > switch_edges[k] - 11 && read_edge <= switch_edges[k] + 128) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic bit void_for_prediction(input int read_edge);
        foreach (switch_edges[k]) begin
            if (read_edge > switch_edges[k] - 4 && read_edge <= switch_edges[k] + 128) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic longint shift40(input longint value, input int amount);
        longint wide;
        wide = value;
        return (wide >>> amount) & MASK40;
    endfunction

    // Count forwarding events inside the engine
    always @(posedge core_clk) begin
        if (dut.u_forward.written_hit_even[0] || dut.u_forward.written_hit_odd[0]) begin
            bypass_hits++;
        end
        for (int k = 1; k < 10; k++) begin
            if (dut.u_forward.write_hit_even[k] || dut.u_forward.write_hit_odd[k]) begin
                forward_hits++;
            end
        end
    end

    int now;
    int gap;
    int idle;
    int announced_at;
    int switch_plan;
    int mode_count;

    task automatic choose_mode();
        int kind;
        kind = $urandom_range(0, 9);
        mode_enable = kind != 0;
        case ($urandom_range(0, 3))
            0: mode_frequency = {$urandom, $urandom};
            1: mode_frequency = 40'($urandom_range(0, 1 << 20));
            2: mode_frequency = 40'(MASK40 - $urandom_range(0, 1 << 26));
            default: mode_frequency = 40'({$urandom} << 8);
        endcase
        mode_kp = $urandom_range(0, 3) == 0 ? $urandom_range(0, 31) : $urandom_range(14, 31);
        mode_ki = $urandom_range(0, 3) == 0 ? $urandom_range(0, 31) : $urandom_range(18, 31);
        mode_mu = $urandom_range(0, 3) == 0 ? $urandom_range(0, 3) : $urandom_range(0, 15);
    endtask

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        errors = 0;
        now = 0;
        epoch = 0;
        next_number = 0;
        model_phase = 0;
        integrator = 0;
        clear_start = -1000;
        idle = 0;
        announced_at = -100;
        mode_count = 0;
        for (int p = 0; p < 4; p++) begin
            for (int b = 0; b < 128; b++) begin
                template_i[p][b] = 0;
                template_q[p][b] = 0;
            end
        end
        $display("engine tb: reset");

        // Hold the reset for a few cycles, then run the reset clear
        repeat (4) @(negedge core_clk);
        now = 4;
        core_reset = 1'b0;
        clear_start = now;

        while (now < CYCLES) begin
            @(negedge core_clk);
            now++;
            step_model();
            drive_inputs();
            if (now % 10000 == 0) begin
                $display("engine tb: cycle %0d, %0d predictions checked, %0d write-backs, %0d errors",
                         now, checked_predictions, write_backs, errors);
            end
        end

        compare_banks();
        $display("engine tb: %0d predictions (%0d nonzero), %0d write-backs, %0d saturated, %0d phase checks",
                 checked_predictions, nonzero_predictions, write_backs, saturations, phase_checks);
        $display("engine tb: %0d bypass hits, %0d forwarding hits, %0d mode switches",
                 bypass_hits, forward_hits, mode_count);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL with %0d errors", errors);
        end
        $finish;
    end

    // Model one edge
    task automatic step_model();
        // Apply the writes of this edge
        while (writes.size() > 0 && writes[0].edge_number == now) begin
            template_i[writes[0].path][writes[0].bin] = writes[0].value_i;
            template_q[writes[0].path][writes[0].bin] = writes[0].value_q;
            void'(writes.pop_front());
        end
        if (now >= clear_start + 1 && now <= clear_start + 128) begin
            int address;
            address = now - clear_start - 1;
            for (int pair = 0; pair < 2; pair++) begin
                for (int odd = 0; odd < 2; odd++) begin
                    int p;
                    int b;
                    p = 2 * pair + address / 64;
                    b = 2 * (address % 64) + odd;
                    template_i[p][b] = 0;
                    template_q[p][b] = 0;
                end
            end
        end

        // Take the enable of the output cycle
        if (slots.exists(now - 3)) begin
            slots[now - 3].enabled = engine_enable;
        end

        // Check the prediction of the read three edges back
        begin
            int expect_i;
            int expect_q;
            int read_edge;
            read_edge = now - 3;
            expect_i = 0;
            expect_q = 0;
            if (slots.exists(read_edge) && slots[read_edge].valid && slots[read_edge].enabled
                && !void_for_prediction(read_edge)) begin
                expect_i = slots[read_edge].y_i;
                expect_q = slots[read_edge].y_q;
            end
            if ($signed(prediction_i) != expect_i || $signed(prediction_q) != expect_q) begin
                errors++;
                if (errors < 20) begin
                    $display("ERROR cycle %0d: prediction (%0d, %0d), expected (%0d, %0d) for read %0d",
                             now, $signed(prediction_i), $signed(prediction_q), expect_i, expect_q, read_edge);
                end
            end
            checked_predictions++;
            if (expect_i != 0 || expect_q != 0) begin
                nonzero_predictions++;
            end
        end

        // Read the bins at this edge
        if (slots.exists(now)) begin
            int p;
            int b;
            int a_i;
            int a_q;
            int b_i;
            int b_q;
            longint dw;
            p = slots[now].path;
            b = slots[now].bin;
            a_i = coarse(template_i[p][b]);
            a_q = coarse(template_q[p][b]);
            b_i = coarse(template_i[p][(b + 1) % 128]);
            b_q = coarse(template_q[p][(b + 1) % 128]);
            slots[now].d_i = b_i - a_i;
            slots[now].d_q = b_q - a_q;
            dw = longint'(slots[now].d_i) * slots[now].weight;
            slots[now].y_i = a_i + int'(dw >>> 9);
            dw = longint'(slots[now].d_q) * slots[now].weight;
            slots[now].y_q = a_q + int'(dw >>> 9);
        end

        // Update from the bins at edge r + 10
        if (slots.exists(now - 10)) begin
            int read_edge;
            read_edge = now - 10;
            slots[read_edge].pd = 0;
            if (slots[read_edge].valid && slots[read_edge].enabled && !void_for_update(read_edge)) begin
                int p;
                int b;
                int w;
                write_t first;
                write_t second;
                longint delta;
                p = slots[read_edge].path;
                b = slots[read_edge].bin;
                w = slots[read_edge].weight;
                first.edge_number = now + 1;
                first.path = p;
                first.bin = b;
                second.edge_number = now + 1;
                second.path = p;
                second.bin = (b + 1) % 128;
                delta = (longint'(slots[read_edge].e_i) * (512 - w) * 128) >>> mode_mu;
                first.value_i = saturate32(longint'(template_i[p][b]) + delta);
                delta = (longint'(slots[read_edge].e_q) * (512 - w) * 128) >>> mode_mu;
                first.value_q = saturate32(longint'(template_q[p][b]) + delta);
                delta = (longint'(slots[read_edge].e_i) * w * 128) >>> mode_mu;
                second.value_i = saturate32(longint'(template_i[p][second.bin]) + delta);
                delta = (longint'(slots[read_edge].e_q) * w * 128) >>> mode_mu;
                second.value_q = saturate32(longint'(template_q[p][second.bin]) + delta);
                if (first.value_i == 32'h7fff_ffff || first.value_i == 32'h8000_0000) begin
                    saturations++;
                end
                writes.push_back(first);
                writes.push_back(second);
                write_backs++;
                slots[read_edge].pd = longint'(slots[read_edge].e_i) * slots[read_edge].d_i
                                    + longint'(slots[read_edge].e_q) * slots[read_edge].d_q;
            end
            if (slots[read_edge].path == 3) begin
                close_group(slots[read_edge].group, read_edge - 3);
            end
        end

        // Compare the NCO after each step
        if (groups.exists(group_serial) && announced_at == now - 2 && engine_enable
            && switch_edges[$] != now) begin
            phase_checks++;
            if (dut.u_nco.phase != 40'(groups[group_serial].phase)) begin
                errors++;
                if (errors < 20) begin
                    $display("ERROR cycle %0d: phase %h, expected %h", now, dut.u_nco.phase,
                             40'(groups[group_serial].phase));
                end
            end
        end

        // Forget old slots
        if (slots.exists(now - 20)) begin
            slots.delete(now - 20);
        end
    endtask

    // Sum a group's detector values and filter them
    task automatic close_group(input int serial, input int first_read);
        longint sum;
        sum = 0;
        for (int k = 0; k < 4; k++) begin
            if (slots.exists(first_read + k)) begin
                sum += slots[first_read + k].pd;
            end
        end
        if (groups[serial].epoch == epoch) begin
            integrator = (integrator + shift40(sum, mode_ki)) & MASK40;
            corrections[groups[serial].number] = (shift40(sum, mode_kp) + integrator) & MASK40;
        end
        groups.delete(serial);
    endtask

    // Drive the engine inputs for the next edge
    task automatic drive_inputs();
        bit announce;
        bit switch_now;

        group_announce = 1'b0;
        mode_switch = 1'b0;

        // Apply the settings of a switch at this edge
        if (switch_edges.size() > 0 && switch_edges[$] == now) begin
            engine_enable = mode_enable;
            engine_frequency = mode_frequency;
            engine_kp = 5'(mode_kp);
            engine_ki = 5'(mode_ki);
            engine_mu = 4'(mode_mu);
            clear_start = now;
        end

        // Run the clear
        clear_write = now >= clear_start && now < clear_start + 128;
        clear_address = 7'(now - clear_start);
        clear_active = clear_write;

        // Slots of the announced group
        slot_active = 1'b0;
        if (now >= announced_at + 1 && now <= announced_at + 4) begin
            slot_active = 1'b1;
            slot_path = 2'(now - announced_at - 1);
        end

        // Sample tags at cycle 2
        sample_valid = 1'b0;
        sample_slot = 1'b0;
        sample_path = 2'd0;
        if (slots.exists(now - 2)) begin
            sample_valid = slots[now - 2].valid;
            sample_slot = 1'b1;
            sample_path = 2'(slots[now - 2].path);
        end

        // Residual at cycle 6
        residual_i = 16'd0;
        residual_q = 16'd0;
        if (slots.exists(now - 6)) begin
            int read_edge;
            int y_i;
            int y_q;
            read_edge = now - 6;
            y_i = 0;
            y_q = 0;
            if (slots[read_edge].enabled && !void_for_prediction(read_edge)) begin
                y_i = slots[read_edge].y_i;
                y_q = slots[read_edge].y_q;
            end
            slots[read_edge].e_i = 0;
            slots[read_edge].e_q = 0;
            if (slots[read_edge].valid) begin
                slots[read_edge].e_i = residual(slots[read_edge].x_i, y_i);
                slots[read_edge].e_q = residual(slots[read_edge].x_q, y_q);
            end
            residual_i = 16'(slots[read_edge].e_i);
            residual_q = 16'(slots[read_edge].e_q);
        end

        // Decide on a group and a mode switch
        announce = 1'b0;
        if (now >= 200 && now >= announced_at + 4) begin
            if (idle > 0) begin
                idle--;
            end else if ($urandom_range(0, 99) < 70) begin
                announce = 1'b1;
                if ($urandom_range(0, 199) == 0) begin
                    idle = $urandom_range(16, 60);
                end
            end
        end
        switch_now = 1'b0;
        if (now >= 150 && (switch_edges.size() == 0 || now > switch_edges[$] + 40)) begin
            if (switch_edges.size() == 0 && now == 150) begin
                switch_now = 1'b1;
            end else if ($urandom_range(0, 1499) == 0) begin
                switch_now = 1'b1;
            end
        end
        if (switch_now) begin
            choose_mode();
            mode_switch = 1'b1;
            mode_count++;
            switch_edges.push_back(now + 1);
            epoch++;
            integrator = 0;
            corrections.delete();
            model_phase = 0;
            next_number = 0;
        end
        if (announce) begin
            step_group();
        end
    endtask

    // Step the NCO model and plan the slots
    task automatic step_group();
        longint correction;
        longint frequency;
        group_t group;
        frequency = mode_switch ? mode_frequency : engine_frequency;
        correction = 0;
        if (next_number >= 4) begin
            if (!corrections.exists(next_number - 4)) begin
                errors++;
                $display("ERROR cycle %0d: correction of group %0d missing", now, next_number - 4);
            end else begin
                correction = corrections[next_number - 4];
            end
        end
        model_phase = (model_phase + frequency + correction) & MASK40;
        group.number = next_number;
        group.epoch = epoch;
        group.first_read = now + 2;
        group.phase = model_phase;
        next_number++;
        group_serial++;
        groups[group_serial] = group;
        announced_at = now;
        group_announce = 1'b1;
        for (int k = 0; k < 4; k++) begin
            slot_t slot;
            slot.valid = $urandom_range(0, 9) != 0;
            slot.path = k;
            slot.group = group_serial;
            slot.bin = int'(model_phase >> 33);
            slot.weight = int'((model_phase >> 24) & 511);
            slot.x_i = sample_value();
            slot.x_q = sample_value();
            slot.enabled = 1'b0;
            slot.pd = 0;
            slots[now + 2 + k] = slot;
        end
    endtask

    function automatic int sample_value();
        case ($urandom_range(0, 3))
            0: return $urandom_range(0, 65534) - 32767;
            1: return $urandom_range(0, 1) == 1 ? 32767 : -32767;
            default: return $urandom_range(0, 2000) - 1000;
        endcase
    endfunction

    function automatic int residual(input int x, input int y);
        int s;
        int r;
        s = 4 * x - y;
        r = (s + 2) >>> 2;
        if (r > 32767) begin
            return 32767;
        end
        if (r < -32767) begin
            return -32767;
        end
        return r;
    endfunction

    // Compare every bank word with the model
    task automatic compare_banks();
        int mismatches;
        mismatches = 0;
        for (int k = 0; k < 4; k++) begin
            for (int address = 0; address < 128; address++) begin
                int p;
                int b;
                logic [63:0] word;
                p = 2 * (k / 2) + address / 64;
                b = 2 * (address % 64) + k % 2;
                case (k)
                    0: word = dut.gen_bank[0].u_bank.u_macro.mem[address];
                    1: word = dut.gen_bank[1].u_bank.u_macro.mem[address];
                    2: word = dut.gen_bank[2].u_bank.u_macro.mem[address];
                    default: word = dut.gen_bank[3].u_bank.u_macro.mem[address];
                endcase
                if (word != {template_i[p][b], template_q[p][b]}) begin
                    mismatches++;
                    if (mismatches < 10) begin
                        $display("ERROR bank %0d address %0d: %h, expected %h", k, address, word,
                                 {template_i[p][b], template_q[p][b]});
                    end
                end
            end
        end
        errors += mismatches;
        $display("engine tb: banks compared, %0d mismatches", mismatches);
    endtask

endmodule
