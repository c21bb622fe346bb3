--- a/verif/mutants/mutate.py
+++ b/verif/mutants/mutate.py
@@ -16,7 +16,8 @@
         "      ADDR_SLIP_STATUS: read_value[15:0] = {slip_direction, slip_seen};\n"
         "      ADDR_FAIL_STATUS: read_value[7:0] = fail_seen;\n"
         "      ADDR_OFFSET_LIMIT: read_value[7:0] = offset_limit;\n"
-        "      ADDR_TRACE_POINTER: read_value[8:0] = {trace_frozen, trace_pointer};\n",
+        "      ADDR_TRACE_POINTER: read_value[8:0] = {trace_frozen, trace_pointer};\n"
+        "      ADDR_FAIL_MASK: read_value[7:0] = fail_mask;\n",
         "    case (1'b1)\n"
         "      request_addr == ADDR_LANE_CTRL: read_value[1:0] = lane_ctrl;\n"
         "      request_addr == ADDR_DESKEW_THRESHOLD: read_value[6:0] = threshold_field;\n"
@@ -24,7 +25,8 @@
         "      request_addr == ADDR_SLIP_STATUS: read_value[15:0] = {slip_direction, slip_seen};\n"
         "      request_addr == ADDR_FAIL_STATUS: read_value[7:0] = fail_seen;\n"
         "      {request_addr[10], 1'b0, request_addr[8:0]} == ADDR_OFFSET_LIMIT: read_value[7:0] = offset_limit;\n"
