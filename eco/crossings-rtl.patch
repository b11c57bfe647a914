--- a/rtl/spc_elastic_buffer.sv
+++ b/rtl/spc_elastic_buffer.sv
@@ -54,6 +54,9 @@
     logic [5:0] previous_write;
     logic [6:0] idle_cycles;
     logic [5:0] read_next;
+    logic       overflow_core;
+    logic [5:0] cross_pointer;
+    logic [5:0] cross_next;
 
     // Write side
     always_ff @(posedge lane_clk) begin
@@ -99,7 +102,7 @@
     spc_sync #(.WIDTH(3)) u_level_sync (
         .clk (core_clk),
         .d   ({write_ready, lane_locked, lane_overflow}),
-        .q   ({ready_core, locked_core, overflow})
+        .q   ({ready_core, locked_core, overflow_core})
     );
 
     // Hold the read side until the lane side has been through its own reset, so a stopped lane clock leaves
@@ -109,6 +112,10 @@
         read_side_reset <= read_reset || !ready_core || !lane_seen;
     end
 
+    // The overflow level reads 0 while the read side is in reset, so a level left high from before a core reset
+    // or a stopped lane clock gives no event once the core is out of reset
+    assign overflow = overflow_core && !read_side_reset;
+
     // Visibility and occupancy
     assign write_pointer = to_binary(write_gray_core);
     assign occupancy     = write_pointer - read_pointer;
@@ -151,13 +158,20 @@
         end
     end
 
+    // The pointer that crosses to the lane side follows the read pointer one entry per core cycle, so that its
+    // Gray code changes by one bit at a time even when a flush moves the read pointer by many entries. It lags
+    // only after such a step, and a read pointer seen late only makes the write side see the buffer fuller.
+    assign cross_next = cross_pointer == read_next ? cross_pointer : cross_pointer + 6'd1;
+
     always_ff @(posedge core_clk) begin
         if (read_side_reset) begin
-            read_pointer <= 6'd0;
-            read_gray    <= 6'd0;
+            read_pointer  <= 6'd0;
+            cross_pointer <= 6'd0;
+            read_gray     <= 6'd0;
         end else begin
-            read_pointer <= read_next;
-            read_gray    <= to_gray(read_next);
+            read_pointer  <= read_next;
+            cross_pointer <= cross_next;
+            read_gray     <= to_gray(cross_next);
         end
     end
 
