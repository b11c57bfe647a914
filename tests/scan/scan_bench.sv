// Scan shift bench

`timescale 1ns/1ps

module scan_bench;

    localparam int CHAINS = 12;

    logic        core_clk = 0;
    logic        lane_clk0 = 0;
    logic        lane_clk1 = 0;
    logic        lane_clk2 = 0;
    logic        lane_clk3 = 0;
    logic        pclk = 0;
    logic        core_rst_n = 1;
    logic        lane_rst_n0 = 1;
    logic        lane_rst_n1 = 1;
    logic        lane_rst_n2 = 1;
    logic        lane_rst_n3 = 1;
    logic [31:0] lane_data0 = 0;
    logic [31:0] lane_data1 = 0;
    logic [31:0] lane_data2 = 0;
    logic [31:0] lane_data3 = 0;
    logic        presetn = 1;
    logic        psel = 0;
    logic        penable = 0;
    logic        pwrite = 0;
    logic [11:0] paddr = 0;
    logic [31:0] pwdata = 0;
    wire  [31:0] prdata;
    wire         pready;
    wire         pslverr;
    wire         smp_valid;
    wire  [1:0]  smp_tag;
    wire  [31:0] smp_data;
    logic        scan_en = 1;
    logic        test_mode = 1;
    logic [CHAINS-1:0] scan_in = 0;
    wire  [CHAINS-1:0] scan_out;

    spc dut (.*);

    // Run all six clocks in phase at 100 MHz
    always #5 core_clk = ~core_clk;
    always #5 lane_clk0 = ~lane_clk0;
    always #5 lane_clk1 = ~lane_clk1;
    always #5 lane_clk2 = ~lane_clk2;
    always #5 lane_clk3 = ~lane_clk3;
    always #5 pclk = ~pclk;

    int          shift_cycles;
    int          seed;
    int          chain_length [CHAINS];
    int          chain_inverted [CHAINS];
    localparam int MAX_CYCLES = 1 << 16;
    bit          pattern [CHAINS][MAX_CYCLES];
    logic [31:0] lfsr [CHAINS];
    int          checked [CHAINS];
    int          errors [CHAINS];
    int          first_error [CHAINS];

    initial begin
        // Take the chains' lengths and polarities from the command line
        if (!$value$plusargs("cycles=%d", shift_cycles) || !$value$plusargs("seed=%d", seed)) $fatal(1, "scan: no +cycles or +seed");
        if (shift_cycles > MAX_CYCLES) $fatal(1, "scan: more than %0d cycles", MAX_CYCLES);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain])
                || !$value$plusargs($sformatf("inverted%0d=%%d", chain), chain_inverted[chain])) begin
                $fatal(1, "scan: no +length%0d or +inverted%0d", chain, chain);
            end
            lfsr[chain] = 32'h1234_5678 ^ (seed * 32'h9e37_79b9) ^ (chain * 32'h0101_0101) | 32'h1;
            checked[chain] = 0;
            errors[chain] = 0;
            first_error[chain] = -1;
        end

        // Compare on each falling edge, then drive the next bit
        for (int cycle = 0; cycle < shift_cycles; cycle++) begin
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= chain_length[chain]) begin
                    checked[chain]++;
                    if (scan_out[chain] !== (pattern[chain][cycle - chain_length[chain]] ^ chain_inverted[chain][0])) begin
                        if (errors[chain] == 0) first_error[chain] = cycle;
                        errors[chain]++;
                    end
                end
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                pattern[chain][cycle] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
            end
            if (cycle % 1000 == 999) $display("scan: shifted %0d of %0d cycles", cycle + 1, shift_cycles);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d checked %0d errors %0d first %0d", chain, checked[chain], errors[chain], first_error[chain]);
        end
        $finish;
    end

endmodule
