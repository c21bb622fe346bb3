diff -ru base/verif/mutants/mutate.py new/verif/mutants/mutate.py
--- a/verif/mutants/mutate.py
+++ b/verif/mutants/mutate.py
@@ -53,8 +53,8 @@
         "    request_addr <= reg_req_addr;\n"
         "  end\n")]),
     "scu12": ("rtl/top/apb_bridge.sv", "apb_bridge", [(
-        "    .enable(!core_rst_n || (busy && !acknowledge && response_valid)),\n",
-        "    .enable(!core_rst_n || (busy && 1'b1 && response_valid)),\n")]),
+        "    .enable(busy && !acknowledge && response_valid),\n",
+        "    .enable(busy && 1'b1 && response_valid),\n")]),
     "scu23": ("rtl/top/strobe_capture.sv", "strobe_capture", [(
         "  always_ff @(posedge clk or negedge rst_n) begin\n"
         "    if (!rst_n) begin\n"
diff -ru base/verif/mutants/proof_bridge_hold_gate.sv new/verif/mutants/proof_bridge_hold_gate.sv
--- a/verif/mutants/proof_bridge_hold_gate.sv
+++ b/verif/mutants/proof_bridge_hold_gate.sv
@@ -95,6 +95,7 @@
       assume (u_mutant_bridge.held_write == u_gold_bridge.held_write);
       assume (u_mutant_bridge.held_address == u_gold_bridge.held_address);
       assume (u_mutant_bridge.held_wdata == u_gold_bridge.held_wdata);
+      assume (u_mutant_bridge.answer_data == u_gold_bridge.answer_data);
     end
 
   // Claim: the bridge with the mutant answers and requests as designed in every step
diff -ru base/verif/mutants/proof_bridge_request_address.sv new/verif/mutants/proof_bridge_request_address.sv
--- a/verif/mutants/proof_bridge_request_address.sv
+++ b/verif/mutants/proof_bridge_request_address.sv
@@ -237,6 +237,7 @@
       assume (u_mutant_bridge.held_write == u_gold_bridge.held_write);
       assume (u_mutant_bridge.held_address == u_gold_bridge.held_address);
       assume (u_mutant_bridge.held_wdata == u_gold_bridge.held_wdata);
+      assume (u_mutant_bridge.answer_data == u_gold_bridge.answer_data);
       assume (u_mutant_bridge.requesting == u_gold_bridge.requesting);
       assume (u_mutant_bridge.answered == u_gold_bridge.answered);
       assume (u_mutant_bridge.busy_seen == u_gold_bridge.busy_seen);
diff -ru base/verif/mutants/proof_scu12.sv new/verif/mutants/proof_scu12.sv
--- a/verif/mutants/proof_scu12.sv
+++ b/verif/mutants/proof_scu12.sv
@@ -165,6 +165,7 @@
       assume (u_mutant_bridge.held_write == u_apb_bridge.held_write);
       assume (u_mutant_bridge.held_address == u_apb_bridge.held_address);
       assume (u_mutant_bridge.held_wdata == u_apb_bridge.held_wdata);
+      assume (u_mutant_bridge.answer_data == u_apb_bridge.answer_data);
       assume (u_mutant_bridge.u_gate_hold.u_cell.enable_latched == u_apb_bridge.u_gate_hold.u_cell.enable_latched);
       assume (u_mutant_bridge.u_gate_capture.u_cell.enable_latched == u_apb_bridge.u_gate_capture.u_cell.enable_latched);
       assume (u_mutant_bridge.u_gate_answer.u_cell.enable_latched == u_apb_bridge.u_gate_answer.u_cell.enable_latched);
