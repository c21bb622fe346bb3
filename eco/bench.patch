--- a/model/scu_model.sv
+++ b/model/scu_model.sv
@@ -45,6 +45,9 @@
     bit [7:0]  slip_run;
     bit [7:0]  slip_seen, slip_dir, fail_seen, offset_limit;
     bit        ambiguous;
+    bit [7:0]  fail_mask, mask_new;
+    bit        mask_open;
+    bit [7:0]  fail4_new;
   } lane_t;
 
   typedef struct {
@@ -226,6 +229,10 @@
       l.fail_seen = '0;
       l.offset_limit = '0;
       l.ambiguous = 0;
+      l.fail_mask = '0;
+      l.mask_new = '0;
+      l.mask_open = 0;
+      l.fail4_new = '0;
       s.lane[n] = l;
     endfunction
 
@@ -511,7 +518,8 @@
         x.early[q] = early;
         x.late[q] = late;
         x.bits4[q] = l.bits3[q];
-        x.fail4[q] = l.val3 && (l.bits3[q] != l.exp3[4*q +: 4]);
+        x.fail4[q] = l.val3 && (l.bits3[q] != l.exp3[4*q +: 4]) && !l.fail_mask[q];
+        x.fail4_new[q] = l.val3 && (l.bits3[q] != l.exp3[4*q +: 4]) && !l.mask_new[q];
 
         // deskew tracker
         if (!l.ctrl[0]) x.votes[q] = 0;
@@ -717,7 +725,7 @@
       if (addr >= 16'h1000 && addr <= 16'h17FC) return 2;
       if (addr[15]) begin
         int word = addr[12:2];
-        if (word <= 6) return 2;
+        if (word <= 7) return 2;
         if (word >= 'h10 && word <= 'h17) return 2;
         if (word >= 'h400) return 2;
       end
@@ -779,6 +787,7 @@
             if (!trace_valid) dc = '1;
             return {c.frozen, 8'(c.ptr)};
           end
+          7: return l.fail_mask;
           default: return 0;
         endcase
       end
@@ -814,6 +823,30 @@
       endcase
     endfunction
 
+    // Fail mask writes in flight. The lane takes the new mask at an edge inside the transfer that the
+    // ports do not show, so each word of the transfer may be judged with the old mask or the new one.
+    // The first word seen with the new mask fixes the edge, and every later word keeps the new mask.
+
+    function void mask_write_begin(int n, bit [7:0] data);
+      s.lane[n].mask_open = 1;
+      s.lane[n].mask_new = data;
+    endfunction
+
+    function void mask_write_cancel(int n);
+      s.lane[n].mask_open = 0;
+    endfunction
+
+    // Take the lane's fail word at the port; true when it shows the new mask for the first time
+    function bit mask_resolve(int n, bit [7:0] seen);
+      bit [7:0] valid = {8{capture_valid()}};
+      lane_t l = s.lane[n];
+      if (!l.mask_open || (l.fail4 & valid) == (l.fail4_new & valid) || seen != (l.fail4_new & valid)) return 0;
+      s.lane[n].fail4 = l.fail4_new;
+      s.lane[n].fail_mask = l.mask_new;
+      s.lane[n].mask_open = 0;
+      return 1;
+    endfunction
+
     function void write(bit [15:0] addr, bit [31:0] data);
       if (decode(addr) != 2) return;
       if (addr[15]) begin
@@ -830,6 +863,10 @@
           3: s.lane[n].slip_seen &= ~data[7:0];
           4: s.lane[n].fail_seen &= ~data[7:0];
           5: s.lane[n].offset_limit &= ~data[7:0];
+          7: begin
+            s.lane[n].fail_mask = data[7:0];
+            s.lane[n].mask_open = 0;
+          end
           default: ;
         endcase
         return;
--- a/tb/keatite_scu_tb.sv
+++ b/tb/keatite_scu_tb.sv
@@ -160,6 +160,13 @@
   bit [31:0] wr_data_q [$];
   int        rearm_close_at = -1;
 
+  // Fail words at the port and the time of the edge that drove them, by cycle
+  localparam int HISTORY = 256;
+  bit [31:0] fail_history [HISTORY];
+  real       edge_history [HISTORY];
+  int        mask_switch_at [4] = '{-1, -1, -1, -1};
+  int        mask_switches = 0;
+
   // Scan windows: 0 the pulses follow the model of the controller, 1 each edge may or may not step all branches
   int        scan_watch = 0;
   int        scan_steps = 0;
@@ -335,6 +342,17 @@
     end
   endfunction
 
+  // Let the port decide the edge of each fail mask write in flight, and keep the fail words
+  function automatic void mask_cycle();
+    for (int n = 0; n < 4; n++)
+      if (model.mask_resolve(n, capture_fail[8*n +: 8])) begin
+        mask_switch_at[n] = cycle;
+        mask_switches++;
+      end
+    fail_history[cycle % HISTORY] = capture_fail;
+    edge_history[cycle % HISTORY] = $realtime - clk_period / 2.0;
+  endfunction
+
   function automatic void core_cycle();
     inputs_t in = cur_in;
     in.rst_n = rst_at_edge;
@@ -378,7 +396,10 @@
     rst_fell = 0;
 
     // compare
-    if (judge_core && scan_watch != 1) compare();
+    if (judge_core && scan_watch != 1) begin
+      mask_cycle();
+      compare();
+    end
     if (judge_core && model.capture_valid()) begin
       valid_cycles++;
       if (capture_fail != 0) fails_seen++;
@@ -421,6 +442,9 @@
 
   int last_waits = 0;
   int apb_presetn_rise = -1000;
+  real pready_rise = 0;
+
+  always @(posedge pready) pready_rise = $realtime;
 
   task automatic apb_raw(input bit write, input bit [15:0] addr, input bit [31:0] data,
                          output bit [31:0] rdata, output bit err, output int waits, output bit aborted);
@@ -488,6 +512,7 @@
     int start_model_cycle;
     string expect_text;
     bit model_read = !write && kind == 2;
+    bit mask_write = write && kind == 2 && addr[15] && addr[12:2] == 7;
     int resets = model_resets;
     if (!presetn) wait (presetn);
     if (!immediate) @(negedge pclk);
@@ -498,10 +523,12 @@
       rd_active = 1;
     end
     if (write && addr == 16'h002C && data[0]) model.rearm_begin();
+    if (mask_write) model.mask_write_begin(addr[14:13], data[7:0]);
     apb_raw(write, addr, data, rdata, err, waits, aborted);
     rd_active = 0;
     if (write && addr == 16'h002C && data[0]) rearm_close_at = cycle + 24;
     if (aborted) return;
+    if (mask_write && err) model.mask_write_cancel(addr[14:13]);
     if (waits < 1) error($sformatf("APB %h answered with no wait state", addr));
     if (kind == 0 || expect_error) begin
       if (!err || rdata != 0) error($sformatf("APB %s %h: pslverr %b prdata %h, expected an error",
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
@@ -1207,9 +1208,9 @@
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
 
@@ -1298,6 +1299,12 @@
     rd_expect(NOMINAL_PHASE, 5);
     rd_expect(lane_addr(3, SLIP_RUN), 'h21);
     cycles(20);
+
+    // go on with the fail mask, from the reset settings
+    wr(NOMINAL_PHASE, 16);
+    wr(lane_addr(3, SLIP_RUN), 8);
+    wr(lane_addr(0, FAIL_STATUS), 'hFF);
+    fail_mask_checks();
   endtask
 
   // Scan sequences, as far as the ports show them on the RTL and on every netlist
@@ -1536,3 +1543,360 @@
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
+  int        watch_fails [32];
+  int        mask_lead = 5;
+  int        switch_offset = -1;
+
+  // Watch the outputs between edges, where the model and the ports belong to the same edge
+  always @(posedge clk) if (mask_watch && judge_core) begin
+    if ((capture_fail & watch_masked) != 0)
+      error($sformatf("capture_fail %h on masked pins %h", capture_fail, watch_masked));
+    if (capture_valid !== model.capture_valid() || capture_data !== model.capture_data())
+      error("capture_data or capture_valid differs from the model under a mask");
+    for (int p = 0; p < 32; p++) if (capture_fail[p]) watch_fails[p]++;
+  end
+
+  function automatic void start_watch(bit [31:0] masked);
+    watch_masked = masked;
+    foreach (watch_fails[p]) watch_fails[p] = 0;
+    mask_watch = 1;
+  endfunction
+
+  function automatic string word_name(int k);
+    return k < 0 ? $sformatf("S%0d", k) : $sformatf("S+%0d", k);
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
+  // Start at the same phase of clk against pclk each time, so that the bus latency repeats
+  task automatic align_phase(output int start);
+    cycles(8);
+    while (cycle % 8 != 0) cycles(1);
+    start = cycle;
+  endtask
+
+  // Write lane 0's mask while its pin 2 and the marker (lane 1 pin 5) fail in every word, from before the
+  // write to after it. The first word judged with the new mask (S, for E+2) is returned as cycles from the
+  // aligned start.
+  task automatic mask_switch_burst(bit [7:0] new_mask, output int offset);
+    bit [7:0] old_mask = model.s.lane[0].fail_mask;
+    int start, switch_word;
+    note($sformatf("lane 0 mask %h to %h, pin 2 failing in every word", old_mask, new_mask));
+    mask_switch_at[0] = -1;
+    fork
+      begin
+        align_phase(start);
+        wr(lane_addr(0, FAIL_MASK), new_mask);
+      end
+      fail_pins(MASK_PIN | MARK_PIN, 80);
+    join
+    cycles(10);
+    offset = -1;
+    if (mask_switch_at[0] < 0) begin
+      error("no word shows the new mask");
+      return;
+    end
+    switch_word = mask_switch_at[0];
+    offset = switch_word - start;
+
+    // check one switch, ahead of pready, with the flags of the marker around it
+    for (int k = -8; k <= 8; k++) begin
+      int c = (switch_word + k) % HISTORY;
+      bit reported = k < 0 ? !old_mask[2] : !new_mask[2];
+      if (!fail_history[c][13]) error($sformatf("marker pin has no fail in the word of %s", word_name(k)));
+      if (fail_history[c][2] != reported)
+        error($sformatf("capture_fail[2] is %b in the word of %s, expected %b", fail_history[c][2], word_name(k), reported));
+    end
+    if (edge_history[(switch_word - 1) % HISTORY] >= pready_rise)
+      error($sformatf("a word driven after pready rose at %0.1f ns still has the old mask", pready_rise));
+    note($sformatf("new mask from the word of cycle %0d, %0d cycles after the aligned start, %0.1f ns before pready rose",
+                   switch_word, offset, pready_rise - edge_history[switch_word % HISTORY]));
+  endtask
+
+  // Place one fail of lane 0 pin 2 and the marker in the word before the switch (E+1) or in the switch word
+  // (E+2). The lead from the write to the fail is found by trying, since the bus latency is not specified.
+  task automatic mask_edge_case(bit [7:0] old_mask, bit [7:0] new_mask, int edge_offset);
+    bit reported = edge_offset == 1 ? !old_mask[2] : !new_mask[2];
+    note($sformatf("lane 0 mask %h to %h, one fail in the word of E+%0d", old_mask, new_mask, edge_offset));
+    for (int attempt = 0; attempt < 5; attempt++) begin
+      bit [31:0] status;
+      int start, target, marked = -1;
+
+      // restore the mask and the status bits
+      wr(lane_addr(0, FAIL_MASK), old_mask);
+      wr(lane_addr(0, FAIL_STATUS), 'hFF);
+      wr(lane_addr(1, FAIL_STATUS), 'hFF);
+      align_phase(start);
+      target = start + switch_offset + edge_offset - 2;
+
+      // write the mask and place the fail
+      mask_switch_at[0] = -1;
+      fork
+        wr(lane_addr(0, FAIL_MASK), new_mask);
+        begin
+          cycles(mask_lead + edge_offset);
+          flip_next = MASK_PIN | MARK_PIN;
+        end
+      join
+      cycles(12);
+      for (int c = start; c < int'(cycle) && marked < 0; c++) if (fail_history[c % HISTORY][13]) marked = c;
+      if (marked < 0) begin
+        error("the marker fail never reached capture_fail");
+        return;
+      end
+
+      // judge the placed case
+      cycles(40);
+      rd(TRACE_STATUS, status);
+      if (marked == target) begin
+        if (fail_history[marked % HISTORY][2] != reported)
+          error($sformatf("capture_fail[2] is %b in the word of E+%0d, expected %b", fail_history[marked % HISTORY][2],
+                          edge_offset, reported));
+        if (mask_switch_at[0] >= 0 && mask_switch_at[0] != start + switch_offset)
+          error($sformatf("new mask from cycle %0d, %0d after the aligned start instead of %0d", mask_switch_at[0],
+                          mask_switch_at[0] - start, switch_offset));
+        rd_expect(lane_addr(0, FAIL_STATUS), reported ? 'h04 : 'h00);
+        rd_expect(lane_addr(1, FAIL_STATUS), 'h20);
+        if (!status[0] || status[23:20] != {2'b00, 1'b1, reported})
+          error($sformatf("TRACE_STATUS %h, expected triggered with lanes %b", status, {2'b00, 1'b1, reported}));
+        if (reported) note($sformatf("fail in the word of E+%0d reported, TRACE_STATUS %h", edge_offset, status));
+        else note($sformatf("fail in the word of E+%0d masked, TRACE_STATUS %h", edge_offset, status));
+        rearm_trace();
+        return;
+      end
+      rearm_trace();
+
+      // move the fail by the difference and try again
+      note($sformatf("fail landed %0d cycles off the word of E+%0d with lead %0d, trying again", marked - target,
+                     edge_offset, mask_lead + edge_offset));
+      mask_lead -= marked - target;
+      if (mask_lead < 0) begin
+        error("the fail can't be placed early enough");
+        return;
+      end
+    end
+    error($sformatf("no fail placed in the word of E+%0d", edge_offset));
+  endtask
+
+  task automatic fail_mask_checks();
+    bit [31:0] v;
+    bit [7:0]  masks [4] = '{8'h0F, 8'hF0, 8'h3C, 8'hC3};
+    bit [31:0] masked = '0;
+    int        offsets [4];
+    busy_traffic();
+    cycles(12);
+    for (int n = 0; n < 4; n++) masked[8*n +: 8] = masks[n];
+
+    // Each section below stops the run once an earlier one has failed. A design that triggers the trace
+    // otherwise than the model leaves the trace hypotheses growing, and the run would slow to a crawl.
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
+    if (errors > 0) return;
+
+    // fail masked pins alone: no flag, status, event or trigger, and the same captured bits
+    note("fails on masked pins only, with freeze_fail set");
+    wr(POST_TRIGGER, 4);
+    wr(CTRL, 5);
+    cycles(4);
+    start_watch(masked);
+    fail_pins(masked, 200);
+    cycles(10);
+    mask_watch = 0;
+    for (int n = 0; n < 4; n++) rd_expect(lane_addr(n, FAIL_STATUS), 0);
+    rd(TRACE_STATUS, v);
+    if (v[0] || v[23:20] != 0) error($sformatf("TRACE_STATUS %h after fails on masked pins", v));
+
+    if (errors > 0) return;
+
+    // fail one unmasked pin of each lane beside the lane's masked pins
+    for (int n = 0; n < 4; n++) begin
+      int q = 0;
+      while (masks[n][q]) q++;
+      note($sformatf("lane %0d pin %0d unmasked, failing once among masked fails", n, q));
+      start_watch(masked);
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
+    if (errors > 0) return;
+
+    // slip a masked pin, which slip detection still sees
+    note("lane 2 pin 3 masked and one bit late");
+    wr(CTRL, 1);
+    start_watch(masked);
+    exp_shift[19] = 1;
+    cycles(20);
+    exp_shift[19] = 0;
+    cycles(10);
+    mask_watch = 0;
+    rd_expect(lane_addr(2, SLIP_STATUS), 'h08, 'hFF);
+    rd_expect(lane_addr(2, FAIL_STATUS), 0);
+    wr(lane_addr(2, SLIP_STATUS), 'hFF);
+
+    if (errors > 0) return;
+
+    // find the switch word S of a mask write at the port, the same for setting and clearing
+    note("switch word of lane 0 writes, from an aligned start");
+    for (int n = 0; n < 4; n++) wr(lane_addr(n, FAIL_MASK), 0);
+    mask_switch_burst(8'h04, offsets[0]);
+    mask_switch_burst(8'h00, offsets[1]);
+    mask_switch_burst(8'hFF, offsets[2]);
+    mask_switch_burst(8'hFB, offsets[3]);
+    foreach (offsets[i])
+      if (offsets[i] != offsets[0]) error($sformatf("switch %0d cycles after the aligned start, once %0d", offsets[i], offsets[0]));
+    switch_offset = offsets[0];
+
+    if (errors > 0) return;
+
+    // place single fails in the words of E+1 and E+2, with freeze_fail set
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
+    if (errors > 0) return;
+
+    // mask a pin with its status bit set, then clear the bit while the pin fails
+    note("lane 3 pin 4: status set, then masked, then cleared while failing");
+    wr(CTRL, 1);
+    fail_pins(32'h1000_0000, 1);
+    cycles(10);
+    rd_expect(lane_addr(3, FAIL_STATUS), 'h10);
+    wr(lane_addr(3, FAIL_MASK), 'h10);
+    rd_expect(lane_addr(3, FAIL_STATUS), 'h10);
+    start_watch(32'h1000_0000);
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
+    if (errors > 0) return;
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
+    start_watch(32'h0040_0000);
+    fail_pins(32'h0040_0000, 30);
+    cycles(190);
+    mask_watch = 0;
+    rd(TRACE_STATUS, v);
+    if (v[1:0] != 2'b11 || v[23:20] != 4'b0100) error($sformatf("TRACE_STATUS %h, expected frozen with lane 2", v));
+    for (int n = 0; n < 4; n++) rd_expect(lane_addr(n, TRACE_POINTER), {1'b1, 8'(v[15:8])}, 'h1FF);
+
+    if (errors > 0) return;
+
+    // write, read and apply the mask with the trace frozen
+    note("mask written and read with the trace frozen");
+    wr(lane_addr(2, FAIL_MASK), 'hC0);
+    rd_expect(lane_addr(2, FAIL_MASK), 'hC0);
+    start_watch(32'h00C0_0000);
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
+    if (errors > 0) return;
+
+    // check that presetn alone keeps the mask
+    note("presetn alone");
+    for (int n = 0; n < 4; n++) wr(lane_addr(n, FAIL_MASK), masks[n]);
+    hold_apb_reset(16 * pclk_half);
+    transfer(0, lane_addr(0, FAIL_MASK), 0, v, 1);
+    cycles(20);
+    for (int n = 0; n < 4; n++) rd_expect(lane_addr(n, FAIL_MASK), masks[n]);
+    start_watch(masked);
+    fail_pins(masked, 30);
+    cycles(10);
+    mask_watch = 0;
+    for (int n = 0; n < 4; n++) rd_expect(lane_addr(n, FAIL_STATUS), 0);
+
+    if (errors > 0) return;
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
+    start_watch(0);
+    fail_pins(masked, 1);
+    cycles(10);
+    mask_watch = 0;
+    foreach (masked[p]) if (masked[p] && watch_fails[p] != 1) error($sformatf("pin %0d not flagged after the core reset", p));
+    for (int n = 0; n < 4; n++) rd_expect(lane_addr(n, FAIL_STATUS), masks[n]);
+    note($sformatf("%0d mask switches seen at the port", mask_switches));
+  endtask
