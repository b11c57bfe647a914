// Pipeline latency of spc in core cycles
`timescale 1ns/1ps

module spc_latency_tb;

    localparam real CORE_NS = 0.7407;
    localparam real PCLK_NS = 10.0;
    localparam real SAMPLE_NS = 1000.0 / 245.76;
    localparam int  FRAME_LENGTH = 64;
    localparam int  ENGINE_COUNT = 4;
    localparam int  SAMPLE_TARGET = 8;
    localparam int  UPDATE_TARGET = 12;
    localparam int  SEARCH_CYCLES = 40;
    localparam int  TOLERANCE = 64;

    localparam logic [11:0] ADDR_MODE = 12'h004;
    localparam logic [11:0] ADDR_LANES = 12'h008;
    localparam logic [11:0] ADDR_STATUS = 12'h010;
    localparam logic [11:0] ADDR_ERRORS = 12'h014;
    localparam logic [11:0] ADDR_TABLE = 12'h800;

    localparam logic [31:0] FILL_WORD = 32'h8000_0000;

    logic       core_clk = 1'b0;
    logic [3:0] lane_clk = 4'd0;
    logic       pclk = 1'b0;

    logic             core_rst_n = 1'b0;
    logic [3:0]       lane_rst_n = 4'd0;
    logic [3:0][31:0] lane_data = {4{FILL_WORD}};
    logic             presetn = 1'b0;
    logic             psel = 1'b0;
    logic             penable = 1'b0;
    logic             pwrite = 1'b0;
    logic [11:0]      paddr = 12'd0;
    logic [31:0]      pwdata = 32'd0;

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
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (12'd0),
        .scan_out    (scan_out)
    );

    int error_count = 0;

    task automatic report_error(input string text);
        error_count++;
        if (error_count <= 20) begin
            $display("latency: %0.1f ns: %s", $realtime, text);
        end
    endtask

    // Lane traffic with sample values that tell the samples of one lane apart
    bit traffic_on = 1'b0;
    logic [31:0] lane_queue [4][$];

    function automatic logic [31:0] sample_word(int instant, int lane);
        logic [15:0] in_phase;
        logic [15:0] quadrature;

        in_phase = 16'((instant % 16) * 256 - 2048);
        quadrature = 16'(lane * 1024 + (instant % 4) * 128 - 2048);
        return {in_phase, quadrature};
    endfunction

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
                lane_queue[n].push_back(sample_word(instant, n));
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

    // Count core edges, and sample every probe between edges
    int  edge_count = 0;
    bit  measuring = 1'b0;

    always @(posedge core_clk) begin
        edge_count <= edge_count + 1;
    end

    // Record each buffer read with the edge that registers its address, and its word one cycle later
    typedef struct {
        int          read_edge;
        logic [31:0] word;
        bit          word_known;
    } buffer_read_t;

    buffer_read_t buffer_reads [4][$];
    int sample_latency_min [4];
    int sample_latency_max [4];
    int sample_count [4];
    int sample_unmatched [4];
    int worst_deviation = 0;

    // Allow for the small prediction of the engines in the residual
    function automatic int max_deviation(logic [31:0] residual, logic [31:0] word);
        int in_phase;
        int quadrature;

        in_phase = int'($signed(residual[31:16])) - int'($signed(word[31:16]));
        quadrature = int'($signed(residual[15:0])) - int'($signed(word[15:0]));
        in_phase = in_phase < 0 ? -in_phase : in_phase;
        quadrature = quadrature < 0 ? -quadrature : quadrature;
        return in_phase > quadrature ? in_phase : quadrature;
    endfunction

    for (genvar n = 0; n < 4; n++) begin : gen_buffer_probe
        always @(negedge core_clk) begin
            int last;

            last = buffer_reads[n].size() - 1;
            if (last >= 0 && !buffer_reads[n][last].word_known) begin
                buffer_reads[n][last].word = dut.gen_lane[n].u_buffer.u_ram.u_macro.rdata_out[31:0];
                buffer_reads[n][last].word_known = 1'b1;
            end
            while (buffer_reads[n].size() > 0 && buffer_reads[n][0].read_edge < edge_count - SEARCH_CYCLES) begin
                void'(buffer_reads[n].pop_front());
            end
            if (dut.gen_lane[n].u_buffer.u_ram.u_macro.ren_in) begin
                buffer_reads[n].push_back('{edge_count + 1, 32'd0, 1'b0});
            end
        end
    end

    // Match each output sample to the newest read of its lane that carried it
    always @(negedge core_clk) begin
        if (measuring && smp_valid) begin
            int lane;
            int found;
            int deviation;

            lane = int'(smp_tag);
            found = -1;
            for (int k = buffer_reads[lane].size() - 1; k >= 0; k--) begin
                if (found < 0 && buffer_reads[lane][k].word_known && buffer_reads[lane][k].read_edge < edge_count) begin
                    deviation = max_deviation(smp_data, buffer_reads[lane][k].word);
                    if (deviation <= TOLERANCE) begin
                        found = k;
                        worst_deviation = deviation > worst_deviation ? deviation : worst_deviation;
                    end
                end
            end
            if (found < 0) begin
                sample_unmatched[lane]++;
                report_error($sformatf("lane %0d: sample %h at edge %0d has no read within %0d cycles", lane,
                                       smp_data, edge_count, SEARCH_CYCLES));
            end else begin
                record_sample(lane, edge_count - buffer_reads[lane][found].read_edge);
            end
        end
    end

    task automatic record_sample(input int lane, input int latency);
        if (sample_count[lane] == 0 || latency < sample_latency_min[lane]) sample_latency_min[lane] = latency;
        if (sample_count[lane] == 0 || latency > sample_latency_max[lane]) sample_latency_max[lane] = latency;
        sample_count[lane]++;
    endtask

    // Record each bank read and match each update write to the oldest read of its address
    typedef struct {
        int         read_edge;
        logic [6:0] address;
    } bank_read_t;

    bank_read_t bank_reads [ENGINE_COUNT][4][$];
    int update_latency_min [ENGINE_COUNT][4];
    int update_latency_max [ENGINE_COUNT][4];
    int update_count [ENGINE_COUNT][4];
    int update_unmatched [ENGINE_COUNT][4];

    for (genvar e = 0; e < ENGINE_COUNT; e++) begin : gen_engine_probe
        for (genvar k = 0; k < 4; k++) begin : gen_bank_probe
            always @(negedge core_clk) begin
                int found;
                int latency;

                while (bank_reads[e][k].size() > 0 && bank_reads[e][k][0].read_edge < edge_count + 1 - UPDATE_TARGET) begin
                    void'(bank_reads[e][k].pop_front());
                end

                // Take clear writes apart, since they follow no read
                if (measuring && dut.gen_engine[e].u_engine.gen_bank[k].u_bank.u_macro.wen_in && !dut.clear_write) begin
                    found = -1;
                    foreach (bank_reads[e][k][index]) begin
                        if (found < 0 && bank_reads[e][k][index].address
                                == dut.gen_engine[e].u_engine.gen_bank[k].u_bank.u_macro.waddr_in) begin
                            found = index;
                        end
                    end
                    if (found < 0) begin
                        update_unmatched[e][k]++;
                        report_error($sformatf("engine %0d bank %0d: write at edge %0d has no read within %0d cycles",
                                               e, k, edge_count + 1, UPDATE_TARGET));
                    end else begin
                        latency = edge_count + 1 - bank_reads[e][k][found].read_edge;
                        bank_reads[e][k].delete(found);
                        if (update_count[e][k] == 0 || latency < update_latency_min[e][k]) update_latency_min[e][k] = latency;
                        if (update_count[e][k] == 0 || latency > update_latency_max[e][k]) update_latency_max[e][k] = latency;
                        update_count[e][k]++;
                    end
                end

                if (dut.gen_engine[e].u_engine.gen_bank[k].u_bank.u_macro.ren_in) begin
                    bank_reads[e][k].push_back('{edge_count + 1,
                                                 dut.gen_engine[e].u_engine.gen_bank[k].u_bank.u_macro.raddr_in});
                end
            end
        end
    end

    // Register bus
    task automatic bus_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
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
        end while (!pready && wait_cycles < 2000);
        read_data = prdata;
        if (!pready || pslverr) begin
            report_error($sformatf("access to %h ended with pready %b pslverr %b", address, pready, pslverr));
        end
        psel <= 1'b0;
        penable <= 1'b0;
        pwrite <= 1'b0;
    endtask

    task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused_data;

        bus_access(1'b1, address, data, unused_data);
    endtask

    logic [31:0] status;
    logic [31:0] errors;
    int          measured_samples;
    int          measured_updates;

    initial begin
        // Reset everything with the clocks running
        $display("latency: resetting");
        #200;
        presetn = 1'b1;
        core_rst_n = 1'b1;
        lane_rst_n = 4'hf;
        #200;

        // Load mode 3 with every engine enabled at a small step
        $display("latency: loading mode 3 with %0d engines and starting four lanes, FRAME_LEN %0d",
                 ENGINE_COUNT, FRAME_LENGTH);
        for (int e = 0; e < ENGINE_COUNT; e++) begin
            bus_write(ADDR_TABLE + 12'(8 * (24 + e)), 32'h0123_4567 * (e + 1));
            bus_write(ADDR_TABLE + 12'(8 * (24 + e) + 4), {8'd0, 2'b01, 4'd15, 5'd31, 5'd24, 8'(e + 1)});
        end
        bus_write(ADDR_LANES, {4'd0, 12'(FRAME_LENGTH), 16'h000f});
        traffic_on = 1'b1;
        bus_write(ADDR_MODE, 32'd3);

        // Measure once the lanes are admitted and the clear is over
        #3000;
        bus_access(1'b0, ADDR_STATUS, 32'd0, status);
        $display("latency: STATUS %h before measuring", status);
        if (status[7:4] != 4'hf || status[11] || status[16 +: ENGINE_COUNT] != '1) begin
            report_error("lanes not admitted, clear still running or engines not enabled");
        end
        measuring = 1'b1;
        $display("latency: measuring from core edge %0d", edge_count);
        #6000;
        measuring = 1'b0;
        bus_access(1'b0, ADDR_ERRORS, 32'd0, errors);
        $display("latency: ERRORS %h after measuring", errors);
        if (errors[3:0] != 4'd0 || errors[11:8] != 4'd0) begin
            report_error("deskew or parity errors during the measurement");
        end

        // Report per lane and per bank
        measured_samples = 0;
        $display("latency: buffer read to smp_valid, target at most %0d cycles", SAMPLE_TARGET);
        $display("latency:   lane  samples  min  max  unmatched");
        for (int n = 0; n < 4; n++) begin
            $display("latency:   %4d  %7d  %3d  %3d  %9d", n, sample_count[n], sample_latency_min[n],
                     sample_latency_max[n], sample_unmatched[n]);
            measured_samples += sample_count[n];
            if (sample_count[n] == 0) begin
                report_error($sformatf("lane %0d: no sample measured", n));
            end else if (sample_latency_max[n] > SAMPLE_TARGET) begin
                report_error($sformatf("lane %0d: %0d cycles, over the target", n, sample_latency_max[n]));
            end
        end
        $display("latency:   largest difference of a residual from its lane word: %0d", worst_deviation);

        measured_updates = 0;
        $display("latency: bank read to update write, target at most %0d cycles", UPDATE_TARGET);
        $display("latency:   engine  bank  updates  min  max  unmatched");
        for (int e = 0; e < ENGINE_COUNT; e++) begin
            for (int k = 0; k < 4; k++) begin
                $display("latency:   %6d  %4d  %7d  %3d  %3d  %9d", e, k, update_count[e][k],
                         update_latency_min[e][k], update_latency_max[e][k], update_unmatched[e][k]);
                measured_updates += update_count[e][k];
                if (update_count[e][k] == 0) begin
                    report_error($sformatf("engine %0d bank %0d: no update measured", e, k));
                end else if (update_latency_max[e][k] > UPDATE_TARGET) begin
                    report_error($sformatf("engine %0d bank %0d: %0d cycles, over the target", e, k,
                                           update_latency_max[e][k]));
                end
            end
        end

        $display("FIGURE sample_latency_cycles %0d", max_of(sample_latency_max));
        $display("FIGURE update_latency_cycles %0d", max_of_banks(update_latency_max));
        $display("latency: %0d samples and %0d updates measured", measured_samples, measured_updates);
        if (error_count == 0) begin
            $display("LATENCY PASS");
        end else begin
            $display("latency: %0d errors", error_count);
            $display("LATENCY FAIL");
        end
        $finish;
    end

    function automatic int max_of(int values [4]);
        int result = 0;

        foreach (values[n]) result = values[n] > result ? values[n] : result;
        return result;
    endfunction

    function automatic int max_of_banks(int values [ENGINE_COUNT][4]);
        int result = 0;

        foreach (values[e, k]) result = values[e][k] > result ? values[e][k] : result;
        return result;
    endfunction

    // Stop a hung run
    initial begin
        #100000;
        $display("latency: watchdog expired");
        $display("LATENCY FAIL");
        $finish;
    end

endmodule
