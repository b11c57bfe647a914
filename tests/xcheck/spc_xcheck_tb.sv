// Four-state reset check of spc
`timescale 1ns/1ps

module spc_xcheck_tb;

    localparam real CORE_NS = 0.7407;
    localparam real PCLK_NS = 10.0;
    localparam real SAMPLE_NS = 1000.0 / 245.76;
    localparam int  FRAME_LENGTH = 32;
    localparam int  ENGINE_COUNT = 4;

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_MODE = 12'h004;
    localparam logic [11:0] ADDR_LANES = 12'h008;
    localparam logic [11:0] ADDR_STATUS = 12'h010;
    localparam logic [11:0] ADDR_ERRORS = 12'h014;
    localparam logic [11:0] ADDR_GROUPS = 12'h018;
    localparam logic [11:0] ADDR_TABLE = 12'h800;

    localparam logic [31:0] FILL_WORD = 32'h8000_0000;

    // Clocks start low, every other input starts unknown until the initial block drives it
    logic       core_clk = 1'b0;
    logic [3:0] lane_clk = 4'd0;
    logic       pclk = 1'b0;

    logic             core_rst_n;
    logic [3:0]       lane_rst_n;
    logic [3:0][31:0] lane_data;
    logic             presetn;
    logic             psel;
    logic             penable;
    logic             pwrite;
    logic [11:0]      paddr;
    logic [31:0]      pwdata;
    logic             scan_en;
    logic             test_mode;
    logic [11:0]      scan_in;

    logic        smp_valid;
    logic [1:0]  smp_tag;
    logic [31:0] smp_data;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic [11:0] scan_out;

    always #(CORE_NS / 2.0) core_clk = ~core_clk;
    always #(PCLK_NS / 2.0) pclk = ~pclk;

    // Give each lane its own clock within the 100 ppm band
    localparam real LANE_NS [4] = '{3.1993, 3.1996, 3.1999, 3.2002};

    for (genvar n = 0; n < 4; n++) begin : gen_lane_clock
        always #(LANE_NS[n] / 2.0) lane_clk[n] = ~lane_clk[n];
    end

    spc #(.ENGINE_COUNT(ENGINE_COUNT)) dut (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .lane_clk0   (lane_clk[0]),
        .lane_clk1   (lane_clk[1]),
        .lane_clk2   (lane_clk[2]),
        .lane_clk3   (lane_clk[3]),
        .lane_rst_n0 (lane_rst_n[0]),
        .lane_rst_n1 (lane_rst_n[1]),
        .lane_rst_n2 (lane_rst_n[2]),
        .lane_rst_n3 (lane_rst_n[3]),
        .lane_data0  (lane_data[0]),
        .lane_data1  (lane_data[1]),
        .lane_data2  (lane_data[2]),
        .lane_data3  (lane_data[3]),
        .smp_valid   (smp_valid),
        .smp_tag     (smp_tag),
        .smp_data    (smp_data),
        .pclk        (pclk),
        .presetn     (presetn),
        .psel        (psel),
        .penable     (penable),
        .pwrite      (pwrite),
        .paddr       (paddr),
        .pwdata      (pwdata),
        .prdata      (prdata),
        .pready      (pready),
        .pslverr     (pslverr),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Counters of the checks
    int error_count = 0;
    int core_cycles_checked = 0;
    int bus_cycles_checked = 0;
    int samples_seen = 0;
    int reads_checked = 0;

    // Check the core outputs once the core reset has acted
    bit core_check = 1'b0;
    int core_edges = 0;

    always @(posedge core_clk) begin
        core_edges <= core_edges + 1;
    end

    always @(negedge core_clk) begin
        if (core_check) begin
            core_cycles_checked++;
            if ($isunknown({smp_valid, smp_tag})) begin
                report_error($sformatf("smp_valid or smp_tag unknown (%b %b)", smp_valid, smp_tag));
            end else if (smp_valid !== 1'b1 && smp_data !== 32'd0) begin
                report_error($sformatf("smp_data %h while smp_valid is low", smp_data));
            end else if (smp_valid === 1'b1) begin
                samples_seen++;
                if ($isunknown(smp_data)) begin
                    report_error($sformatf("smp_data %h unknown in a valid cycle", smp_data));
                end
            end
        end
    end

    // Check the bus outputs once the bus reset has acted
    bit bus_check = 1'b0;

    always @(negedge pclk) begin
        if (bus_check) begin
            bus_cycles_checked++;
            if ($isunknown({pready, pslverr, prdata})) begin
                report_error($sformatf("bus outputs unknown: pready %b pslverr %b prdata %h", pready, pslverr,
                                       prdata));
            end
        end
    end

    task automatic report_error(input string text);
        error_count++;
        if (error_count <= 20) begin
            $display("xcheck: %0.1f ns: %s", $realtime, text);
        end
    endtask

    // Lane traffic: every lane carries the same sample instants and sends fill while it has nothing
    bit traffic_on = 1'b0;
    logic [31:0] lane_queue [4][$];

    for (genvar n = 0; n < 4; n++) begin : gen_lane_traffic
        initial begin
            int instant;
            int frame;

            instant = 0;
            frame = 0;
            wait (traffic_on);
            #(1.7 * n);
            forever begin
                if (instant % FRAME_LENGTH == 0) begin
                    lane_queue[n].push_back({16'h8000, 4'h1, 12'(frame)});
                    frame++;
                end
                lane_queue[n].push_back({16'((instant * 97) % 20000), 16'((instant * 13 + n * 5000) % 30000)});
                instant++;
                #(SAMPLE_NS);
            end
        end

        always @(posedge lane_clk[n]) begin
            if (lane_queue[n].size() > 0) begin
                lane_data[n] <= lane_queue[n].pop_front();
            end else begin
                lane_data[n] <= FILL_WORD;
            end
        end
    end

    // Register bus
    task automatic bus_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
        int wait_cycles = 0;

        @(posedge pclk);
        psel <= 1'b1;
        penable <= 1'b0;
        pwrite <= write;
        paddr <= address;
        pwdata <= data;
        @(posedge pclk);
        penable <= 1'b1;
        do begin
            @(posedge pclk);
            wait_cycles++;
        end while (pready !== 1'b1 && wait_cycles < 2000);
        read_data = prdata;
        error = pslverr;
        if (pready !== 1'b1) begin
            report_error($sformatf("no pready for the access to %h", address));
        end
        psel <= 1'b0;
        penable <= 1'b0;
        pwrite <= 1'b0;
    endtask

    task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused_data;
        logic        error;

        bus_access(1'b1, address, data, unused_data, error);
        if (error !== 1'b0) begin
            report_error($sformatf("write of %h to %h ended with pslverr %b", data, address, error));
        end
    endtask

    task automatic bus_read(input string name, input logic [11:0] address, output logic [31:0] data);
        logic error;

        bus_access(1'b0, address, 32'd0, data, error);
        reads_checked++;
        $display("xcheck: %0.1f ns: read %-6s = %h (pslverr %b)", $realtime, name, data, error);
        if ($isunknown(data) || $isunknown(error)) begin
            report_error($sformatf("read of %s has unknown bits: %h", name, data));
        end
    endtask

    // Check the registers that must be known after any reset
    task automatic read_known_registers(input string step);
        logic [31:0] data;

        $display("xcheck: reading registers %s", step);
        bus_read("ID", ADDR_ID, data);
        if (data !== {16'h5350, 8'h01, 4'(ENGINE_COUNT), 4'h4}) begin
            report_error($sformatf("ID reads %h", data));
        end
        bus_read("STATUS", ADDR_STATUS, data);
        bus_read("ERRORS", ADDR_ERRORS, data);
        bus_read("GROUPS", ADDR_GROUPS, data);
    endtask

    // Hold a core and bus reset, and wait until the bus side has left it
    task automatic wait_core_ready();
        repeat (40) @(posedge core_clk);
        repeat (8) @(posedge pclk);
    endtask

    logic [31:0] data;

    initial begin
        // Drive every input, with every reset asserted and the clocks running
        $display("xcheck: asserting every reset with the clocks running");
        core_rst_n = 1'b0;
        lane_rst_n = 4'd0;
        presetn = 1'b0;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = 12'd0;
        pwdata = 32'd0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 12'd0;
        lane_data = {4{FILL_WORD}};

        // Start the checks once each reset has reached its outputs
        wait (core_edges == 8);
        core_check = 1'b1;
        $display("xcheck: %0.1f ns: checking smp_valid, smp_tag and smp_data from core edge 8", $realtime);
        repeat (4) @(posedge pclk);
        #1;
        bus_check = 1'b1;
        $display("xcheck: %0.1f ns: checking pready, pslverr and prdata from pclk edge 4", $realtime);

        // Release the resets one by one
        #100;
        presetn = 1'b1;
        #37.3;
        core_rst_n = 1'b1;
        for (int n = 0; n < 4; n++) begin
            #(5.1 + n);
            lane_rst_n[n] = 1'b1;
        end
        $display("xcheck: %0.1f ns: every reset released", $realtime);
        wait_core_ready();
        read_known_registers("after the first reset");

        // Load engine 0 into mode 0 and leave the words of the other engines unwritten
        $display("xcheck: loading mode 0 with engine 0 enabled and starting the lanes");
        bus_write(ADDR_TABLE + 12'h000, 32'h3456_789a);
        bus_write(ADDR_TABLE + 12'h004, {8'd0, 2'b01, 4'd12, 5'd30, 5'd20, 8'h01});
        for (int e = 1; e < ENGINE_COUNT; e++) begin
            bus_write(ADDR_TABLE + 12'(8 * e), 32'd0);
            bus_write(ADDR_TABLE + 12'(8 * e + 4), 32'd0);
        end
        bus_write(ADDR_LANES, {4'd0, 12'(FRAME_LENGTH), 16'h000f});
        traffic_on = 1'b1;
        bus_write(ADDR_MODE, 32'd0);

        // Run traffic until the lanes lock and samples flow
        #4000;
        read_known_registers("with traffic");

        // Reset each lane alone while the others run
        for (int n = 0; n < 4; n++) begin
            $display("xcheck: %0.1f ns: pulsing lane_rst_n%0d", $realtime, n);
            lane_rst_n[n] = 1'b0;
            #40.3;
            lane_rst_n[n] = 1'b1;
            #600;
        end
        read_known_registers("after the lane resets");

        // Reset the bus side alone during traffic
        $display("xcheck: %0.1f ns: pulsing presetn", $realtime);
        @(posedge pclk);
        #2.1;
        presetn = 1'b0;
        #60;
        presetn = 1'b1;
        repeat (8) @(posedge pclk);
        read_known_registers("after presetn");

        // Reset the core alone during traffic
        $display("xcheck: %0.1f ns: pulsing core_rst_n", $realtime);
        #0.13;
        core_rst_n = 1'b0;
        #50;
        core_rst_n = 1'b1;
        wait_core_ready();
        read_known_registers("after core_rst_n");
        #500;

        // Report
        $display("xcheck: %0d core cycles and %0d pclk cycles checked, %0d samples seen, %0d register reads",
                 core_cycles_checked, bus_cycles_checked, samples_seen, reads_checked);
        if (samples_seen == 0) begin
            report_error("no sample left the block, so the datapath was not exercised");
        end
        if (error_count == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("xcheck: %0d errors", error_count);
            $error("unknown values after reset");
            $display("XCHECK FAIL");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #200000;
        $display("xcheck: watchdog expired");
        $error("watchdog");
        $display("XCHECK FAIL");
        $finish;
    end

endmodule
