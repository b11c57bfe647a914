diff -ruN a/rtl/spc.sv b/rtl/spc.sv
--- a/rtl/spc.sv	2026-12-21 22:19:34.000000000 +0000
+++ b/rtl/spc.sv	2026-12-21 22:20:45.210729341 +0000
@@ -83,6 +83,7 @@
     logic [11:0] frame_length;
     logic [6:0]  release_delay;
     logic        restart;
+    logic        hold;
 
     // Scheduler outputs
     logic        group_announce;
@@ -93,6 +94,7 @@
     logic [1:0]  sample_path;
     logic        sample_slot;
     logic [31:0] sample_data;
+    logic        sample_hold;
     logic [3:0]  locked;
     logic [3:0]  admitted;
     logic [1:0]  active_ref;
@@ -189,6 +191,7 @@
         .frame_length         (frame_length),
         .release_delay        (release_delay),
         .restart              (restart),
+        .hold                 (hold),
         .lane_locked          (locked_core),
         .lane_visible         (visible),
         .lane_arrival         (arrival),
@@ -209,6 +212,7 @@
         .sample_path          (sample_path),
         .sample_slot          (sample_slot),
         .sample_data          (sample_data),
+        .sample_hold          (sample_hold),
         .locked               (locked),
         .admitted             (admitted),
         .active_ref           (active_ref),
@@ -292,6 +296,7 @@
         .frame_length     (frame_length),
         .release_delay    (release_delay),
         .restart          (restart),
+        .hold             (hold),
         .engine_enable    (engine_enable),
         .mode_switch      (mode_switch),
         .clear_active     (clear_active),
@@ -331,6 +336,7 @@
             .sample_valid     (sample_valid),
             .sample_path      (sample_path),
             .sample_slot      (sample_slot),
+            .sample_hold      (sample_hold),
             .residual_i       (residual_i),
             .residual_q       (residual_q),
             .prediction_i     (prediction_i[e]),
diff -ruN a/rtl/spc_engine.sv b/rtl/spc_engine.sv
--- a/rtl/spc_engine.sv	2026-12-21 22:19:34.000000000 +0000
+++ b/rtl/spc_engine.sv	2026-12-21 22:20:45.205316820 +0000
@@ -21,6 +21,7 @@
     input  logic        sample_valid,
     input  logic [1:0]  sample_path,
     input  logic        sample_slot,
+    input  logic        sample_hold,
     input  logic [15:0] residual_i,
     input  logic [15:0] residual_q,
     output logic [17:0] prediction_i,
@@ -269,7 +270,7 @@
                 group_live[k] <= 1'b0;
             end
         end else begin
-            valid[3] <= output_enable;
+            valid[3] <= output_enable && !sample_hold;
             slot[3] <= sample_slot;
             for (int k = 4; k < 8; k++) begin
                 valid[k] <= valid[k - 1] && !mode_switch;
diff -ruN a/rtl/spc_registers.sv b/rtl/spc_registers.sv
--- a/rtl/spc_registers.sv	2026-12-21 22:19:34.000000000 +0000
+++ b/rtl/spc_registers.sv	2026-12-21 22:20:45.195661091 +0000
@@ -34,6 +34,7 @@
     output logic [11:0]             frame_length,
     output logic [6:0]              release_delay,
     output logic                    restart,
+    output logic                    hold,
 
     input  logic [ENGINE_COUNT-1:0] engine_enable,
     input  logic                    mode_switch,
@@ -145,6 +146,7 @@
     logic select_lanes;
     logic select_release;
     logic select_errors;
+    logic select_control;
     logic write_mode;
     logic use_table;
 
@@ -154,6 +156,7 @@
     assign select_lanes = access_register && access_address[2:0] == 3'd2;
     assign select_release = access_register && access_address[2:0] == 3'd3;
     assign select_errors = access_register && access_address[2:0] == 3'd5;
+    assign select_control = access_address == 10'd8;
     assign write_mode = busy & ~started & access_write & select_mode;
     assign use_table = access_table & ~(access_write & ~access_address[0]);
 
@@ -239,6 +242,7 @@
             errors <= 20'd0;
             group_count <= 32'd0;
             mode_group <= 32'd0;
+            hold <= 1'b0;
         end else begin
             restart <= 1'b0;
 
@@ -274,6 +278,13 @@
             if (group_announce) begin
                 group_count <= group_count + 32'd1;
             end
+
+            // Take HOLD one edge after the write, while its acknowledge is up
+            // The other registers take a write at the edge that raises the acknowledge. The access words stay
+            // until the next access starts, and that needs the acknowledge low again.
+            if (acknowledge && access_write && select_control) begin
+                hold <= access_data[0];
+            end
         end
     end
 
@@ -296,11 +307,12 @@
 
     always_comb begin
         case (access_address[2:0])
-            3'd0: register_data = {16'h5350, 8'h01, 4'(ENGINE_COUNT), 4'h4};
+            3'd0: register_data = {16'h5350, 8'h02, 4'(ENGINE_COUNT), 4'h4};
             3'd1: register_data = {23'd0, mode_loaded, 3'd0, mode_number};
             3'd2: register_data = {4'd0, frame_length, 10'd0, ref_lane, lane_enable};
             3'd3: register_data = {25'd0, release_value};
