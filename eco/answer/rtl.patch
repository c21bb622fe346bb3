diff -ru base/rtl/top/apb_bridge.sv new/rtl/top/apb_bridge.sv
--- a/rtl/top/apb_bridge.sv
+++ b/rtl/top/apb_bridge.sv
@@ -116,9 +116,9 @@
     end
   end
 
-  // Take the held request into the core clock once req is seen. This gate and
-  // the answer gate also open in reset, which has no edge in two-state
-  // simulation when held from time zero.
+  // Take the held request into the core clock once req is seen. This gate also
+  // opens in reset, which has no edge in two-state simulation when held from
+  // time zero.
   scu_clock_gate u_gate_capture (
     .clk(core_clk),
     .enable(!core_rst_n || accept),
@@ -138,20 +138,17 @@
     end
   end
 
-  // Hold the answer until the next access
+  // Hold the answer until the next answer. The answer has no reset, so that a
+  // read that the APB side takes after rst_n falls still carries it.
   scu_clock_gate u_gate_answer (
     .clk(core_clk),
-    .enable(!core_rst_n || (busy && !acknowledge && response_valid)),
+    .enable(busy && !acknowledge && response_valid),
     .test_enable(test_enable),
     .gated_clk(answer_clk)
   );
 
-  always_ff @(posedge answer_clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
-      answer_data <= '0;
-    end else begin
-      answer_data <= response_data;
-    end
+  always_ff @(posedge answer_clk) begin
+    answer_data <= response_data;
   end
 
 endmodule