-        "      request_addr == ADDR_TRACE_POINTER: read_value[8:0] = {trace_frozen, trace_pointer};\n")]),
+        "      request_addr == ADDR_TRACE_POINTER: read_value[8:0] = {trace_frozen, trace_pointer};\n"
+        "      request_addr == ADDR_FAIL_MASK: read_value[7:0] = fail_mask;\n")]),
     "lane33": ("rtl/lane/lane_regs.sv", "lane_regs", [(
         "  always_ff @(posedge request_clk or negedge rst_n) begin\n"
         "    if (!rst_n) begin\n"
--- a/verif/mutants/proof_bus.sv
+++ b/verif/mutants/proof_bus.sv
@@ -90,7 +90,7 @@
     .reg_rsp_valid(reg_rsp_valid), .reg_rsp_rdata(reg_rsp_rdata));
 
   function automatic logic named(logic [10:0] word);
-    return word <= 11'h006 || word[10:3] == 8'h02 || word[10];
+    return word <= 11'h007 || word[10:3] == 8'h02 || word[10];
   endfunction
 
   function automatic logic named_register(logic [13:0] address);
--- a/verif/mutants/proof_lane16.sv
+++ b/verif/mutants/proof_lane16.sv
@@ -28,7 +28,7 @@
 
   // The lane bus carries only the words that the lane register map names (see proof_bus)
   function automatic logic named(logic [10:0] word);
-    return word <= 11'h006 || word[10:3] == 8'h02 || word[10];
+    return word <= 11'h007 || word[10:3] == 8'h02 || word[10];
   endfunction
 
   always_comb if (reg_req_valid) assume (named(reg_req_addr));
@@ -44,8 +44,8 @@
     .reg_rsp_rdata(regs_gold[32:1]), .track_enable(regs_gold[33]), .slip_enable(regs_gold[34]),
     .deskew_threshold(regs_gold[41:35]), .slip_run(regs_gold[49:42]), .slip_clear(regs_gold[57:50]),
     .fail_clear(regs_gold[65:58]), .limit_clear(regs_gold[73:66]), .offset_load(regs_gold[81:74]),
-    .offset_value(regs_gold[87:82]), .pin_offset(pin_offset), .slip_seen(slip_seen),
-    .slip_direction(slip_direction), .fail_seen(fail_seen), .offset_limit(offset_limit),
+    .offset_value(regs_gold[87:82]), .fail_mask(regs_gold[95:88]), .pin_offset(pin_offset),
+    .slip_seen(slip_seen), .slip_direction(slip_direction), .fail_seen(fail_seen), .offset_limit(offset_limit),
     .trace_pointer(trace_pointer), .trace_frozen(trace_frozen), .trace_read_start(start_gold),
     .trace_read_address(address_gold), .trace_read_done(trace_read_done), .trace_read_data(trace_read_data));
   lane_regs_mutant u_mutant_regs (
@@ -54,12 +54,12 @@
     .reg_rsp_rdata(regs_mutant[32:1]), .track_enable(regs_mutant[33]), .slip_enable(regs_mutant[34]),
     .deskew_threshold(regs_mutant[41:35]), .slip_run(regs_mutant[49:42]), .slip_clear(regs_mutant[57:50]),
     .fail_clear(regs_mutant[65:58]), .limit_clear(regs_mutant[73:66]), .offset_load(regs_mutant[81:74]),
-    .offset_value(regs_mutant[87:82]), .pin_offset(pin_offset), .slip_seen(slip_seen),
-    .slip_direction(slip_direction), .fail_seen(fail_seen), .offset_limit(offset_limit),
+    .offset_value(regs_mutant[87:82]), .fail_mask(regs_mutant[95:88]), .pin_offset(pin_offset),
+    .slip_seen(slip_seen), .slip_direction(slip_direction), .fail_seen(fail_seen), .offset_limit(offset_limit),
     .trace_pointer(trace_pointer), .trace_frozen(trace_frozen), .trace_read_start(start_mutant),
     .trace_read_address(address_mutant), .trace_read_done(trace_read_done), .trace_read_data(trace_read_data));
-  assign regs_gold[111:88] = '0;
-  assign regs_mutant[111:88] = '0;
+  assign regs_gold[111:96] = '0;
+  assign regs_mutant[111:96] = '0;
 
   // Claim: every output of the register block is the same in every step
   always_comb begin
--- a/verif/mutants/proof_lane33.sv
+++ b/verif/mutants/proof_lane33.sv
@@ -40,8 +40,8 @@
     .reg_rsp_rdata(regs_gold[32:1]), .track_enable(regs_gold[33]), .slip_enable(regs_gold[34]),
     .deskew_threshold(regs_gold[41:35]), .slip_run(regs_gold[49:42]), .slip_clear(regs_gold[57:50]),
     .fail_clear(regs_gold[65:58]), .limit_clear(regs_gold[73:66]), .offset_load(regs_gold[81:74]),
-    .offset_value(regs_gold[87:82]), .pin_offset(pin_offset), .slip_seen(slip_seen),
-    .slip_direction(slip_direction), .fail_seen(fail_seen), .offset_limit(offset_limit),
+    .offset_value(regs_gold[87:82]), .fail_mask(regs_gold[95:88]), .pin_offset(pin_offset),
+    .slip_seen(slip_seen), .slip_direction(slip_direction), .fail_seen(fail_seen), .offset_limit(offset_limit),
     .trace_pointer(pointer_gold), .trace_frozen(frozen_gold), .trace_read_start(start_gold),
     .trace_read_address(address_gold), .trace_read_done(done_gold), .trace_read_data(data_gold));
   lane_regs_mutant u_mutant_regs (
@@ -50,12 +50,12 @@
     .reg_rsp_rdata(regs_mutant[32:1]), .track_enable(regs_mutant[33]), .slip_enable(regs_mutant[34]),
     .deskew_threshold(regs_mutant[41:35]), .slip_run(regs_mutant[49:42]), .slip_clear(regs_mutant[57:50]),
     .fail_clear(regs_mutant[65:58]), .limit_clear(regs_mutant[73:66]), .offset_load(regs_mutant[81:74]),
-    .offset_value(regs_mutant[87:82]), .pin_offset(pin_offset), .slip_seen(slip_seen),
-    .slip_direction(slip_direction), .fail_seen(fail_seen), .offset_limit(offset_limit),
+    .offset_value(regs_mutant[87:82]), .fail_mask(regs_mutant[95:88]), .pin_offset(pin_offset),
+    .slip_seen(slip_seen), .slip_direction(slip_direction), .fail_seen(fail_seen), .offset_limit(offset_limit),
     .trace_pointer(pointer_mutant), .trace_frozen(frozen_mutant), .trace_read_start(start_mutant),
     .trace_read_address(address_mutant), .trace_read_done(done_mutant), .trace_read_data(data_mutant));
