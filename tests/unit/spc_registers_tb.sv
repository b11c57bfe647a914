// Register file and mode table testbench

`timescale 1ps / 1ps

module spc_registers_tb;

    localparam int ENGINE_COUNT = 6;
    localparam int CORE_PERIOD = 740;
    localparam int BUS_PERIOD = 10000;

    logic core_clk = 1'b0;
    logic pclk = 1'b0;
    logic core_rst_n = 1'b0;
    logic presetn = 1'b0;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(BUS_PERIOD / 2) pclk = ~pclk;

    // Resets
    logic core_reset;
    logic bus_reset;
    logic core_reset_bus;

    spc_reset_sync u_core_reset (.clk(core_clk), .reset_n_async(core_rst_n), .test_mode(1'b0), .reset(core_reset));
    spc_reset_sync u_bus_reset (.clk(pclk), .reset_n_async(presetn), .test_mode(1'b0), .reset(bus_reset));
    spc_reset_sync u_core_reset_bus (.clk(pclk), .reset_n_async(core_rst_n), .test_mode(1'b0), .reset(core_reset_bus));

    // Bus
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [11:0] paddr = 12'd0;
    logic [31:0] pwdata = 32'd0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

    // Front end
    logic       group_announce = 1'b0;
    logic [3:0] locked = 4'd0;
    logic [3:0] admitted = 4'd0;
    logic [1:0] active_ref = 2'd0;
    logic       running = 1'b0;
    logic [3:0] deskew_error = 4'd0;
    logic [3:0] overflow = 4'd0;
    logic [3:0] parity_error = 4'd0;
    logic [3:0] lock_lost = 4'd0;
    logic [3:0] timeout = 4'd0;
    logic [3:0] lane_enable;
    logic [1:0] ref_lane;
    logic [11:0] frame_length;
    logic [6:0] release_delay;
    logic       restart;

    // Mode control
    logic [ENGINE_COUNT-1:0]       engine_enable;
    logic [ENGINE_COUNT-1:0][39:0] engine_frequency;
    logic [ENGINE_COUNT-1:0][4:0]  engine_kp;
    logic [ENGINE_COUNT-1:0][4:0]  engine_ki;
    logic [ENGINE_COUNT-1:0][3:0]  engine_mu;
    logic                          mode_switch;
    logic                          clear_active;
    logic                          clear_write;
    logic [6:0]                    clear_address;
    logic                          load_request;
    logic [4:0]                    load_mode;
    logic                          table_request;
    logic                          table_write;
    logic [7:0]                    table_address;
    logic [63:0]                   table_write_data;
    logic [63:0]                   table_read_data;
    logic                          table_done;

    spc_registers #(.ENGINE_COUNT(ENGINE_COUNT)) u_registers (
        .pclk, .bus_reset, .core_reset_bus, .psel, .penable, .pwrite, .paddr, .pwdata, .prdata, .pready, .pslverr,
        .clk (core_clk), .reset (core_reset),
        .locked, .admitted, .active_ref, .running, .deskew_error, .overflow, .parity_error, .lock_lost, .timeout,
        .group_announce, .lane_enable, .ref_lane, .frame_length, .release_delay, .restart,
        .engine_enable, .mode_switch, .clear_active, .load_request, .load_mode,
        .table_request, .table_write, .table_address, .table_write_data, .table_read_data, .table_done
    );

    spc_mode_table #(.ENGINE_COUNT(ENGINE_COUNT)) u_mode_table (
        .clk (core_clk), .reset (core_reset), .group_announce,
        .load_request, .load_mode, .table_request, .table_write, .table_address, .table_write_data,
        .table_read_data, .table_done,
        .engine_enable, .engine_frequency, .engine_kp, .engine_ki, .engine_mu, .mode_switch,
        .clear_active, .clear_write, .clear_address
    );

    int errors = 0;

    task automatic fail(input string message);
        $error("registers: %s", message);
        errors++;
    endtask

    // Count accesses that the core performs
    int performed = 0;

    always @(posedge core_clk) begin
        if (u_registers.start_core) begin
            performed++;
        end
    end

    // Announce a group every few cycles when asked
    int announce_period = 0;
    int announce_phase = 0;
    int groups_seen = 0;

    always @(posedge core_clk) begin
        if (core_reset) begin
            groups_seen <= 0;
        end else if (group_announce) begin
            groups_seen <= groups_seen + 1;
        end
        announce_phase <= announce_period == 0 ? 0 : (announce_phase + 1) % announce_period;
        group_announce <= announce_period != 0 && announce_phase == announce_period - 1;
    end

    // Record the edges of a mode change
    longint core_edge = 0;
    longint load_edge = -1;
    longint switch_edge = -1;
    int     switch_group = -1;
    logic   switch_by_group = 1'b0;
    int     clear_next = 0;
    int     clear_writes = 0;

    always @(posedge core_clk) begin
        core_edge <= core_edge + 1;
        if (load_request) begin
            load_edge <= core_edge + 1;
        end
        if (mode_switch) begin
            switch_edge <= core_edge + 1;
            switch_group <= groups_seen;
            switch_by_group <= group_announce;
        end

        // Every clear write goes to the next address, and a switch starts again at 0
        if (clear_write && !core_reset) begin
            if (clear_address != 7'(clear_next)) begin
                fail($sformatf("clear wrote address %0d, expected %0d", clear_address, clear_next));
            end
            clear_writes <= clear_writes + 1;
        end
        if (core_reset || mode_switch) begin
            clear_next <= 0;
        end else if (clear_write) begin
            clear_next <= clear_next + 1;
        end
    end

    // One APB transfer, driven and sampled just after the clock edge
    task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error, output int wait_states);
        @(posedge pclk);
        #1;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        wait_states = 0;
        while (!pready) begin
            wait_states++;
            if (wait_states > 200) begin
                fail($sformatf("access to %h hangs", address));
                break;
            end
            @(posedge pclk);
            #1;
        end
        read_data = prdata;
        error = pslverr;
        @(posedge pclk);
        #1;
        psel = 1'b0;
        penable = 1'b0;
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused_data;
        logic        error;
        int          wait_states;
        access(1'b1, address, data, unused_data, error, wait_states);
        if (error) begin
            fail($sformatf("write to %h ended with an error", address));
        end
    endtask

    task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] data;
        logic        error;
        int          wait_states;
        access(1'b0, address, 32'd0, data, error, wait_states);
        if (error || data !== expected) begin
            fail($sformatf("read %h gave %h (error %0d), expected %h", address, data, error, expected));
        end
    endtask

    // Settings word of engine e in mode m
    function automatic logic [63:0] settings(input int mode, input int engine);
        logic [63:0] word;
        word[39:0] = {8'(mode * 16 + engine), 32'hc0de0000 + 32'(mode * 256 + engine)};
        word[44:40] = 5'(mode + engine);
        word[49:45] = 5'(31 - mode - engine);
        word[53:50] = 4'(engine + 3);
        word[54] = (mode + engine) % 3 != 0;
        word[63:55] = 9'h155;
        return word;
    endfunction

    task automatic write_mode_words(input int mode);
        for (int e = 0; e < 8; e++) begin
            logic [63:0] word;
            word = settings(mode, e);
            write_register(12'h800 + 12'((8 * mode + e) * 8), word[31:0]);
            write_register(12'h804 + 12'((8 * mode + e) * 8), word[63:32]);
        end
    endtask

    task automatic check_settings(input int mode);
        for (int e = 0; e < ENGINE_COUNT; e++) begin
            logic [63:0] word;
            word = settings(mode, e);
            if (engine_frequency[e] !== word[39:0] || engine_kp[e] !== word[44:40] || engine_ki[e] !== word[49:45]
                    || engine_mu[e] !== word[53:50] || engine_enable[e] !== word[54]) begin
                fail($sformatf("engine %0d does not hold the settings of mode %0d", e, mode));
            end
        end
    endtask

    // Catch the restart pulse
    int restarts = 0;

    always @(posedge core_clk) begin
        if (restart) begin
            restarts++;
        end
    end

    // Pulse an error event in the core domain
    task automatic pulse_events(input logic [19:0] events);
        @(posedge core_clk);
        {timeout, lock_lost, parity_error, overflow, deskew_error} <= events;
        @(posedge core_clk);
        {timeout, lock_lost, parity_error, overflow, deskew_error} <= 20'd0;
    endtask

    initial begin
        logic [31:0] data;
        logic        error;
        int          wait_states;
        int          count_before;
        longint      latency;
        logic [31:0] release_value;

        // Bring both domains out of reset
        $display("registers: reset");
        #(3 * BUS_PERIOD);
        core_rst_n = 1'b1;
        presetn = 1'b1;
        #(3 * BUS_PERIOD);

        $display("registers: identity and reset values");
        access(1'b0, 12'h000, 32'd0, data, error, wait_states);
        if (data !== 32'h5350_0164 || error) begin
            fail($sformatf("ID read %h", data));
        end
        if (wait_states < 2 || wait_states > 5) begin
            fail($sformatf("%0d wait states", wait_states));
        end
        $display("registers: %0d wait states on a read", wait_states);
        check_register(12'h004, 32'h0000_0000);
        check_register(12'h008, 32'h0100_0000);
        check_register(12'h00C, 32'h0000_0040);
        check_register(12'h010, 32'h0000_0000);
        check_register(12'h014, 32'h0000_0000);
        check_register(12'h018, 32'h0000_0000);
        check_register(12'h01C, 32'h0000_0000);
        if (clear_writes != 128) begin
            fail($sformatf("reset clear wrote %0d addresses", clear_writes));
        end

        $display("registers: LANES and RELEASE");
        count_before = restarts;
        write_register(12'h008, 32'h0FFF_0031);
        check_register(12'h008, 32'h0FFF_0031);
        if (frame_length !== 12'hFFF || lane_enable !== 4'h1 || ref_lane !== 2'd3 || restarts != count_before + 1) begin
            fail("LANES write from all disabled");
        end
        write_register(12'h008, 32'h0123_0036);
        check_register(12'h008, 32'h0FFF_0036);
        if (restarts != count_before + 1) begin
            fail("LANES write with the same REF_LANE restarted the scheduler");
        end
        write_register(12'h008, 32'h0000_0000);
        write_register(12'h008, 32'h0004_0000);
        check_register(12'h008, 32'h0004_0000);
        write_register(12'h00C, 32'h0000_0005);
        check_register(12'h00C, 32'h0000_0005);
        if (release_delay !== 7'd16 || restarts != count_before + 3) begin
            fail("RELEASE below 16");
        end
        write_register(12'h00C, 32'hFFFF_FF64);
        check_register(12'h00C, 32'h0000_0064);
        if (release_delay !== 7'd100) begin
            fail("RELEASE of 100");
        end

        $display("registers: STATUS and ERRORS");
        locked = 4'h5;
        admitted = 4'h4;
        active_ref = 2'd2;
        running = 1'b1;
        check_register(12'h010, 32'h0000_0645);
        pulse_events(20'h1_0004);
        pulse_events(20'h0_0a00);
        check_register(12'h014, 32'h0001_0a04);
        write_register(12'h014, 32'h0000_0204);
        check_register(12'h014, 32'h0001_0800);
        write_register(12'h014, 32'hFFFF_FFFF);
        check_register(12'h014, 32'h0000_0000);

        $display("registers: reserved addresses");
        access(1'b0, 12'h020, 32'd0, data, error, wait_states);
        if (!error || data !== 32'd0) begin
            fail("reserved read");
        end
        access(1'b1, 12'h7FC, 32'hFFFF_FFFF, data, error, wait_states);
        if (!error) begin
            fail("reserved write");
        end

        $display("registers: table words");
        write_mode_words(3);
        write_mode_words(31);
        for (int e = 0; e < 8; e++) begin
            logic [63:0] word;
            word = settings(3, e);
            check_register(12'h800 + 12'((24 + e) * 8), word[31:0]);
            check_register(12'h804 + 12'((24 + e) * 8), word[63:32]);
        end

        $display("registers: mode load with no group announced");
        count_before = groups_seen;
        write_register(12'h004, 32'h0000_0003);
        latency = switch_edge - load_edge;
        $display("registers: switch %0d edges after the load", latency);
        if (latency != 16 || switch_by_group) begin
            fail("switch without a group is not at the 16th edge");
        end
        check_settings(3);
        check_register(12'h004, 32'h0000_0103);
        check_register(12'h010, 32'h0036_0645);

        $display("registers: mode load with groups announced");
        announce_period = 7;
        write_register(12'h004, 32'h0000_001F);
        latency = switch_edge - load_edge;
        $display("registers: switch %0d edges after the load, at group %0d", latency, switch_group);
        if (!switch_by_group || latency < 10 || latency > 16) begin
            fail("switch is not at an announced group");
        end
        check_settings(31);
        access(1'b0, 12'h01C, 32'd0, data, error, wait_states);
        if (data !== 32'(switch_group)) begin
            fail($sformatf("MODE_GROUP %0d, expected %0d", data, switch_group));
        end
        access(1'b0, 12'h018, 32'd0, data, error, wait_states);
        if (data <= 32'(switch_group)) begin
            fail("GROUPS does not count");
        end

        $display("registers: mode load during a clear");
        write_register(12'h004, 32'h0000_0003);
        if (!clear_write || clear_address > 7'd100) begin
            fail("clear not running after the switch");
        end
        write_register(12'h004, 32'h0000_001F);
        check_settings(31);
        announce_period = 0;

        $display("registers: access during core reset");
        #(5 * BUS_PERIOD);
        count_before = performed;
        core_rst_n = 1'b0;
        #(3 * BUS_PERIOD);
        access(1'b1, 12'h008, 32'h0000_000F, data, error, wait_states);
        if (!error || wait_states != 1) begin
            fail($sformatf("access during core reset: error %0d after %0d wait states", error, wait_states));
        end
        access(1'b0, 12'h000, 32'd0, data, error, wait_states);
        if (!error || data !== 32'd0) begin
            fail("read during core reset");
        end
        if (performed != count_before) begin
            fail("an access was performed during core reset");
        end
        core_rst_n = 1'b1;
        #(5 * BUS_PERIOD);
        check_register(12'h008, 32'h0100_0000);
        check_register(12'h004, 32'h0000_0000);

        $display("registers: core reset during a MODE write");
        fork
            access(1'b1, 12'h004, 32'h0000_0003, data, error, wait_states);
            begin
                #(BUS_PERIOD + BUS_PERIOD / 2);
                core_rst_n = 1'b0;
                #(2 * CORE_PERIOD);
                core_rst_n = 1'b1;
            end
        join
        if (!error) begin
            fail("access cut by core reset ended without an error");
        end
        #(6 * BUS_PERIOD);
        check_register(12'h000, 32'h5350_0164);

        $display("registers: bus reset during accesses");
        release_value = 32'h0000_0064;
        write_register(12'h00C, release_value);
        for (int cut = 0; cut < 8; cut++) begin
            count_before = performed;
            fork
                access(1'b1, 12'h00C, 32'h0000_0020 + 32'(cut), data, error, wait_states);
                begin
                    #(BUS_PERIOD + cut * BUS_PERIOD / 2);
                    presetn = 1'b0;
                end
            join_any
            disable fork;
            psel = 1'b0;
            penable = 1'b0;
            #(2 * BUS_PERIOD);
            presetn = 1'b1;
            #(BUS_PERIOD);
            if (performed > count_before + 1) begin
                fail("an access was performed twice");
            end
            if (performed == count_before + 1) begin
                release_value = 32'h0000_0020 + 32'(cut);
            end
            $display("registers: bus reset after %0d half cycles, performed %0d", 2 + cut, performed - count_before);
            check_register(12'h00C, release_value);
        end

        $display("registers: %0d accesses performed, %0d errors", performed, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #(20_000_000);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
