--- a/tests/unit/spc_frontend_tb.sv
+++ b/tests/unit/spc_frontend_tb.sv
@@ -324,6 +324,120 @@
         if (|overflow && !overflow_expected) overflow_count++;
     end
 
+    // Read pointer crossing
+    logic [3:0][5:0] crossing_gray;
+    logic [3:0]      crossing_reset;
+    logic [3:0][5:0] lane_write_pointer;
+    int              disabled_writes [4] = '{0, 0, 0, 0};
+
+    for (genvar lane = 0; lane < 4; lane++) begin : gen_crossing
+        assign crossing_gray[lane]      = gen_lane[lane].u_buffer.read_gray;
+        assign crossing_reset[lane]     = gen_lane[lane].u_buffer.read_side_reset;
+        assign lane_write_pointer[lane] = gen_lane[lane].u_buffer.write_binary;
+
+        // Count the writes that follow a cleared enable
+        always @(posedge lane_clk[lane]) begin
+            if (!lane_enable[lane] && write_enable[lane] && !lane_reset[lane]) disabled_writes[lane]++;
+        end
+    end
+
+    function automatic logic [5:0] gray_to_binary(logic [5:0] gray);
+        return gray ^ (gray >> 1) ^ (gray >> 2) ^ (gray >> 3) ^ (gray >> 4) ^ (gray >> 5);
+    endfunction
+
+    // A lane edge that samples the bus during a change can take any mix of old and new bits. A mix whose pointer
+    // is not between the two values was never held by the read side. If it sits exactly 32 entries behind the
+    // write pointer within the two lane edges it takes to pass the synchronizer, the write side sees a full
+    // buffer, so the receiver drops a sample, unlocks and flags an overflow.
+    function automatic int stray_captures(logic [5:0] old_code, logic [5:0] new_code);
+        logic [5:0] changed = old_code ^ new_code;
+        logic [5:0] start = gray_to_binary(old_code);
+        logic [5:0] span = gray_to_binary(new_code) - start;
+        int count = 0;
+        for (logic [5:0] subset = (changed - 6'd1) & changed; subset != 6'd0; subset = (subset - 6'd1) & changed) begin
+            if (gray_to_binary(old_code ^ subset) - start > span) count++;
+        end
+        return count;
+    endfunction
+
+    function automatic int full_capture(logic [5:0] old_code, logic [5:0] new_code, logic [5:0] lane_write);
+        logic [5:0] changed = old_code ^ new_code;
+        logic [5:0] ahead;
+        for (logic [5:0] subset = (changed - 6'd1) & changed; subset != 6'd0; subset = (subset - 6'd1) & changed) begin
+            ahead = 6'd32 - (lane_write - gray_to_binary(old_code ^ subset));
+            if (ahead <= 6'd2) return int'(old_code ^ subset);
+        end
+        return -1;
+    endfunction
+
+    int         gray_checked = 0;
+    int         gray_changes = 0;
+    int         gray_violations = 0;
+    string      first_violation = "none";
+    int         stray_changes = 0;
+    int         false_full_changes = 0;
+    string      first_false_full = "none";
+    int         deep_flushes = 0;
+    int         deep_unlocks = 0;
+    logic [5:0] last_gray [4] = '{default: 6'd0};
+    logic [3:0] last_reset = 4'hf;
+    logic [3:0] last_flush = 4'h0;
+    logic [3:0] last_locked = 4'h0;
+
+    always @(posedge core_clk) begin
+        logic [5:0] gray;
+        logic [5:0] entries;
+        int         mix;
+        for (int lane = 0; lane < 4; lane++) begin
+            gray = crossing_gray[lane];
+            entries = write_pointer[lane] - read_pointer[lane];
+
+            // Compare with the previous edge unless that edge loaded the reset value
+            if (!last_reset[lane]) begin
+                gray_checked++;
+                if (gray != last_gray[lane]) gray_changes++;
+                if ($countones(gray ^ last_gray[lane]) > 1) begin
+                    gray_violations++;
+                    errors++;
+                    $display("%0t: lane %0d read pointer Gray code %b to %b, %0d bits changed", $realtime, lane,
+                             last_gray[lane], gray, $countones(gray ^ last_gray[lane]));
+                    if (gray_violations == 1) begin
+                        first_violation = $sformatf("lane %0d at %0t, %b to %b", lane, $realtime, last_gray[lane], gray);
+                    end
+
+                    if (stray_captures(last_gray[lane], gray) != 0) stray_changes++;
+                    mix = full_capture(last_gray[lane], gray, lane_write_pointer[lane]);
+                    if (mix >= 0) begin
+                        false_full_changes++;
+                        if (false_full_changes == 1) begin
+                            first_false_full = $sformatf(
+                                "lane %0d at %0t, %b to %b, capture %b (pointer %0d) at write pointer %0d",
+                                lane, $realtime, last_gray[lane], gray, 6'(mix), gray_to_binary(6'(mix)),
+                                lane_write_pointer[lane]);
+                        end
+                    end
+                end
+            end
+
+            // Report the entries that a flush or a lock fall steps over
+            if (flush[lane] && !last_flush[lane] && buffer_locked[lane]) begin
+                $display("%0t: lane %0d flushed with %0d entries, read pointer %0d, write pointer %0d", $realtime,
+                         lane, entries, read_pointer[lane], write_pointer[lane]);
+                if (entries >= 6'd17) deep_flushes++;
+            end
+            if (!buffer_locked[lane] && last_locked[lane] && !crossing_reset[lane]) begin
+                $display("%0t: lane %0d unlocked in the core with %0d entries, read pointer %0d, write pointer %0d",
+                         $realtime, lane, entries, read_pointer[lane], write_pointer[lane]);
+                if (entries >= 6'd17) deep_unlocks++;
+            end
+
+            last_gray[lane] = gray;
+        end
+        last_reset = crossing_reset;
+        last_flush = flush;
+        last_locked = buffer_locked;
+    end
+
     // Sequence
     task automatic settle(real nanoseconds);
         #(nanoseconds * 1000.0);
@@ -451,6 +565,40 @@
             errors++;
         end
 
+        $display("RELEASE write, lane 0 twelve words ahead of the reference");
+        pulse_restart();
+        settle(10000);
+        expect_state("release write", 4'hf, 2'd2);
+
+        $display("lane 0 disabled during traffic");
+        @(posedge core_clk);
+        lane_enable <= 4'b1110;
+        settle(1000);
+        if (locked[0] || admitted[0] || buffer_locked[0]) begin
+            $display("lane 0 still locked while disabled");
+            errors++;
+        end
+        expect_state("lane 0 disabled", 4'b1110, 2'd2);
+        $display("lane 0 receiver writes after its enable cleared: %0d", disabled_writes[0]);
+        @(posedge core_clk);
+        lane_enable <= 4'hf;
+        settle(15000);
+        expect_state("lane 0 enabled", 4'hf, 2'd2);
+
+        $display("read pointer crossing: %0d edges checked, %0d changes, %0d with more than one bit",
+                 gray_checked, gray_changes, gray_violations);
+        $display("read pointer crossing: first change of more than one bit: %s", first_violation);
+        $display("read pointer crossing: %0d changes could be captured as a pointer never held, %0d as a full buffer",
+                 stray_changes, false_full_changes);
+        $display("read pointer crossing: first capture that shows a full buffer: %s", first_false_full);
+        $display("read pointer crossing: %0d flushes and %0d lock falls with 17 or more entries", deep_flushes,
+                 deep_unlocks);
+        if (deep_flushes == 0 || deep_unlocks == 0) begin
+            $display("no flush or lock fall stepped over 17 or more entries");
+            errors++;
+        end
+        if (gray_checked == 0) errors++;
+
         $display("restarts %0d, reference latency checks %0d, deskew errors %0d %0d %0d %0d, parity %0d, overflow %0d",
                  restart_count, latency_checked, deskew_count[0], deskew_count[1], deskew_count[2],
                  deskew_count[3], parity_count, overflow_count);
--- a/tests/xcheck/spc_xcheck_tb.sv
+++ b/tests/xcheck/spc_xcheck_tb.sv
@@ -48,11 +48,16 @@
     always #(CORE_NS / 2.0) core_clk = ~core_clk;
     always #(PCLK_NS / 2.0) pclk = ~pclk;
 
-    // Give each lane its own clock within the 100 ppm band
+    // Give each lane its own clock within the 100 ppm band, started after the first core reset
     localparam real LANE_NS [4] = '{3.1993, 3.1996, 3.1999, 3.2002};
 
+    bit lane_clocks_on = 1'b0;
+
     for (genvar n = 0; n < 4; n++) begin : gen_lane_clock
-        always #(LANE_NS[n] / 2.0) lane_clk[n] = ~lane_clk[n];
+        initial begin
+            wait (lane_clocks_on);
+            forever #(LANE_NS[n] / 2.0) lane_clk[n] = ~lane_clk[n];
+        end
     end
 
     spc #(.ENGINE_COUNT(ENGINE_COUNT)) dut (
@@ -244,8 +249,8 @@
     logic [31:0] data;
 
     initial begin
-        // Drive every input, with every reset asserted and the clocks running
-        $display("xcheck: asserting every reset with the clocks running");
+        // Drive every input, with every reset asserted, core_clk and pclk running and no lane clock
+        $display("xcheck: asserting every reset with core_clk and pclk running and the lane clocks stopped");
         core_rst_n = 1'b0;
         lane_rst_n = 4'd0;
         presetn = 1'b0;
@@ -268,11 +273,24 @@
         bus_check = 1'b1;
         $display("xcheck: %0.1f ns: checking pready, pslverr and prdata from pclk edge 4", $realtime);
 
-        // Release the resets one by one
+        // Release the bus and core resets while no lane clock runs
         #100;
         presetn = 1'b1;
         #37.3;
         core_rst_n = 1'b1;
+        $display("xcheck: %0.1f ns: presetn and core_rst_n released, lane clocks stopped", $realtime);
+        wait_core_ready();
+
+        // Require ERRORS to read 0, because the lane-side flops have never been clocked and no overflow happened
+        bus_read("ERRORS", ADDR_ERRORS, data);
+        if (data !== 32'd0) begin
+            report_error($sformatf("ERRORS reads %h before any lane clock ran, expected 0", data));
+        end
+
+        // Start the lane clocks and release the lane resets one by one
+        $display("xcheck: %0.1f ns: starting the lane clocks", $realtime);
+        lane_clocks_on = 1'b1;
+        #20;
         for (int n = 0; n < 4; n++) begin
             #(5.1 + n);
             lane_rst_n[n] = 1'b1;
