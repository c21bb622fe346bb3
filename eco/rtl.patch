--- a/rtl/lane/lane_regs.sv
+++ b/rtl/lane/lane_regs.sv
@@ -16,6 +16,7 @@
   output logic [7:0]      slip_run,
   output logic [7:0]      slip_clear,
   output logic [7:0]      fail_clear,
+  output logic [7:0]      fail_mask,
   output logic [7:0]      limit_clear,
   output logic [7:0]      offset_load,
   output logic [5:0]      offset_value,
@@ -39,6 +40,7 @@
   localparam logic [10:0] ADDR_FAIL_STATUS = 11'h004;
   localparam logic [10:0] ADDR_OFFSET_LIMIT = 11'h005;
   localparam logic [10:0] ADDR_TRACE_POINTER = 11'h006;
+  localparam logic [10:0] ADDR_FAIL_MASK = 11'h007;
   localparam logic [10:0] ADDR_PIN_OFFSET = 11'h010;
 
   logic        request_valid;
@@ -134,6 +136,15 @@
     end
   end
 
+  // Load the fail mask. It has no clock gate, so that its flops join the tree's existing leaves.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fail_mask <= '0;
+    end else if (write_strobe && request_addr == ADDR_FAIL_MASK) begin
+      fail_mask <= request_wdata;
+    end
+  end
+
   // Take a zero threshold or run as one
   assign track_enable = lane_ctrl[0];
   assign slip_enable = lane_ctrl[1];
@@ -151,6 +162,7 @@
       ADDR_FAIL_STATUS: read_value[7:0] = fail_seen;
       ADDR_OFFSET_LIMIT: read_value[7:0] = offset_limit;
       ADDR_TRACE_POINTER: read_value[8:0] = {trace_frozen, trace_pointer};
+      ADDR_FAIL_MASK: read_value[7:0] = fail_mask;
       default: begin
         if (request_addr[10:3] == ADDR_PIN_OFFSET[10:3]) begin
           read_value[5:0] = pin_offset[request_addr[2:0]];
--- a/rtl/lane/scu_lane.sv
+++ b/rtl/lane/scu_lane.sv
@@ -42,6 +42,7 @@
   logic [7:0]  slip_run;
   logic [7:0]  slip_clear;
   logic [7:0]  fail_clear;
+  logic [7:0]  fail_mask;
   logic [7:0]  limit_clear;
   logic [7:0]  offset_load;
   logic [5:0]  offset_value;
@@ -168,6 +169,7 @@
     .slip_run(slip_run),
     .slip_clear(slip_clear),
     .fail_clear(fail_clear),
+    .fail_mask(fail_mask),
     .capture_data(capture_data),
     .capture_fail(capture_fail),
     .evt_slip(evt_slip),
@@ -208,6 +210,7 @@
     .slip_run(slip_run),
     .slip_clear(slip_clear),
     .fail_clear(fail_clear),
+    .fail_mask(fail_mask),
     .limit_clear(limit_clear),
     .offset_load(offset_load),
     .offset_value(offset_value),
--- a/rtl/lane/slip_detect.sv
+++ b/rtl/lane/slip_detect.sv
@@ -11,6 +11,7 @@
   input  logic [7:0]  slip_run,
   input  logic [7:0]  slip_clear,
   input  logic [7:0]  fail_clear,
+  input  logic [7:0]  fail_mask,
   output logic [31:0] capture_data,
   output logic [7:0]  capture_fail,
   output logic        evt_slip,
@@ -107,7 +108,7 @@
     end else begin
       captured_north <= captured;
       capture_data <= captured_north;
-      capture_fail <= mismatch & {8{valid_now}};
+      capture_fail <= mismatch & ~fail_mask & {8{valid_now}};
       better_plus <= better_plus_next;
       better_minus <= better_minus_next;
     end
--- a/rtl/top/apb_slave.sv
+++ b/rtl/top/apb_slave.sv
@@ -41,7 +41,7 @@
   assign id_target = aligned && paddr[15:2] == '0;
   assign top_target = aligned && paddr[15:7] == '0 && paddr[6:2] != 5'h00 && paddr[6:2] != 5'h0F;
   assign trace_target = aligned && paddr[15:11] == 5'b00010;
-  assign lane_target = aligned && paddr[15] && (lane_word <= 11'h006 || lane_word[10:3] == 8'h02 || lane_word[10]);
+  assign lane_target = aligned && paddr[15] && (lane_word <= 11'h007 || lane_word[10:3] == 8'h02 || lane_word[10]);
   assign core_target = top_target || trace_target || lane_target;
 
   // Start a core request as soon as the transfer is seen, once the core side is idle
