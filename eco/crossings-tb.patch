--- a/tb/spc_tb.sv
+++ b/tb/spc_tb.sv
@@ -382,7 +382,9 @@
     longint first = longint'($ceil(($realtime + 20.0 - ORIGIN_NS) / item_period));
     for (int lane = 0; lane < 4; lane++) begin
       next_item[lane] = first;
-      control_run[lane] = -16;
+
+      // Allow the fill words before the first item, which a skew delays by as many words
+      control_run[lane] = -16 - int'($ceil(skew_words[lane]));
       pin_sample[lane] = -1;
       lane_data[lane] = 32'h8000_2000;
     end
--- a/tb/spc_tb_tests.svh
+++ b/tb/spc_tb_tests.svh
@@ -331,10 +331,77 @@
 
   // ------------------------------------------------------------------
 
+  // Restart every lane clock and transmitter within a core reset, with new skews
+  task automatic reset_with_skews(real skews [4]);
+    core_rst_n = 0;
+    for (int lane = 0; lane < 4; lane++) stop_lane_clock(lane);
+    skew_words = skews;
+    start_clocks();
+    #(50.0);
+    core_rst_n = 1;
+    #(50.0);
+  endtask
+
+  // Bring the lanes up with one lane 12 words ahead at RELEASE 127, and wait until its buffer overflows. The
+  // receiver keeps its overflow level set while it hunts for three markers, so for at least two frames after
+  // ERRORS shows the overflow.
+  task automatic overflow_lane(int lane, int reference);
+    real skews [4] = '{default: 12.0};
+    real limit;
+    logic [31:0] errors = '0;
+    logic [31:0] status;
+    skews[lane] = 0.0;
+    reset_with_skews(skews);
+    release_value = 127;
+    reg_write(ADDR_RELEASE, release_value);
+    set_reference(reference);
+    enable_lanes(4'hf, reference);
+    limit = $realtime + 5000.0;
+    while (!errors[4 + lane] && $realtime < limit) reg_read(ADDR_ERRORS, errors);
+    if (!errors[4 + lane]) fail($sformatf("bench: lane %0d did not overflow at RELEASE 127", lane));
+    else note($sformatf("lane %0d overflowed, ERRORS 0x%08x", lane, errors));
+
+    // Check that the lane is still hunting, so its overflow level is still set
+    reg_read(ADDR_STATUS, status);
+    if (status[lane]) fail($sformatf("bench: lane %0d locked again before the reset", lane));
+  endtask
+
+  // Read ERRORS at a given time after the release of a core reset
+  task automatic errors_after_reset(real release_time, real delay_ns, string what);
+    if ($realtime < release_time + delay_ns) #(release_time + delay_ns - $realtime);
+    expect_errors(0, '1, $sformatf("ERRORS %0.0f ns after %s", delay_ns, what));
+  endtask
+
+  // Core reset while a lane that overflowed has its clock stopped and its reset released
+  task automatic overflow_clock_stopped(int lane);
+    string what = $sformatf("a core reset with lane %0d's clock stopped after an overflow", lane);
+    real release_time;
+    note(what);
+    overflow_lane(lane, (lane + 1) % 4);
+    stop_lane_clock(lane);
+    #(20.0);
+    core_reset(50.0);
+    release_time = $realtime;
+    errors_after_reset(release_time, 100.0, what);
+    errors_after_reset(release_time, 400.0, what);
+  endtask
+
+  // Core reset shorter than the lane side takes to clear the overflow level
+  task automatic overflow_short_reset(int lane, real width_ns);
+    string what = $sformatf("a core reset of %0.1f ns while lane %0d overflowed", width_ns, lane);
+    real release_time;
+    note(what);
+    overflow_lane(lane, (lane + 1) % 4);
+    core_reset(width_ns);
+    release_time = $realtime;
+    errors_after_reset(release_time, 100.0, what);
+  endtask
+
   task automatic test_core_reset();
     logic [31:0] data;
     bit error, dropped;
     int restart, lost [4];
+    real short_widths [6] = '{0.3, 1.0, 2.0, 4.0, 6.0, 8.5};
     extra_fill_percent = 5;
     standard_start(1, 6'b111111, 0);
     #(1000.0);
@@ -379,6 +446,25 @@
     for (int p = 0; p < 4; p++) end_allowance(lost[p]);
     #(1500.0);
     expect_errors(0, ERRORS_ALL, "after core reset");
+
+    // Overflow levels left set across a core reset must give no overflow event after it. A reset shorter than
+    // about six core cycles leaves the checker no reset mark, so each case starts with a long reset of its own.
+    restart = allow(-1);
+    for (int p = 0; p < 4; p++) lost[p] = allow(p);
+    overflow_clock_stopped(0);
+    overflow_clock_stopped(2);
+    foreach (short_widths[k]) overflow_short_reset(3, short_widths[k]);
+
+    note("traffic again with the lanes aligned");
+    reset_with_skews('{default: 0.0});
+    release_value = 64;
+    write_mode(1);
+    set_mode(1);
+    bring_up(4'hf, 0);
+    end_allowance(restart);
+    for (int p = 0; p < 4; p++) end_allowance(lost[p]);
+    #(1000.0);
+    expect_errors(0, ERRORS_ALL, "after the overflow resets");
     finish_traffic();
   endtask
 
