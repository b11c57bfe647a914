// Runs of the top-level testbench

  localparam logic [31:0] ERRORS_ALL = 32'h000f_ffff;

  // Bring the block up with one mode in force and traffic on every lane
  task automatic standard_start(int mode, bit [MAX_ENGINES-1:0] enables, int reference);
    power_on();
    fill_mode(mode, enables, 18, 24, 5, mode);
    write_mode(mode);
    spurs_from_mode(mode, 3000.0);
    set_mode(mode);
    bring_up(4'hf, reference);
  endtask

  // A lane that locks again needs up to three frames for its markers and joins at the next frame start
  task automatic wait_rejoin(int lane);
    real frame_ns = SAMPLE_NS * real'(frame_length);
    real start = $realtime;
    wait_paths(4'(1 << lane), 1, 5.0 * frame_ns + 200.0, $sformatf("lane %0d back", lane));
    note($sformatf("lane %0d back after %0.0f ns (%0.2f frames)", lane, $realtime - start, ($realtime - start) / frame_ns));
  endtask

  // Wait until a path has delivered nothing for 100 ns
  task automatic wait_out(int lane);
    real limit = $realtime + 2000.0;
    int  count;
    do begin
      count = seen_count[lane];
      #(100.0);
    end while (seen_count[lane] != count && $realtime < limit);
    if (seen_count[lane] != count) fail($sformatf("path %0d did not leave the groups", lane));
  endtask

  // The link moved on while the clock was away, so the receiver is reset as the clock returns
  task automatic recover_lane(int lane);
    lane_rst_n[lane] = 0;
    randomize_lane_clock(lane);
    lane_running[lane] = 1;
    #(30.0);
    lane_rst_n[lane] = 1;
  endtask

  task automatic reference_later(int lane, real delay_ns);
    fork
      begin
        #(delay_ns);
        set_reference(lane);
      end
    join_none
  endtask

  task automatic check_latency_spread(int lane, string what);
    real spread = lane_latency_max[lane] - lane_latency_min[lane];
    note($sformatf("%s: lane %0d pin to output %0.3f to %0.3f ns (%0.2f to %0.2f cycles), spread %0.3f cycles", what,
                   lane, lane_latency_min[lane], lane_latency_max[lane], lane_latency_min[lane] / core_period,
                   lane_latency_max[lane] / core_period, spread / core_period));
    if (lane_latency_max[lane] < lane_latency_min[lane]) fail($sformatf("%s: no latency measured on lane %0d", what, lane));
    else if (spread > core_period + 0.005)
      fail($sformatf("%s: latency of lane %0d spreads over %0.3f ns, more than one core cycle", what, lane, spread));
  endtask

  // Pin to output: RELEASE + 7 + p core cycles and one lane cycle, plus up to one core cycle
  task automatic check_latency_bounds(int lane, int release_cycles);
    real least = real'(release_cycles + 7 + lane) + WORD_NS / core_period;
    note($sformatf("lane %0d pin to output %0.3f to %0.3f cycles, window %0.2f to %0.2f", lane,
                   least + lane_excess_min[lane] / core_period, least + lane_excess_max[lane] / core_period, least,
                   least + 1.0));
    if (lane_excess_min[lane] < -0.003 || lane_excess_max[lane] > core_period + 0.003)
      fail($sformatf("lane %0d latency outside %0.2f to %0.2f cycles", lane, least, least + 1.0));
  endtask

  // ------------------------------------------------------------------

  task automatic test_workload();
    real rate, wait_change;
    string clocks = "lane clocks";
    set_frame_length(32 + random_below(33));
    extra_fill_percent = 10;
    for (int lane = 0; lane < 4; lane++) skew_words[lane] = real'(random_below(4));
    note($sformatf("frame length %0d, skews %0.0f %0.0f %0.0f %0.0f words", frame_length, skew_words[0],
                   skew_words[1], skew_words[2], skew_words[3]));
    standard_start(1, 6'b111111, 0);
    account_samples = 1;
    #(1000.0);

    for (int lane = 0; lane < 4; lane++)
      clocks = {clocks, $sformatf(" %0.4f", 1000.0 / lane_period[lane])};
    clocks = {clocks, " MHz, offsets"};
    for (int lane = 0; lane < 4; lane++)
      clocks = {clocks, $sformatf(" %0.1f", (WORD_NS / lane_period[lane] - 1.0) * 1.0e6)};
    if (epochs.size() == 0) fail("bench: no reference lane after bring-up");
    else rate_lane = epochs[$].lane;
    note($sformatf("%s ppm, reference lane %0d", clocks, rate_lane));

    note("measuring the output rate");
    rate_sum_n = 0;
    rate_sum_t = 0;
    rate_sum_nn = 0;
    rate_sum_nt = 0;
    rate_sum_pin_t = 0;
    rate_sum_pin_nt = 0;
    rate_sum_due_t = 0;
    rate_sum_due_nt = 0;
    rate_groups = 0;
    rate_samples = 0;
    drain_checker();
    rate_window = 1;
    #(12000.0);
    drain_checker();
    rate_window = 0;
    rate = fitted_rate(rate_sum_t, rate_sum_nt);
    $display("FIGURE output_msps %0.3f", rate);

    // Fit the reference lane's pin times and its transmitter's schedule over the same groups, and the change of
    // the lane's wait for a clock edge from the first group to the last, which moves the output rate
    wait_change = (fitted_slope(rate_sum_pin_t, rate_sum_pin_nt) - fitted_slope(rate_sum_due_t, rate_sum_due_nt))
                  * real'(rate_last_n - rate_first_n);
    note($sformatf("%0d groups, output %0.3f MS/s, lane %0d pins %0.3f MS/s, schedule %0.3f MS/s, nominal %0.3f MS/s",
                   rate_groups, rate, rate_lane, fitted_rate(rate_sum_pin_t, rate_sum_pin_nt),
                   fitted_rate(rate_sum_due_t, rate_sum_due_nt), 4000.0 / SAMPLE_NS));
    note($sformatf("lane %0d wait for a clock edge changes by %0.3f ns from the first group to the last, %0.1f ns later",
                   rate_lane, wait_change, rate_last_time - rate_first_time));
    if (rate < 983.0) fail($sformatf("output rate %0.3f MS/s is below 983.0", rate));
    expect_errors(0, ERRORS_ALL, "steady traffic");
    finish_traffic();
    account_window();
  endtask

  // ------------------------------------------------------------------

  task automatic test_latency();
    real least = 1.0e9, most = -1.0e9;
    standard_start(1, 6'b111111, 0);
    #(600.0);
    for (int cycle = 0; cycle < 10; cycle++) begin
      int restart = allow(-1);
      int lost [4];
      string what;
      real phase, ppm;
      for (int p = 0; p < 4; p++) lost[p] = allow(p);
      if (cycle % 2 == 0) begin
        what = "core reset";
        note($sformatf("cycle %0d: core reset", cycle));
        core_rst_n = 0;
        for (int lane = 0; lane < 4; lane++) stop_lane_clock(lane);
        start_clocks();
        #(50.0);
        core_rst_n = 1;
        #(50.0);
        write_mode(1);
        set_mode(1);
        bring_up(4'hf, 0);
      end else begin
        int kind = (cycle / 2) % 3;
        set_reference(1);
        if (kind == 0) begin
          what = "reset of lane 0";
          note($sformatf("cycle %0d: reset of lane 0", cycle));
          lane_rst_n[0] = 0;
          stop_lane_clock(0);
          randomize_lane_clock(0);
          lane_running[0] = 1;
          #(100.0);
          lane_rst_n[0] = 1;
        end else if (kind == 1) begin
          what = "lane 0 disabled and enabled";
          note($sformatf("cycle %0d: lane 0 disabled and enabled", cycle));
          enable_lanes(4'b1110, 0);
          stop_lane_clock(0);
          randomize_lane_clock(0);
          lane_running[0] = 1;
          #(100.0);
          enable_lanes(4'b1111, 0);
        end else begin
          what = "lane 0 clock outage";
          note($sformatf("cycle %0d: lane 0 clock outage", cycle));
          stop_lane_clock(0);
          #(400.0);
          recover_lane(0);
        end
        reference_later(0, 300.0);
        wait_paths(4'b0001, 16, 4000.0, "lane 0 back");
      end
      #(700.0);
      end_allowance(restart);
      for (int p = 0; p < 4; p++) end_allowance(lost[p]);
      drain_checker();
      if (epochs.size() > 0)
        note($sformatf("epoch on lane %0d from instant %0d: %0.3f to %0.3f ns over %0d groups", epochs[$].lane,
                       epochs[$].first_n, epochs[$].latency_min, epochs[$].latency_max, epochs[$].count));
      if (epochs.size() == 0 || epochs[$].lane != 0 || epochs[$].count < 50) begin
        fail($sformatf("cycle %0d: lane 0 is not the reference again", cycle));
        continue;
      end

      // Phase of lane 0's first rising edge within the core cycle, and its offset from 312.5 MHz
      phase = lane_first_edge[0] - core_period / 2.0;
      phase = phase - core_period * $floor(phase / core_period);
      ppm = (lane_period[0] / WORD_NS - 1.0) * 1.0e6;
      note({$sformatf("cycle %0d, %s: lane 0 clock phase %0.3f ns, %0.1f ppm, ", cycle, what, phase, ppm),
            $sformatf("pin to output %0.3f to %0.3f ns, %0.2f to %0.2f cycles", epochs[$].latency_min,
                      epochs[$].latency_max, epochs[$].latency_min / core_period, epochs[$].latency_max / core_period)});
      if (epochs[$].latency_min < least) least = epochs[$].latency_min;
      if (epochs[$].latency_max > most) most = epochs[$].latency_max;
    end
    note($sformatf("over the 10 re-locks: %0.3f to %0.3f ns, spread %0.3f ns, %0.3f of one core cycle (%0.4f ns)", least,
                   most, most - least, (most - least) / core_period, core_period));
    check_latency_spread(0, "latency over 10 resets");
    check_latency_bounds(0, 64);
    $display("FIGURE latency_spread_ns %0.3f", lane_latency_max[0] - lane_latency_min[0]);
    finish_traffic();
  endtask

  // ------------------------------------------------------------------

  // Release a lane reset just after a bus edge and read ERRORS in the very next cycle
  task automatic release_and_read(int lane, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    bit error, dropped;
    @(negedge pclk);
    #1;
    lane_rst_n[lane] = 1;
    apb_access(0, ADDR_ERRORS, 0, 1, data, error, dropped);
    if (error || dropped) fail($sformatf("access right after the reset of lane %0d failed", lane));
    if ((data & mask) != (expected & mask))
      fail($sformatf("ERRORS 0x%08x after the reset of lane %0d, expected 0x%08x under mask 0x%08x", data, lane,
                     expected, mask));
  endtask

  task automatic test_lane_reset();
    logic [31:0] status;
    extra_fill_percent = 5;
    standard_start(1, 6'b111111, 0);
    #(800.0);
    expect_errors(0, ERRORS_ALL, "before the lane resets");

    for (int lane = 0; lane < 4; lane++) begin
      int restart = allow(-1);
      int lost = allow(lane);
      bit stopped = lane == 1 || lane == 2;
      #(real'(random_below(200)));
      if (stopped) note($sformatf("reset of lane %0d with its clock stopped", lane));
      else note($sformatf("reset of lane %0d", lane));
      if (lane == 0) set_reference(1);
      lane_rst_n[lane] = 0;
      if (stopped) begin
        stop_lane_clock(lane);
        #(300.0);
        reg_read(ADDR_STATUS, status);
        if (status[lane])
          fail($sformatf("lane %0d still locked in the core's view while in reset without its clock", lane));
        lane_running[lane] = 1;
      end

      // Clear the deskew flags once the lane is out, so that only its empty slots can set them again
      #(150.0);
      reg_write(ADDR_ERRORS, 32'h0000_000f);

      // A held reset unlocks the lane without waiting for the timeout
      release_and_read(lane, 32'(1) << (12 + lane), 32'h000f_f00f);
      if (lane == 0) reference_later(0, 300.0);
      fork
        wait_rejoin(lane);
        begin
          reg_write(ADDR_ERRORS, 32'(1) << (12 + lane));
          expect_errors(0, 32'(1) << (12 + lane), "lock lost cleared");
        end
      join
      #(400.0);
      expect_errors(0, 32'h000f_f00f, $sformatf("lane %0d back", lane));
      end_allowance(restart);
      end_allowance(lost);
    end

    // Each lane misses two markers two frames apart, with its marker in place between them
    begin
      longint frame = next_item[0] / longint'(frame_length + 1) + 3;
      note($sformatf("each lane misses the markers of two frames, from frame %0d", frame));
      for (int lane = 0; lane < 4; lane++) begin
        missing_marker[lane].push_back(frame + lane);
        missing_marker[lane].push_back(frame + lane + 2);
      end
      #(SAMPLE_NS * real'(frame_length) * 10.0);
      for (int lane = 0; lane < 4; lane++)
        if (missing_marker[lane].size() != 0) fail($sformatf("bench: lane %0d still has markers to miss", lane));
      expect_errors(0, 32'h000f_f00f, "missing markers");
    end

    // Two missing markers in a row unlock the lane, which locks again and rejoins
    for (int lane = 0; lane < 4; lane++) begin
      int restart = lane == 0 ? allow(-1) : -1;
      int lost = allow(lane);
      longint frame = next_item[lane] / longint'(frame_length + 1) + 2;
      note($sformatf("lane %0d misses the markers of frames %0d and %0d", lane, frame, frame + 1));
      if (lane == 0) set_reference(1);
      reg_write(ADDR_ERRORS, ERRORS_ALL);
      missing_marker[lane].push_back(frame);
      missing_marker[lane].push_back(frame + 1);
      while (next_item[lane] < (frame + 1) * longint'(frame_length + 1) + 1) #(10.0);

      // Lane 0 is the reference again only after the restart on lane 1 has taken its first frame start
      if (lane == 0) begin
        while (next_item[lane] < (frame + 3) * longint'(frame_length + 1)) #(10.0);
        set_reference(0);
      end
      wait_out(lane);
      wait_rejoin(lane);
      #(400.0);
      expect_errors(32'(1) << (12 + lane), 32'h000f_f00f & ~(32'(1) << lane), "two missing markers in a row");
      if (restart >= 0) end_allowance(restart);
      end_allowance(lost);
    end

    begin
      int lost = allow(3);
      note("lane 3 clock stops with its reset released");
      stop_lane_clock(3);
      #(300.0);
      reg_read(ADDR_STATUS, status);
      if (status[3]) fail("lane 3 still locked in the core's view after its clock stopped");
      expect_errors(32'h0008_0000, 32'h0008_0000, "timeout of lane 3");
      wait_paths(4'b0111, 40, 1000.0, "other lanes during the timeout");
      recover_lane(3);
      wait_paths(4'b1000, 16, 4000.0, "lane 3 back");
      #(400.0);
      end_allowance(lost);
    end
    expect_errors(0, 32'h0000_0f00 | 32'h0000_00f0, "parity and overflow");
    finish_traffic();
  endtask

  // ------------------------------------------------------------------

  task automatic test_core_reset();
    logic [31:0] data;
    bit error, dropped;
    int restart, lost [4];
    extra_fill_percent = 5;
    standard_start(1, 6'b111111, 0);
    #(1000.0);

    restart = allow(-1);
    for (int p = 0; p < 4; p++) lost[p] = allow(p);
    note("core reset during a register access");
    fork
      apb_access(0, ADDR_STATUS, 0, 0, data, error, dropped);
      begin
        @(posedge penable);
        #(2.0);
        core_rst_n = 0;
      end
    join
    if (!error) fail("an access in progress at core reset did not end with pslverr");
    #(100.0);
    apb_access(1, ADDR_RELEASE, 32'h33, 0, data, error, dropped);
    if (!error) fail("a write during core reset did not end with pslverr");
    #(100.0);

    @(negedge pclk);
    #1;
    core_rst_n = 1;
    apb_access(1, ADDR_RELEASE, 32'h48, 1, data, error, dropped);
    note($sformatf("write in the first cycle after core reset ended %s", error ? "with pslverr" : "normally"));
    expect_read(ADDR_RELEASE, error ? 32'h40 : 32'h48, '1, "RELEASE after the first access");
    expect_read(ADDR_MODE, 0, '1, "MODE after core reset");
    expect_read(ADDR_LANES, 32'h0100_0000, '1, "LANES after core reset");
    expect_read(ADDR_STATUS, 0, 32'hffff_f7ff, "STATUS after core reset");
    expect_read(ADDR_ERRORS, 0, '1, "ERRORS after core reset");
    expect_read(ADDR_GROUPS, 0, '1, "GROUPS after core reset");
    expect_read(ADDR_MODE_GROUP, 0, '1, "MODE_GROUP after core reset");
    expect_silent(0, 200.0, "no samples while the lanes are disabled");
    reg_write(ADDR_RELEASE, 32'h40);

    note("traffic again after core reset");
    write_mode(1);
    set_mode(1);
    bring_up(4'hf, 0);
    end_allowance(restart);
    for (int p = 0; p < 4; p++) end_allowance(lost[p]);
    #(1500.0);
    expect_errors(0, ERRORS_ALL, "after core reset");
    finish_traffic();
  endtask

  // ------------------------------------------------------------------

  task automatic test_bus_reset();
    logic [31:0] data;
    logic [63:0] entry20;
    bit error, dropped;
    int checks;
    extra_fill_percent = 5;
    standard_start(1, 6'b111111, 0);
    #(600.0);

    table_write(20, 64'h0123_4567_89ab_cdef);
    table_write(21, 64'h1111_2222_3333_4444);
    reg_write(ADDR_TABLE + 20 * 8, 32'haaaa_0001);

    note("bus reset during a table write");
    checks = bus_reset_checks;
    fork
      apb_access(1, ADDR_TABLE + 20 * 8 + 4, 32'h0055_0002, 0, data, error, dropped);
      begin
        @(posedge penable);
        #(13.0);
        presetn = 0;
        repeat (3) @(posedge pclk);
      end
    join
    if (!dropped) note("the access completed before the bus reset");

    // Offer a RELEASE write while presetn is low, which must not be taken
    @(negedge pclk);
    psel = 1;
    pwrite = 1;
    paddr = 12'(ADDR_RELEASE);
    pwdata = 32'h30;
    @(negedge pclk);
    penable = 1;
    repeat (5) @(negedge pclk);
    psel = 0;
    penable = 0;
    pwrite = 0;

    @(negedge pclk);
    #1;
    presetn = 1;
    note($sformatf("bus outputs checked %0d times in the bus reset", bus_reset_checks - checks));
    if (bus_reset_checks - checks < 10) fail("bus outputs were hardly checked in the bus reset");
    apb_access(1, ADDR_TABLE + 21 * 8, 32'hbbbb_0003, 1, data, error, dropped);
    if (error || dropped) fail("table write in the first cycle after the bus reset failed");
    reg_write(ADDR_TABLE + 21 * 8 + 4, 32'h0066_0004);

    reg_read(ADDR_TABLE + 20 * 8, entry20[31:0]);
    reg_read(ADDR_TABLE + 20 * 8 + 4, entry20[63:32]);
    if (entry20 == 64'h0055_0002_bbbb_0003)
      fail("the write dropped by the bus reset was performed again after it");
    else if (entry20 != 64'h0123_4567_89ab_cdef && entry20 != 64'h0055_0002_aaaa_0001)
      fail($sformatf("table entry 20 reads 0x%016x after the bus reset", entry20));
    note($sformatf("the dropped write was %s", entry20 == 64'h0123_4567_89ab_cdef ? "not performed" : "performed once"));
    table_check(21, 64'h0066_0004_bbbb_0003, "entry written after the bus reset");
    expect_read(ADDR_RELEASE, 32'h40, '1, "RELEASE after a write offered during the bus reset");
    #(1000.0);
    expect_errors(0, ERRORS_ALL, "after the bus reset");
    finish_traffic();
  endtask

  // ------------------------------------------------------------------

  task automatic test_mode_change();
    logic [31:0] status;
    extra_fill_percent = 10;
    power_on();
    fill_mode(1, 6'b111111, 18, 24, 4, 0);
    fill_mode(2, 6'b010101, 20, 26, 5, 3);
    fill_mode(3, 6'b111111, 1, 4, 3, 5);
    fill_mode(4, 6'b000000, 16, 22, 3, 7);
    fill_mode(5, 6'b101010, 17, 25, 4, 9);

    // Engine 2 learns a strong spur in mode 6 and keeps its frequency in mode 7, with a loop gain that changes its
    // correction in every group. In mode 8 it steps a bin only every 32 groups, so that a path's next sample after
    // the clear reads the bins of the last void one, and engine 1 is turned off while engine 2's loop runs.
    fill_mode(6, 6'b111111, 18, 24, 3, 11);
    fill_mode(7, 6'b111111, 18, 24, 3, 11);
    table_copy[8 * 7 + 2] = table_word(1, decode_table_word(table_copy[8 * 6 + 2]).freq, 2, 6, 3);
    fill_mode(8, 6'b111101, 18, 24, 3, 11);
    table_copy[8 * 8 + 0] = table_word(1, decode_table_word(table_copy[8 * 8 + 0]).freq, 3, 8, 3);
    table_copy[8 * 8 + 2] = table_word(1, (64'd1 << 28) + 64'd12345, 18, 24, 3);
    for (int m = 1; m <= 8; m++) write_mode(m);
    spurs_from_mode(1, 3000.0);
    set_mode(1);
    bring_up(4'hf, 0);
    #(1500.0);

    note("mode 2: engines 0 and 2");
    set_mode(2);
    reg_read(ADDR_STATUS, status);
    if (status[23:16] != (8'b0001_0101 & engine_mask())) fail($sformatf("STATUS enables 0x%02x in mode 2", status[23:16]));
    #(1200.0);

    note("mode 3: every engine, fast updates and a loop gain that moves the weights");
    set_mode(3);
    #(1200.0);

    note("mode 4 and then mode 5 during the clear of mode 4");
    set_mode_unresolved(4);
    set_mode(5);
    reg_read(ADDR_STATUS, status);
    if (status[23:16] != (8'b0010_1010 & engine_mask())) fail($sformatf("STATUS enables 0x%02x in mode 5", status[23:16]));
    note($sformatf("MODE writes began at edges %0d and %0d, the clear of mode 4 lasts 128 cycles",
                   uncertain[$].earliest, switches[$].start_edge));
    #(1200.0);

    note("mode 1 while updates are in flight");
    set_mode(1);
    #(1200.0);

    note("mode 6: engine 2 learns a spur of 8000 counts");
    spurs_from_mode(6, 2000.0);
    spur_amplitude[2] = 8000.0;
    set_mode(6);
    #(1500.0);

    // Engine 2's void reads of a trained template must leave its cleared bins and its new loop untouched
    note("mode 7: engine 2 stays on with kp 2 and ki 6, its corrections differ from group to group");
    drain_checker();
    watched_engine = 2;
    corrections_apart = 0;
    set_mode(7);
    #(1500.0);
    drain_checker();
    watched_engine = -1;
    note($sformatf("engine 2's four stored corrections were 2^20 or more apart in %0d groups", corrections_apart));
    if (corrections_apart < 100) fail("engine 2's stored corrections hardly differed in mode 7");

    note("mode 8: engine 1 off, engine 2 on a slow NCO, engine 0 on a loop gain of its own");
    set_mode(8);
    reg_read(ADDR_STATUS, status);
    if (status[23:16] != (8'b0011_1101 & engine_mask()))
      fail($sformatf("STATUS enables 0x%02x in mode 8", status[23:16]));
    #(1200.0);
    expect_errors(0, ERRORS_ALL, "mode changes");
    finish_traffic();
  endtask

  // ------------------------------------------------------------------

  task automatic test_interpolation();
    int missing = 0, wraps = 0;
    extra_fill_percent = 5;
    power_on();
    // Engine e steps 2e+1 bins per group, with the weight moving as well
    for (int e = 0; e < 8; e++) begin
      longint freq = (longint'(2 * e + 1) << 33) + (longint'(37 + 22 * e) << 24) + longint'(e * 4099);
      table_copy[8 + e] = table_word(e < engine_count, freq, 31, 31, 2 + e % 3);
    end
    write_mode(1);
    spurs_from_mode(1, 2500.0);
    set_mode(1);
    bring_up(4'hf, 0);
    #(5000.0);
    drain_checker();
    for (int e = 0; e < engine_count; e++)
      for (int p = 0; p < 4; p++) begin
        for (int b = 0; b < BINS; b++) if (!model.visited[e][p][b]) missing++;
        if (model.visited_wrap_nonzero[e][p]) wraps++;
      end
    note($sformatf("bins predicted: %0d of %0d missing, bin 127 read with bin 0 learned on %0d of %0d paths", missing,
                   engine_count * 4 * BINS, wraps, engine_count * 4));
    if (missing != 0 || wraps != engine_count * 4) fail("the sweep did not reach every bin of every path");
    expect_errors(0, ERRORS_ALL, "interpolation sweep");
    finish_traffic();
  endtask

  // ------------------------------------------------------------------

  task automatic test_skew_12();
    int restart;
    skew_words = '{12.0, 8.0, 4.0, 0.0};
    extra_fill_percent = 0;
    note("lane 0 lags lane 3 by 12 words, reference lane 3");
    standard_start(1, 6'b111111, 3);
    #(3000.0);
    expect_errors(0, ERRORS_ALL, "12 words behind the reference");

    note("reference lane 0, the other lanes lead it by up to 12 words");
    restart = allow(-1);
    set_reference(0);
    enable_lanes(4'hf, 0);
    wait_paths(4'hf, 16, 3000.0, "after the change to lane 0");
    #(200.0);
    end_allowance(restart);
    #(3000.0);
    expect_errors(0, ERRORS_ALL, "12 words ahead of the reference");
    finish_traffic();
  endtask

  task automatic test_skew_13();
    int restart, lost;
    skew_words = '{0.0, 0.0, 0.0, 0.0};
    extra_fill_percent = 0;
    power_on();
    reg_write(ADDR_RELEASE, 58);
    release_value = 58;
    fill_mode(1, 6'b111111, 18, 24, 5, 1);
    write_mode(1);
    spurs_from_mode(1, 3000.0);
    set_mode(1);
    bring_up(4'hf, 3);
    #(800.0);

    note("lane 0 drifts to 13 words plus two fill words behind reference lane 3, RELEASE 58");
    lost = allow(0);
    for (int step = 1; step <= 60; step++) begin
      skew_words[0] = 0.25 * real'(step);
      #(50.0);
    end
    #(1000.0);
    expect_silent(0, 2000.0, "lane 0 out of the groups");
    expect_errors(32'h0000_0001, 32'h0000_00ff, "deskew error of lane 0 alone");
    wait_paths(4'b1110, 40, 500.0, "other lanes");
    finish_traffic();
  endtask

  // ------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] data;
    logic [63:0] word;
    bit error, dropped;
    int read_only [4] = '{ADDR_ID, ADDR_STATUS, ADDR_GROUPS, ADDR_MODE_GROUP};
    int reserved [4] = '{'h020, 'h024, 'h100, 'h7fc};
    power_on();

    note("reset values");
    expect_read(ADDR_ID, ID_VALUE, '1, "ID");
    expect_read(ADDR_MODE, 0, '1, "MODE reset");
    expect_read(ADDR_LANES, 32'h0100_0000, '1, "LANES reset");
    expect_read(ADDR_RELEASE, 32'h40, '1, "RELEASE reset");
    expect_read(ADDR_STATUS, 0, 32'hffff_f7ff, "STATUS reset");
    expect_read(ADDR_ERRORS, 0, '1, "ERRORS reset");
    expect_read(ADDR_GROUPS, 0, '1, "GROUPS reset");
    expect_read(ADDR_MODE_GROUP, 0, '1, "MODE_GROUP reset");

    note("read-only registers ignore writes");
    foreach (read_only[k]) reg_write(read_only[k], '1);
    expect_read(ADDR_ID, ID_VALUE, '1, "ID after a write");
    expect_read(ADDR_STATUS, 0, 32'hffff_f7ff, "STATUS after a write");
    expect_read(ADDR_GROUPS, 0, '1, "GROUPS after a write");
    expect_read(ADDR_MODE_GROUP, 0, '1, "MODE_GROUP after a write");

    note("read-write fields");
    reg_write(ADDR_RELEASE, '1);
    expect_read(ADDR_RELEASE, 32'h7f, '1, "RELEASE all ones");
    reg_write(ADDR_RELEASE, 32'h25);
    expect_read(ADDR_RELEASE, 32'h25, '1, "RELEASE 0x25");
    reg_write(ADDR_RELEASE, 32'h40);
    reg_write(ADDR_LANES, '1);
    expect_read(ADDR_LANES, 32'h0fff_003f, '1, "LANES all ones from all lanes disabled");
    reg_write(ADDR_LANES, 32'h0028_0000);
    expect_read(ADDR_LANES, 32'h0fff_0000, '1, "FRAME_LEN kept while lanes were enabled");
    reg_write(ADDR_LANES, 32'h0028_0000);
    expect_read(ADDR_LANES, 32'h0028_0000, '1, "FRAME_LEN taken with every lane disabled");
    reg_write(ADDR_ERRORS, '1);
    expect_read(ADDR_ERRORS, 0, '1, "ERRORS after writing ones");
    reg_read(ADDR_ID + 2, data);
    if (data[31:8] != 24'h5350_01) fail("paddr[1:0] not ignored");

    note("table holding register");
    table_write(10, 64'h0000_0000_0000_0000);
    table_write(12, 64'h0000_0000_0000_0000);
    reg_write(ADDR_TABLE + 10 * 8, 32'hcafe_0010);
    table_check(10, 64'h0, "a low-half write alone leaves the entry");
    reg_write(ADDR_TABLE + 12 * 8 + 4, 32'hff80_1234);
    table_check(12, 64'hff80_1234_cafe_0010, "high-half write takes the holding register");

    note("table write to the mode in force");
    for (int e = 0; e < 8; e++) table_write(248 + e, table_word(e % 2 == 0, 64'h10_0000_0000 * (e + 1), 20, 24, 5));
    reg_write(ADDR_MODE, 32'hffff_ffff);
    expect_read(ADDR_MODE, 32'h0000_011f, '1, "MODE after loading mode 31");
    expect_read(ADDR_STATUS, 32'(8'h15 & engine_mask()) << 16, 32'h00ff_0000, "enables of mode 31");
    for (int e = 0; e < 8; e++) table_write(248 + e, table_word(e % 2 == 1, 64'h10_0000_0000 * (e + 1), 20, 24, 5));
    expect_read(ADDR_STATUS, 32'(8'h15 & engine_mask()) << 16, 32'h00ff_0000, "enables unchanged by a table write");
    reg_write(ADDR_MODE, 31);
    expect_read(ADDR_STATUS, 32'(8'h2a & engine_mask()) << 16, 32'h00ff_0000, "enables after the next MODE write");
    expect_read(ADDR_MODE_GROUP, 0, '1, "MODE_GROUP without traffic");

    note("table accesses right after a MODE write");
    for (int e = 0; e < 8; e++) table_write(240 + e, table_word(e < 3, 64'h3_0000_0000 + e, 1, 2, 3));
    reg_write(ADDR_MODE, 30);
    reg_write(ADDR_TABLE + 241 * 8, 32'h0);
    reg_write(ADDR_TABLE + 241 * 8 + 4, 32'h0);
    table_check(240, table_copy[240], "entry 240 after the load");
    table_check(241, 64'h0, "entry 241 written after the load");
    expect_read(ADDR_STATUS, 32'h0007_0000, 32'h00ff_0000, "enables of mode 30");

    note("reserved addresses");
    foreach (reserved[k]) begin
      int address = reserved[k];
      apb_access(1, address, '1, 0, data, error, dropped);
      if (!error) fail($sformatf("write to reserved 0x%03x without pslverr", address));
      apb_access(0, address, 0, 0, data, error, dropped);
      if (!error || data != 0) fail($sformatf("read of reserved 0x%03x gave 0x%08x, pslverr %0d", address, data, error));
    end
    expect_read(ADDR_RELEASE, 32'h40, '1, "RELEASE after reserved writes");
    expect_read(ADDR_LANES, 32'h0028_0000, '1, "LANES after reserved writes");

    // Switch test_mode only while every reset is held, so that it stays static for the logic
    note("test mode: every reset bypasses its synchronizer");
    core_rst_n = 0;
    presetn = 0;
    lane_rst_n = '0;
    #(50.0);
    test_mode = 1;
    #(50.0);
    core_rst_n = 1;
    presetn = 1;
    lane_rst_n = '1;
    #(60.0);
    expect_read(ADDR_ID, ID_VALUE, '1, "ID in test mode");
    expect_read(ADDR_RELEASE, 32'h40, '1, "RELEASE reset in test mode");
    reg_write(ADDR_RELEASE, 32'h22);
    expect_read(ADDR_RELEASE, 32'h22, '1, "RELEASE written in test mode");
    core_rst_n = 0;
    #(30.0);
    apb_access(0, ADDR_RELEASE, 0, 0, data, error, dropped);
    if (!error) fail("a read during core reset in test mode did not end with pslverr");
    core_rst_n = 1;
    #(30.0);
    expect_read(ADDR_RELEASE, 32'h40, '1, "RELEASE after a core reset in test mode");
    core_rst_n = 0;
    presetn = 0;
    #(50.0);
    test_mode = 0;
    #(50.0);
    core_rst_n = 1;
    presetn = 1;
    #(60.0);
    expect_read(ADDR_ID, ID_VALUE, '1, "ID after test mode");
  endtask

  // ------------------------------------------------------------------

  task automatic change_reference(int lane);
    int restart = allow(-1);
    note($sformatf("REF_LANE %0d", lane));
    set_reference(lane);
    enable_lanes(4'hf, lane);
    wait_paths(4'hf, 16, 3000.0, "after a REF_LANE write");
    #(200.0);
    end_allowance(restart);
  endtask

  task automatic test_reference_change();
    int restart, lost, epochs_before;
    skew_words = '{12.0, 0.0, 6.0, 9.0};
    extra_fill_percent = 0;
    standard_start(1, 6'b111111, 0);
    #(1000.0);
    change_reference(1);
    #(1000.0);

    note("LANES written again with REF_LANE 1, which must not restart");
    drain_checker();
    epochs_before = epochs.size();
    enable_lanes(4'hf, 1);
    #(600.0);
    drain_checker();
    if (epochs.size() != epochs_before) fail("a LANES write that kept REF_LANE restarted the scheduler");

    note("lane 2 disabled and enabled, the others go on");
    lost = allow(2);
    enable_lanes(4'b1011, 1);

    // A disable that lands after the admission of a group in progress leaves lane 2's slot without its entry
    #(100.0);
    reg_write(ADDR_ERRORS, 32'h0000_0004);
    expect_silent(2, 300.0, "lane 2 disabled");
    expect_errors(0, 32'h0000_0004, "no deskew error while lane 2 is out");
    enable_lanes(4'hf, 1);
    wait_rejoin(2);
    end_allowance(lost);

    change_reference(0);
    #(1000.0);
    drain_checker();
    check_latency_spread(1, "lane 1 as REF_LANE");

    note("reference lane 0 unlocks while lane 1 leads it by 12 words");
    restart = allow(-1);
    lost = allow(0);
    set_reference(1);
    lane_rst_n[0] = 0;

    // The group in progress at the reset may find lane 0's entry missing
    #(100.0);
    reg_write(ADDR_ERRORS, 32'h0000_0001);
    #(1100.0);
    drain_checker();
    if (epochs[$].lane != 1) fail("the scheduler did not restart on lane 1");
    check_latency_spread(1, "lane 1 by REF_LANE and by the outage");
    check_latency_bounds(1, 64);
    expect_errors(0, 32'h0000_0001, "no deskew error while lane 0 is out");
    note("lane 0 locks again");
    lane_rst_n[0] = 1;
    reference_later(0, 300.0);
    wait_paths(4'b0001, 16, 4000.0, "lane 0 back");
    #(1000.0);
    end_allowance(restart);
    end_allowance(lost);
    drain_checker();
    check_latency_spread(0, "lane 0 before and after the outage");
    check_latency_bounds(0, 64);

    note("RELEASE 60 and back to 64, each a restart");
    for (int k = 0; k < 2; k++) begin
      restart = allow(-1);
      drain_checker();
      epochs_before = epochs.size();
      release_value = k == 0 ? 60 : 64;
      reg_write(ADDR_RELEASE, release_value);
      wait_paths(4'hf, 16, 3000.0, "after a RELEASE write");
      #(200.0);
      end_allowance(restart);
      #(400.0);
      drain_checker();
      if (epochs.size() != epochs_before + 1)
        fail($sformatf("RELEASE write gave %0d restarts, expected one", epochs.size() - epochs_before));
    end
    expect_errors(0, 32'h0000_0fff, "reference changes");
    finish_traffic();
  endtask

  // ------------------------------------------------------------------

  task automatic test_engine_enable();
    int lost;
    extra_fill_percent = 10;
    power_on();
    fill_mode(1, 6'b111111, 18, 24, 4, 2);
    fill_mode(2, 6'b110101, 18, 24, 4, 2);
    fill_mode(3, 6'b111010, 18, 24, 4, 2);
    for (int m = 1; m <= 3; m++) write_mode(m);
    spurs_from_mode(1, 3000.0);
    set_mode(1);
    bring_up(4'hf, 0);
    #(600.0);

    note("mode 2: engines 1 and 3 off");
    set_mode(2);
    #(800.0);
    note("mode 1: every engine on again");
    set_mode(1);
    #(600.0);

    note("mode 3: engines 0 and 2 off, lane 2 disabled and enabled");
    set_mode(3);
    #(300.0);
    lost = allow(2);
    enable_lanes(4'b1011, 0);
    #(100.0);
    reg_write(ADDR_ERRORS, 32'h0000_0004);
    expect_silent(2, 300.0, "lane 2 disabled");
    enable_lanes(4'hf, 0);
    wait_rejoin(2);
    end_allowance(lost);

    note("mode 1: every engine on again");
    set_mode(1);
    #(600.0);
    expect_errors(0, 32'h000f_bffb, "engines off and on");
    finish_traffic();
  endtask

  // ------------------------------------------------------------------

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "lane_reset": test_lane_reset();
      "core_reset": test_core_reset();
      "bus_reset": test_bus_reset();
      "mode_change": test_mode_change();
      "interpolation": test_interpolation();
      "skew_12": test_skew_12();
      "skew_13": test_skew_13();
      "registers": test_registers();
      "reference_change": test_reference_change();
      "engine_enable": test_engine_enable();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