-  assign regs_gold[111:88] = '0;
-  assign regs_mutant[111:88] = '0;
+  assign regs_gold[111:96] = '0;
+  assign regs_mutant[111:96] = '0;
 
   lane_trace u_gold_trace (
     .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .capture_data(capture_data), .edge_fields(edge_fields),
--- a/verif/mutants/proof_lane_bus.sv
+++ b/verif/mutants/proof_lane_bus.sv
@@ -38,7 +38,7 @@
   lane_regs u_regs (
     .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .reg_req_valid(reg_req_valid), .reg_req_write(reg_req_write),
     .reg_req_addr(reg_req_addr), .reg_req_wdata(reg_req_wdata), .reg_rsp_valid(reg_rsp_valid),
-    .reg_rsp_rdata(reg_rsp_rdata), .track_enable(), .slip_enable(), .deskew_threshold(), .slip_run(),
+    .reg_rsp_rdata(reg_rsp_rdata), .track_enable(), .slip_enable(), .deskew_threshold(), .slip_run(), .fail_mask(),
     .slip_clear(), .fail_clear(), .limit_clear(), .offset_load(), .offset_value(), .pin_offset(pin_offset),
     .slip_seen(slip_seen), .slip_direction(slip_direction), .fail_seen(fail_seen), .offset_limit(offset_limit),
     .trace_pointer(pointer), .trace_frozen(frozen), .trace_read_start(start), .trace_read_address(address),
--- a/verif/mutants/proof_lane92.sv
+++ b/verif/mutants/proof_lane92.sv
@@ -47,8 +47,8 @@
     .reg_rsp_rdata(regs_gold[32:1]), .track_enable(regs_gold[33]), .slip_enable(regs_gold[34]),
     .deskew_threshold(regs_gold[41:35]), .slip_run(regs_gold[49:42]), .slip_clear(regs_gold[57:50]),
     .fail_clear(regs_gold[65:58]), .limit_clear(regs_gold[73:66]), .offset_load(regs_gold[81:74]),
-    .offset_value(regs_gold[87:82]), .pin_offset(pin_offset), .slip_seen(slip_seen),
-    .slip_direction(slip_direction), .fail_seen(fail_seen), .offset_limit(offset_limit),
+    .offset_value(regs_gold[87:82]), .fail_mask(regs_gold[95:88]), .pin_offset(pin_offset),
+    .slip_seen(slip_seen), .slip_direction(slip_direction), .fail_seen(fail_seen), .offset_limit(offset_limit),
     .trace_pointer(pointer_gold), .trace_frozen(frozen_gold), .trace_read_start(start_gold),
     .trace_read_address(address_gold), .trace_read_done(done_gold), .trace_read_data(data_gold));
   lane_regs_mutant u_mutant_regs (
@@ -57,12 +57,12 @@
     .reg_rsp_rdata(regs_mutant[32:1]), .track_enable(regs_mutant[33]), .slip_enable(regs_mutant[34]),
     .deskew_threshold(regs_mutant[41:35]), .slip_run(regs_mutant[49:42]), .slip_clear(regs_mutant[57:50]),
     .fail_clear(regs_mutant[65:58]), .limit_clear(regs_mutant[73:66]), .offset_load(regs_mutant[81:74]),
-    .offset_value(regs_mutant[87:82]), .pin_offset(pin_offset), .slip_seen(slip_seen),
-    .slip_direction(slip_direction), .fail_seen(fail_seen), .offset_limit(offset_limit),
+    .offset_value(regs_mutant[87:82]), .fail_mask(regs_mutant[95:88]), .pin_offset(pin_offset),
+    .slip_seen(slip_seen), .slip_direction(slip_direction), .fail_seen(fail_seen), .offset_limit(offset_limit),
     .trace_pointer(pointer_mutant), .trace_frozen(frozen_mutant), .trace_read_start(start_mutant),
     .trace_read_address(address_mutant), .trace_read_done(done_mutant), .trace_read_data(data_mutant));
-  assign regs_gold[111:88] = '0;
-  assign regs_mutant[111:88] = '0;
+  assign regs_gold[111:96] = '0;
+  assign regs_mutant[111:96] = '0;
 
   lane_trace u_gold_trace (
     .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .capture_data(capture_data), .edge_fields(edge_fields),
