--- a/model/scu_model.sv
+++ b/model/scu_model.sv
@@ -45,6 +45,9 @@
     bit [7:0]  slip_run;
     bit [7:0]  slip_seen, slip_dir, fail_seen, offset_limit;
     bit        ambiguous;
+    bit [7:0]  fail_mask;
+    bit        mask_request, mask_load;
+    bit [7:0]  mask_request_data, mask_load_data;
   } lane_t;
 
   typedef struct {
@@ -226,6 +229,11 @@
       l.fail_seen = '0;
       l.offset_limit = '0;
       l.ambiguous = 0;
+      l.fail_mask = '0;
+      l.mask_request = 0;
+      l.mask_load = 0;
+      l.mask_request_data = '0;
+      l.mask_load_data = '0;
       s.lane[n] = l;
     endfunction
 
@@ -495,6 +503,13 @@
       x.phase_in = s.top.corridor;
       x.phase_pin = l.phase_in;
       x.evt_slip = 0;
+
+      // fail mask: the request is taken at edge E and the mask loads at E+1
+      x.mask_request = 0;
+      x.mask_load = l.mask_request;
+      x.mask_load_data = l.mask_request_data;
+      if (l.mask_load) x.fail_mask = l.mask_load_data;
+
       for (int q = 0; q < 8; q++) begin
         int p = 8 * n + q;
         int b = l.phase_pin + l.offset[q];
@@ -511,7 +526,7 @@
         x.early[q] = early;
         x.late[q] = late;
         x.bits4[q] = l.bits3[q];
-        x.fail4[q] = l.val3 && (l.bits3[q] != l.exp3[4*q +: 4]);
+        x.fail4[q] = l.val3 && (l.bits3[q] != l.exp3[4*q +: 4]) && !l.fail_mask[q];
 
         // deskew tracker
         if (!l.ctrl[0]) x.votes[q] = 0;
@@ -717,7 +732,7 @@
       if (addr >= 16'h1000 && addr <= 16'h17FC) return 2;
       if (addr[15]) begin
         int word = addr[12:2];
-        if (word <= 6) return 2;
+        if (word <= 7) return 2;
         if (word >= 'h10 && word <= 'h17) return 2;
         if (word >= 'h400) return 2;
       end
@@ -779,6 +794,7 @@
             if (!trace_valid) dc = '1;
             return {c.frozen, 8'(c.ptr)};
           end
+          7: return l.fail_mask;
           default: return 0;
         endcase
       end
@@ -814,6 +830,13 @@
       endcase
     endfunction
 
+    // A FAIL_MASK write that lane n takes at the next edge. The mask loads from the lane bus and not
+    // through write(), because its load edge is exact and the APB transfer does not show it.
+    function void lane_request(int n, bit [7:0] data);
+      s.lane[n].mask_request = 1;
+      s.lane[n].mask_request_data = data;
+    endfunction
+
     function void write(bit [15:0] addr, bit [31:0] data);
       if (decode(addr) != 2) return;
       if (addr[15]) begin
--- a/tb/keatite_scu_tb.sv
+++ b/tb/keatite_scu_tb.sv
@@ -33,6 +33,31 @@
 
   keatite_scu dut (.*);
 
+  // Lane ports, which stand on the lane's netlist as well
+  wire [3:0]  lane_req_valid = {dut.u_lane3.reg_req_valid, dut.u_lane2.reg_req_valid, dut.u_lane1.reg_req_valid,
+                                dut.u_lane0.reg_req_valid};
+  wire [3:0]  lane_req_write = {dut.u_lane3.reg_req_write, dut.u_lane2.reg_req_write, dut.u_lane1.reg_req_write,
+                                dut.u_lane0.reg_req_write};
+  wire [3:0]  lane_rsp_valid = {dut.u_lane3.reg_rsp_valid, dut.u_lane2.reg_rsp_valid, dut.u_lane1.reg_rsp_valid,
+                                dut.u_lane0.reg_rsp_valid};
+  wire [3:0]  lane_evt_fail = {dut.u_lane3.evt_fail, dut.u_lane2.evt_fail, dut.u_lane1.evt_fail, dut.u_lane0.evt_fail};
+  wire [10:0] lane_req_addr [4];
+  wire [31:0] lane_req_wdata [4];
+  wire [7:0]  lane_fail [4];
+
+  assign lane_req_addr[0] = dut.u_lane0.reg_req_addr;
+  assign lane_req_addr[1] = dut.u_lane1.reg_req_addr;
+  assign lane_req_addr[2] = dut.u_lane2.reg_req_addr;
+  assign lane_req_addr[3] = dut.u_lane3.reg_req_addr;
+  assign lane_req_wdata[0] = dut.u_lane0.reg_req_wdata;
+  assign lane_req_wdata[1] = dut.u_lane1.reg_req_wdata;
+  assign lane_req_wdata[2] = dut.u_lane2.reg_req_wdata;
+  assign lane_req_wdata[3] = dut.u_lane3.reg_req_wdata;
+  assign lane_fail[0] = dut.u_lane0.capture_fail;
+  assign lane_fail[1] = dut.u_lane1.capture_fail;
+  assign lane_fail[2] = dut.u_lane2.capture_fail;
+  assign lane_fail[3] = dut.u_lane3.capture_fail;
+
   // Run settings
   string test_name = "workload";
   int    seed = 1;
@@ -158,6 +183,14 @@
   bit [31:0] wr_data_q [$];
   int        rearm_close_at = -1;
 
+  // Lane port history, indexed by the cycle whose edge drove it
+  localparam int HISTORY = 256;
+  bit [7:0]  port_fail [4][HISTORY];
+  bit        port_evt_fail [4][HISTORY];
+  bit        port_rsp_valid [4][HISTORY];
+  int        mask_request_at [4] = '{-1, -1, -1, -1};
+  int        mask_requests = 0;
+
   // Scan windows: 0 the pulses follow the model of the controller, 1 each edge may or may not step all branches
   int        scan_watch = 0;
   int        scan_steps = 0;
@@ -325,6 +358,27 @@
     end
   endfunction
 
+  // Record the lane ports and hand each FAIL_MASK write to the model at the edge that takes it
+  function automatic void lane_bus_cycle();
+    int c = int'(cycle);
+    for (int n = 0; n < 4; n++) begin
+      port_fail[n][c % HISTORY] = lane_fail[n];
+      port_evt_fail[n][c % HISTORY] = lane_evt_fail[n];
+      port_rsp_valid[n][c % HISTORY] = lane_rsp_valid[n];
+      if (judge_core && !test_mode && mask_request_at[n] >= 0) begin
+        if (c == mask_request_at[n] + 1 && lane_rsp_valid[n])
+          error($sformatf("lane %0d answers the FAIL_MASK write at edge E", n));
+        if (c == mask_request_at[n] + 2 && !lane_rsp_valid[n])
+          error($sformatf("lane %0d does not answer the FAIL_MASK write at edge E+1", n));
+      end
+      if (rst_n && lane_req_valid[n] && lane_req_write[n] && lane_req_addr[n] == 11'h007) begin
+        model.lane_request(n, lane_req_wdata[n][7:0]);
+        mask_request_at[n] = c;
+        mask_requests++;
+      end
+    end
+  endfunction
+
   function automatic void core_cycle();
     inputs_t in = cur_in;
     in.rst_n = rst_at_edge;
@@ -382,6 +436,7 @@
     end
     if (rd_active) model.read_sample();
     while (wr_addr_q.size() > 0) model.write(wr_addr_q.pop_front(), wr_data_q.pop_front());
+    lane_bus_cycle();
     if (rearm_close_at >= 0 && int'(cycle) >= rearm_close_at) begin
       model.rearm_end();
       rearm_close_at = -1;
@@ -713,6 +768,7 @@
       "apb":        test_apb();
       "scan":       test_scan();
       "random":     test_random();
+      "fail_mask":  test_fail_mask();
       default:      error($sformatf("unknown test %s", test_name));
     endcase
     finish();
--- a/tb/keatite_scu_tests.svh
+++ b/tb/keatite_scu_tests.svh
@@ -6,7 +6,8 @@
                         LOOP_STATUS = 16'h0028, TRACE_CTRL = 16'h002C, POST_TRIGGER = 16'h0030,
                         TRACE_STATUS = 16'h0034, SEARCH_TOTAL = 16'h0038, SEARCH_BIN = 16'h0040;
   localparam int LANE_CTRL = 0, DESKEW_THRESHOLD = 1, SLIP_RUN = 2, SLIP_STATUS = 3, FAIL_STATUS = 4,
-                 OFFSET_LIMIT = 5, TRACE_POINTER = 6, PIN_OFFSET = 'h10, CAPTURE_TRACE = 'h400, EDGE_TRACE = 'h600;
+                 OFFSET_LIMIT = 5, TRACE_POINTER = 6, FAIL_MASK = 7, PIN_OFFSET = 'h10, CAPTURE_TRACE = 'h400,
+                 EDGE_TRACE = 'h600;
 
   // Traffic that keeps the loop and the lanes busy
   function automatic void busy_traffic();
@@ -994,9 +995,9 @@
   task automatic test_apb();
     bit [31:0] v;
     bit [31:0] top_reset [16] = TOP_RESET;
-    bit [15:0] unmapped [$] = '{16'h003C, 16'h0080, 16'h00FC, 16'h0FFC, 16'h1800, 16'h7FFC, 16'h801C, 16'h8020,
-                                16'h803C, 16'h8060, 16'h8FFC, 16'hA01C, 16'hE3FC, 16'h0005, 16'h0006, 16'h0007,
-                                16'h8001, 16'h1002, 16'hA043, 16'h4000};
+    bit [15:0] unmapped [$] = '{16'h003C, 16'h0080, 16'h00FC, 16'h0FFC, 16'h1800, 16'h7FFC, 16'h8020, 16'h803C,
+                                16'h8060, 16'h8FFC, 16'hE3FC, 16'h0005, 16'h0006, 16'h0007, 16'h8001, 16'h1002,
+                                16'hA043, 16'h4000};
     start_run();
     expect_reset_values();
 
@@ -1302,3 +1303,320 @@
       endcase
     end
   endtask
+
+  // Fail mask
+
+  localparam bit [31:0] MASK_PIN = 32'h0000_0004, MARK_PIN = 32'h0000_2000;
+
+  bit        mask_watch = 0;
+  bit [31:0] watch_masked = '0;
+  bit [3:0]  watch_quiet = '0;
+  int        watch_fails [32];
+  int        mask_lead = 6;
+
+  // Watch the outputs between edges, where the model and the ports belong to the same edge
+  always @(posedge clk) if (mask_watch && judge_core) begin
+    if ((capture_fail & watch_masked) != 0)
+      error($sformatf("capture_fail %h on masked pins %h", capture_fail, watch_masked));
+    for (int n = 0; n < 4; n++)
+      if (watch_quiet[n] && lane_evt_fail[n]) error($sformatf("lane %0d raises evt_fail with only masked pins failing", n));
+    if (capture_valid !== model.capture_valid() || capture_data !== model.capture_data())
+      error("capture_data or capture_valid differs from the model under a mask");
+    for (int p = 0; p < 32; p++) if (capture_fail[p]) watch_fails[p]++;
+  end
+
+  function automatic string edge_name(int k);
+    return k < 0 ? $sformatf("E%0d", k) : $sformatf("E+%0d", k);
+  endfunction
+
+  function automatic void start_watch(bit [31:0] masked, bit [3:0] quiet);
+    watch_masked = masked;
+    watch_quiet = quiet;
+    foreach (watch_fails[p]) watch_fails[p] = 0;
+    mask_watch = 1;
+  endfunction
+
+  // Flip one expected bit of every given pin, in each of the next words
+  task automatic fail_pins(bit [31:0] pins, int words);
+    repeat (words) begin
+      cycles(1);
+      flip_next = pins;
+    end
+  endtask
+
+  task automatic rearm_trace();
+    bit [31:0] status;
+    wr(TRACE_CTRL, 1);
+    cycles(30);
+    rd(TRACE_STATUS, status);
+    if (status[1:0] != 0) error($sformatf("TRACE_STATUS %h after rearm", status));
+  endtask
+
+  // Write lane 0's mask while its pin 2 and the marker (lane 1 pin 5) fail in every word
+  task automatic mask_switch_burst(bit [7:0] new_mask);
+    bit [7:0] old_mask = model.s.lane[0].fail_mask;
+    int edge_e;
+    note($sformatf("lane 0 mask %h to %h, pin 2 failing in every word", old_mask, new_mask));
+    mask_request_at[0] = -1;
+    fork
+      wr(lane_addr(0, FAIL_MASK), new_mask);
+      fail_pins(MASK_PIN | MARK_PIN, 60);
+    join
+    cycles(10);
+    if (mask_request_at[0] < 0) begin
+      error("no FAIL_MASK write seen at lane 0's ports");
+      return;
+    end
+    edge_e = mask_request_at[0] + 1;
+    note($sformatf("lane 0 takes the write at edge %0d", edge_e));
+    for (int k = -2; k <= 5; k++) begin
+      int c = (edge_e + k) % HISTORY;
+      bit reported = k <= 1 ? !old_mask[2] : !new_mask[2];
+      if (!port_fail[1][c][5]) error($sformatf("marker pin has no fail in the word of %s", edge_name(k)));
+      if (port_fail[0][c][2] != reported)
+        error($sformatf("lane 0 capture_fail[2] is %b in the word of %s, expected %b", port_fail[0][c][2], edge_name(k), reported));
+      if (port_evt_fail[0][(c + 1) % HISTORY] != reported)
+        error($sformatf("lane 0 evt_fail is %b after the word of %s, expected %b", port_evt_fail[0][(c + 1) % HISTORY],
+                        edge_name(k), reported));
+    end
+  endtask
+
+  // Place one fail of lane 0 pin 2 and the marker in the word of edge E+offset of a lane 0 mask write.
+  // The lead from the write to the fail is found by trying, since the bus latency is not specified.
+  task automatic mask_edge_case(bit [7:0] old_mask, bit [7:0] new_mask, int offset);
+    bit reported = offset <= 1 ? !old_mask[2] : !new_mask[2];
+    note($sformatf("lane 0 mask %h to %h, one fail in the word of E+%0d", old_mask, new_mask, offset));
+    for (int attempt = 0; attempt < 5; attempt++) begin
+      bit [31:0] status;
+      int start, edge_e, marked = -1;
+
+      // restore the mask, the status bits and the phase of clk against pclk
+      wr(lane_addr(0, FAIL_MASK), old_mask);
+      wr(lane_addr(0, FAIL_STATUS), 'hFF);
+      wr(lane_addr(1, FAIL_STATUS), 'hFF);
+      cycles(8);
+      while (cycle % 8 != 0) cycles(1);
+      start = cycle;
+
+      // write the mask and place the fail
+      mask_request_at[0] = -1;
+      fork
+        wr(lane_addr(0, FAIL_MASK), new_mask);
+        begin
+          cycles(mask_lead);
+          flip_next = MASK_PIN | MARK_PIN;
+        end
+      join
+      cycles(12);
+      edge_e = mask_request_at[0] + 1;
+      for (int c = start; c < int'(cycle) && marked < 0; c++) if (port_fail[1][c % HISTORY][5]) marked = c;
+      if (mask_request_at[0] < 0 || marked < 0) begin
+        error($sformatf("mask write seen at %0d, marker fail at %0d", mask_request_at[0], marked));
+        return;
+      end
+
+      // judge the placed case
+      cycles(40);
+      rd(TRACE_STATUS, status);
+      if (marked - edge_e == offset) begin
+        if (port_fail[0][marked % HISTORY][2] != reported)
+          error($sformatf("capture_fail[2] is %b in the word of E+%0d, expected %b", port_fail[0][marked % HISTORY][2],
+                          offset, reported));
+        if (port_evt_fail[0][(marked + 1) % HISTORY] != reported)
+          error($sformatf("lane 0 evt_fail is %b after the word of E+%0d, expected %b",
+                          port_evt_fail[0][(marked + 1) % HISTORY], offset, reported));
+        rd_expect(lane_addr(0, FAIL_STATUS), reported ? 'h04 : 'h00);
+        rd_expect(lane_addr(1, FAIL_STATUS), 'h20);
+        if (!status[0] || status[23:20] != {2'b00, 1'b1, reported})
+          error($sformatf("TRACE_STATUS %h, expected triggered with lanes %b", status, {2'b00, 1'b1, reported}));
+        if (reported) note($sformatf("fail in the word of E+%0d reported, TRACE_STATUS %h", offset, status));
+        else note($sformatf("fail in the word of E+%0d masked, TRACE_STATUS %h", offset, status));
+        rearm_trace();
+        return;
+      end
+      rearm_trace();
+
+      // move the fail by the difference and try again
+      note($sformatf("fail landed in the word of %s with lead %0d, trying again", edge_name(marked - edge_e), mask_lead));
+      mask_lead += offset - (marked - edge_e);
+      if (mask_lead < 0) begin
+        error("the fail can't be placed early enough");
+        return;
+      end
+    end
+    error($sformatf("no fail placed in the word of E+%0d", offset));
+  endtask
+
+  task automatic test_fail_mask();
+    bit [31:0] v;
+    bit [7:0]  masks [4] = '{8'h0F, 8'hF0, 8'h3C, 8'hC3};
+    bit [31:0] masked = '0;
+    start_run();
+    busy_traffic();
+    cycles(12);
+    for (int n = 0; n < 4; n++) masked[8*n +: 8] = masks[n];
+
+    // check the reset value, reserved bits and each lane's address
+    note("reset value, read-back and lane addresses");
+    for (int n = 0; n < 4; n++) rd_expect(lane_addr(n, FAIL_MASK), 0);
+    wr(lane_addr(0, FAIL_MASK), '1);
+    rd_expect(lane_addr(0, FAIL_MASK), 'hFF);
+    wr(lane_addr(0, FAIL_MASK), 'h5A00_00A5);
+    rd_expect(lane_addr(0, FAIL_MASK), 'hA5);
+    for (int n = 0; n < 4; n++) wr(lane_addr(n, FAIL_MASK), masks[n]);
+    for (int n = 0; n < 4; n++) rd_expect(lane_addr(n, FAIL_MASK), masks[n]);
+
+    // fail masked pins alone: no flag, status, event or trigger, and the same captured bits
+    note("fails on masked pins only, with freeze_fail set");
+    wr(POST_TRIGGER, 4);
+    wr(CTRL, 5);
+    cycles(4);
+    start_watch(masked, 4'hF);
+    fail_pins(masked, 200);
+    cycles(10);
+    mask_watch = 0;
+    for (int n = 0; n < 4; n++) rd_expect(lane_addr(n, FAIL_STATUS), 0);
+    rd(TRACE_STATUS, v);
+    if (v[0] || v[23:20] != 0) error($sformatf("TRACE_STATUS %h after fails on masked pins", v));
+
+    // fail one unmasked pin of each lane beside the lane's masked pins
+    for (int n = 0; n < 4; n++) begin
+      int q = 0;
+      while (masks[n][q]) q++;
+      note($sformatf("lane %0d pin %0d unmasked, failing once among masked fails", n, q));
+      start_watch(masked, 4'h0);
+      for (int i = 0; i < 12; i++) begin
+        cycles(1);
+        flip_next = masked | (i == 5 ? 32'h1 << (8 * n + q) : 0);
+      end
+      cycles(40);
+      mask_watch = 0;
+      if (watch_fails[8 * n + q] != 1)
+        error($sformatf("pin %0d flagged in %0d words, expected 1", 8 * n + q, watch_fails[8 * n + q]));
+      for (int m = 0; m < 4; m++) rd_expect(lane_addr(m, FAIL_STATUS), m == n ? 8'h1 << q : 0);
+      rd(TRACE_STATUS, v);
+      if (v[1:0] != 2'b11 || v[23:20] != 4'h1 << n) error($sformatf("TRACE_STATUS %h, expected frozen on lane %0d", v, n));
+      rearm_trace();
+      wr(lane_addr(n, FAIL_STATUS), 'hFF);
+    end
+
+    // slip a masked pin, which slip detection still sees
+    note("lane 2 pin 3 masked and one bit late");
+    wr(CTRL, 1);
+    start_watch(masked, 4'h0);
+    exp_shift[19] = 1;
+    cycles(20);
+    exp_shift[19] = 0;
+    cycles(10);
+    mask_watch = 0;
+    rd_expect(lane_addr(2, SLIP_STATUS), 'h08, 'hFF);
+    rd_expect(lane_addr(2, FAIL_STATUS), 0);
+    wr(lane_addr(2, SLIP_STATUS), 'hFF);
+
+    // measure the switch edges at the lane bus
+    note("switch edges at lane 0's ports");
+    for (int n = 0; n < 4; n++) wr(lane_addr(n, FAIL_MASK), 0);
+    mask_switch_burst(8'h04);
+    mask_switch_burst(8'h00);
+    mask_switch_burst(8'hFF);
+    mask_switch_burst(8'hFB);
+    wr(lane_addr(0, FAIL_MASK), 0);
+    wr(lane_addr(0, FAIL_STATUS), 'hFF);
+    wr(lane_addr(1, FAIL_STATUS), 'hFF);
+    wr(CTRL, 5);
+    mask_edge_case(8'h00, 8'h04, 1);
+    mask_edge_case(8'h00, 8'h04, 2);
+    mask_edge_case(8'h04, 8'h00, 1);
+    mask_edge_case(8'h04, 8'h00, 2);
+    wr(lane_addr(0, FAIL_MASK), 0);
+    wr(lane_addr(0, FAIL_STATUS), 'hFF);
+    wr(lane_addr(1, FAIL_STATUS), 'hFF);
+
+    // mask a pin with its status bit set, then clear the bit while the pin fails
+    note("lane 3 pin 4: status set, then masked, then cleared while failing");
+    wr(CTRL, 1);
+    fail_pins(32'h1000_0000, 1);
+    cycles(10);
+    rd_expect(lane_addr(3, FAIL_STATUS), 'h10);
+    wr(lane_addr(3, FAIL_MASK), 'h10);
+    rd_expect(lane_addr(3, FAIL_STATUS), 'h10);
+    start_watch(32'h1000_0000, 4'h8);
+    fork
+      begin
+        wr(lane_addr(3, FAIL_STATUS), 'h10);
+        rd_expect(lane_addr(3, FAIL_STATUS), 0);
+      end
+      fail_pins(32'h1000_0000, 150);
+    join
+    cycles(10);
+    mask_watch = 0;
+    rd_expect(lane_addr(3, FAIL_STATUS), 0);
+    wr(lane_addr(3, FAIL_MASK), 0);
+
+    // mask a pin whose fail has triggered the trace, before the freeze
+    note("lane 2 pin 6 triggers, then is masked before the freeze");
+    wr(POST_TRIGGER, 150);
+    wr(CTRL, 5);
+    cycles(4);
+    fail_pins(32'h0040_0000, 1);
+    cycles(8);
+    wr(lane_addr(2, FAIL_MASK), 'h40);
+    rd(TRACE_STATUS, v);
+    if (v[1:0] != 2'b01 || v[23:20] != 4'b0100)
+      error($sformatf("TRACE_STATUS %h after the mask write, expected triggered on lane 2 and not frozen", v));
+    start_watch(32'h0040_0000, 4'h4);
+    fail_pins(32'h0040_0000, 30);
+    cycles(190);
+    mask_watch = 0;
+    rd(TRACE_STATUS, v);
+    if (v[1:0] != 2'b11 || v[23:20] != 4'b0100) error($sformatf("TRACE_STATUS %h, expected frozen with lane 2", v));
+    for (int n = 0; n < 4; n++) rd_expect(lane_addr(n, TRACE_POINTER), {1'b1, 8'(v[15:8])}, 'h1FF);
+
+    // write, read and apply the mask with the trace frozen
+    note("mask written and read with the trace frozen");
+    wr(lane_addr(2, FAIL_MASK), 'hC0);
+    rd_expect(lane_addr(2, FAIL_MASK), 'hC0);
+    start_watch(32'h00C0_0000, 4'h4);
+    fail_pins(32'h00C0_0000, 30);
+    cycles(10);
+    mask_watch = 0;
+    rd_expect(lane_addr(2, FAIL_STATUS), 'h40);
+    rd(TRACE_STATUS, v);
+    if (v[1:0] != 2'b11 || v[23:20] != 4'b0100) error($sformatf("TRACE_STATUS %h, expected still frozen with lane 2", v));
+    rearm_trace();
+    wr(CTRL, 1);
+    wr(lane_addr(2, FAIL_STATUS), 'hFF);
+
+    // check that presetn alone keeps the mask
+    note("presetn alone");
+    for (int n = 0; n < 4; n++) wr(lane_addr(n, FAIL_MASK), masks[n]);
+    hold_apb_reset(16 * pclk_half);
+    transfer(0, lane_addr(0, FAIL_MASK), 0, v, 1);
+    cycles(20);
+    for (int n = 0; n < 4; n++) rd_expect(lane_addr(n, FAIL_MASK), masks[n]);
+    start_watch(masked, 4'hF);
+    fail_pins(masked, 30);
+    cycles(10);
+    mask_watch = 0;
+    for (int n = 0; n < 4; n++) rd_expect(lane_addr(n, FAIL_STATUS), 0);
+
+    // check that rst_n alone clears it
+    note("rst_n alone");
+    @(negedge clk);
+    #1.3;
+    hold_core_reset(32 * clk_period);
+    wait_ready();
+    for (int n = 0; n < 4; n++) rd_expect(lane_addr(n, FAIL_MASK), 0);
+
+    // settle the loop on the traffic again, since its phase restarts at 16
+    busy_traffic();
+    run_cycles(200, "traffic after the core reset");
+    for (int n = 0; n < 4; n++) wr(lane_addr(n, FAIL_STATUS), 'hFF);
+    start_watch(0, 4'h0);
+    fail_pins(masked, 1);
+    cycles(10);
+    mask_watch = 0;
+    foreach (masked[p]) if (masked[p] && watch_fails[p] != 1) error($sformatf("pin %0d not flagged after the core reset", p));
+    for (int n = 0; n < 4; n++) rd_expect(lane_addr(n, FAIL_STATUS), masks[n]);
+    note($sformatf("%0d FAIL_MASK writes seen at the lane ports", mask_requests));
+  endtask
--- a/design.json
+++ b/design.json
@@ -77,7 +77,8 @@
       "+test=reset_both",
       "+test=apb",
       "+test=scan",
-      "+test=random +seed=7"
+      "+test=random +seed=7",
+      "+test=fail_mask"
     ]
   },
   "spec": "doc/plan.rst",
--- a/designs/lane.json
+++ b/designs/lane.json
@@ -66,7 +66,8 @@
       "+test=reset_both",
       "+test=apb",
       "+test=scan",
-      "+test=random +seed=7"
+      "+test=random +seed=7",
+      "+test=fail_mask"
     ]
   },
   "spec": "doc/plan.rst",
