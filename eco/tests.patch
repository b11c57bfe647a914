diff -ruN a/tests/unit/spc_engine_tb.sv b/tests/unit/spc_engine_tb.sv
--- a/tests/unit/spc_engine_tb.sv	2026-12-21 23:39:07.313428664 +0000
+++ b/tests/unit/spc_engine_tb.sv	2026-12-21 23:39:07.346645641 +0000
@@ -25,6 +25,7 @@
     logic        sample_valid = 1'b0;
     logic [1:0]  sample_path = 2'd0;
     logic        sample_slot = 1'b0;
+    logic        sample_hold = 1'b0;
     logic [15:0] residual_i = 16'd0;
     logic [15:0] residual_q = 16'd0;
     logic [17:0] prediction_i;
diff -ruN a/tests/unit/spc_registers_tb.sv b/tests/unit/spc_registers_tb.sv
--- a/tests/unit/spc_registers_tb.sv	2026-12-21 23:39:07.313535555 +0000
+++ b/tests/unit/spc_registers_tb.sv	2026-12-21 23:39:07.359213972 +0000
@@ -270,7 +270,7 @@
 
         $display("registers: identity and reset values");
         access(1'b0, 12'h000, 32'd0, data, error, wait_states);
-        if (data !== 32'h5350_0164 || error) begin
+        if (data !== 32'h5350_0264 || error) begin
             fail($sformatf("ID read %h", data));
         end
         if (wait_states < 2 || wait_states > 5) begin
@@ -329,7 +329,7 @@
         check_register(12'h014, 32'h0000_0000);
 
         $display("registers: reserved addresses");
-        access(1'b0, 12'h020, 32'd0, data, error, wait_states);
+        access(1'b0, 12'h028, 32'd0, data, error, wait_states);
         if (!error || data !== 32'd0) begin
             fail("reserved read");
         end
@@ -422,7 +422,7 @@
             fail("access cut by core reset ended without an error");
         end
         #(6 * BUS_PERIOD);
-        check_register(12'h000, 32'h5350_0164);
+        check_register(12'h000, 32'h5350_0264);
 
         $display("registers: bus reset during accesses");
         release_value = 32'h0000_0064;
diff -ruN a/tests/xcheck/spc_xcheck_tb.sv b/tests/xcheck/spc_xcheck_tb.sv
--- a/tests/xcheck/spc_xcheck_tb.sv	2026-12-21 23:39:07.313699953 +0000
+++ b/tests/xcheck/spc_xcheck_tb.sv	2026-12-21 23:39:07.330761882 +0000
@@ -227,7 +227,7 @@
 
         $display("xcheck: reading registers %s", step);
         bus_read("ID", ADDR_ID, data);
-        if (data !== {16'h5350, 8'h01, 4'(ENGINE_COUNT), 4'h4}) begin
+        if (data !== {16'h5350, 8'h02, 4'(ENGINE_COUNT), 4'h4}) begin
             report_error($sformatf("ID reads %h", data));
         end
         bus_read("STATUS", ADDR_STATUS, data);