-            3'd4: register_data = {8'd0, enables_in_force, 4'd0, clear_active, running, active_ref, admitted, locked};
+            3'd4: register_data = {8'd0, enables_in_force, 3'd0, hold, clear_active, running, active_ref, admitted,
+                                   locked};
             3'd5: register_data = {12'd0, errors};
             3'd6: register_data = group_count;
             default: register_data = mode_group;
@@ -311,11 +323,13 @@
     // These flops have no reset, so a core reset during the acknowledge does not change what the bus side reads.
     always_ff @(posedge clk) begin
         if (finish) begin
-            response_error <= ~access_table & ~access_register;
-            if (access_write || !(access_table || access_register)) begin
+            response_error <= ~access_table & ~access_register & ~select_control;
+            if (access_write || !(access_table || access_register || select_control)) begin
                 response_data <= 32'd0;
             end else if (access_table) begin
                 response_data <= access_address[0] ? table_read_data[63:32] : table_read_data[31:0];
+            end else if (select_control) begin
+                response_data <= {31'd0, hold};
             end else begin
                 response_data <= register_data;
             end
diff -ruN a/rtl/spc_scheduler.sv b/rtl/spc_scheduler.sv
--- a/rtl/spc_scheduler.sv	2026-12-21 22:19:34.000000000 +0000
+++ b/rtl/spc_scheduler.sv	2026-12-21 22:20:45.199406856 +0000
@@ -9,6 +9,7 @@
     input  logic [11:0]      frame_length,
     input  logic [6:0]       release_delay,
     input  logic             restart,
+    input  logic             hold,
 
     input  logic [3:0]       lane_locked,
     input  logic [3:0]       lane_visible,
@@ -31,6 +32,7 @@
     output logic [1:0]       sample_path,
     output logic             sample_slot,
     output logic [31:0]      sample_data,
+    output logic             sample_hold,
 
     output logic [3:0]       locked,
     output logic [3:0]       admitted,
@@ -92,6 +94,7 @@
     logic             release_first;
     logic [3:0]       admit;
     logic             slot_group_first;
+    logic             slot_hold;
 
     logic [3:0]       slot_due;
     logic [3:0]       slot_taken;
@@ -344,6 +347,15 @@
         slot_group_first <= group_first;
     end
 
+    // Sample the hold level at the NCO step, cycle -1 of the first slot
+    always_ff @(posedge core_clk) begin
+        if (reset) begin
+            slot_hold <= 1'b0;
+        end else if (group_announce) begin
+            slot_hold <= hold;
+        end
+    end
+
     // Lanes
     for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
         assign slot_due[lane] = pre_valid && pre_path == lane;
@@ -378,12 +390,14 @@
         .slot_path        (slot_path),
         .slot_frame       (slot_frame),
         .slot_group_first (slot_group_first),
+        .slot_hold        (slot_hold),
         .slot_taken       (|slot_taken),
         .lane_read_data   (lane_read_data),
         .sample_valid     (sample_valid),
         .sample_path      (sample_path),
         .sample_slot      (sample_slot),
         .sample_data      (sample_data),
+        .sample_hold      (sample_hold),
         .check_fail       (check_fail),
         .parity_error     (parity_error),
         .draining         (draining)
diff -ruN a/rtl/spc_scheduler_unpack.sv b/rtl/spc_scheduler_unpack.sv
--- a/rtl/spc_scheduler_unpack.sv	2026-12-21 22:19:34.000000000 +0000
+++ b/rtl/spc_scheduler_unpack.sv	2026-12-21 22:20:45.204186880 +0000
@@ -7,12 +7,14 @@
     input  logic [1:0]      slot_path,
     input  logic [11:0]     slot_frame,
     input  logic            slot_group_first,
+    input  logic            slot_hold,
     input  logic            slot_taken,
     input  logic [3:0][45:0] lane_read_data,
     output logic            sample_valid,
     output logic [1:0]      sample_path,
     output logic            sample_slot,
     output logic [31:0]     sample_data,
+    output logic            sample_hold,
     output logic [3:0]      check_fail,
     output logic [3:0]      parity_error,
     output logic            draining
@@ -23,12 +25,14 @@
     logic [11:0] read_frame;
     logic        read_first;
     logic        read_taken;
+    logic        read_hold;
 
     logic        word_valid;
     logic [1:0]  word_path;
     logic [11:0] word_frame;
     logic        word_first;
     logic        word_taken;
+    logic        word_hold;
     logic [45:0] word;
 
     logic        identity_ok;
@@ -50,6 +54,7 @@
         read_path  <= slot_path;
         read_frame <= slot_frame;
         read_first <= slot_group_first;
+        read_hold  <= slot_hold;
     end
 
     // Cycle 1, word registered
@@ -67,6 +72,7 @@
         word_path  <= read_path;
         word_frame <= read_frame;
         word_first <= read_first;
+        word_hold  <= read_hold;
         word       <= lane_read_data[read_path];
     end
 
@@ -93,6 +99,11 @@
         end
     end
 
+    // Carry the hold level of the group to the engines, cycle 2
+    always_ff @(posedge core_clk) begin
+        sample_hold <= word_hold;
+    end
+
     assign draining = read_valid || word_valid;
 
 endmodule
