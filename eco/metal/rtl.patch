diff -ru base/rtl/lane/slip_detect.sv new/rtl/lane/slip_detect.sv
--- a/rtl/lane/slip_detect.sv
+++ b/rtl/lane/slip_detect.sv
@@ -38,6 +38,7 @@
   logic [7:0]  better_minus_next;
   logic [7:0]  declare;
   logic [7:0]  declare_plus;
+  logic [7:0]  reported;
   logic        status_update;
   logic        status_clk;
 
@@ -171,13 +172,17 @@
     end
   end
 
+  // Report the slips of unmasked pins only. The run counters of a masked pin
+  // still restart at each declare, so a pin that is unmasked reports its next run.
+  assign reported = declare & ~fail_mask;
+
   // Lane events
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       evt_slip <= 1'b0;
       evt_fail <= 1'b0;
     end else begin
-      evt_slip <= |declare;
+      evt_slip <= |reported;
       evt_fail <= |capture_fail;
     end
   end
@@ -198,8 +203,8 @@
       slip_direction <= '0;
       fail_seen <= '0;
     end else begin
-      slip_seen <= (slip_seen & ~slip_clear) | declare;
-      slip_direction <= (slip_direction & ~declare) | declare_plus;
+      slip_seen <= (slip_seen & ~slip_clear) | reported;
+      slip_direction <= (slip_direction & ~reported) | (declare_plus & ~fail_mask);
       fail_seen <= (fail_seen & ~fail_clear) | capture_fail;
     end
   end
diff -ru base/rtl/top/apb_slave.sv new/rtl/top/apb_slave.sv
--- a/rtl/top/apb_slave.sv
+++ b/rtl/top/apb_slave.sv
@@ -20,6 +20,7 @@
 );
 
   localparam logic [15:0] ID_VALUE = 16'h4B53;
+  localparam logic [3:0]  REVISION = 4'd1;
 
   logic [10:0] lane_word;
   logic        aligned;
@@ -59,7 +60,7 @@
   assign abort = requesting && !answered && !core_ready;
   assign finish = answer || abort;
 
-  assign id_word = {ID_VALUE, 15'd0, core_ready};
+  assign id_word = {ID_VALUE, 4'd0, REVISION, 7'd0, core_ready};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru base/rtl/top/scu_regs.sv new/rtl/top/scu_regs.sv
--- a/rtl/top/scu_regs.sv
+++ b/rtl/top/scu_regs.sv
@@ -73,6 +73,7 @@
   logic        quiet_clk;
   logic        post_clk;
   logic [31:0] read_value;
+  logic        search_restarted;
 
   // Route the request: lanes, loop trace reads, or the top registers
   assign top_request = request_valid && !request_lane && !request_trace;
@@ -185,6 +186,15 @@
     end
   end
 
+  // Note whether each start abandoned a running search
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      search_restarted <= 1'b0;
+    end else if (search_start) begin
+      search_restarted <= search_busy;
+    end
+  end
+
   // Read the register map. Write-only registers and holes read 0.
   always_comb begin
     read_value = '0;
@@ -194,7 +204,7 @@
       ADDR_NOMINAL_PHASE: read_value[4:0] = nominal_phase;
       ADDR_SEARCH_COUNT: read_value[15:0] = search_count;
       ADDR_SEARCH_QUIET: read_value[15:0] = search_quiet;
-      ADDR_SEARCH_STATUS: read_value[20:0] = {search_run_length, 3'b000, search_loaded_phase, search_centre, 1'b0, search_failed, search_done, search_busy};
+      ADDR_SEARCH_STATUS: read_value[20:0] = {search_run_length, 3'b000, search_loaded_phase, search_centre, search_restarted, search_failed, search_done, search_busy};
       ADDR_PHASE: read_value[12:0] = accumulator;
       ADDR_INTEGRATOR: read_value[11:0] = integrator;
       ADDR_LOOP_STATUS: read_value[0] = range_event;
