--- a/tb/lane_mask_tb.sv
+++ b/tb/lane_mask_tb.sv
@@ -29,8 +29,9 @@
 
   scu_lane dut (.*);
 
-  localparam logic [10:0] FAIL_STATUS = 11'h004, FAIL_MASK = 11'h007, HOLE = 11'h00F, TRACE_POINTER = 11'h006,
-                          CAPTURE_TRACE = 11'h400, EDGE_TRACE = 11'h600;
+  localparam logic [10:0] LANE_CTRL = 11'h000, SLIP_RUN = 11'h002, SLIP_STATUS = 11'h003, FAIL_STATUS = 11'h004,
+                          FAIL_MASK = 11'h007, HOLE = 11'h00F, TRACE_POINTER = 11'h006, CAPTURE_TRACE = 11'h400,
+                          EDGE_TRACE = 11'h600;
   localparam int HISTORY = 64;
 
   string test_name = "fail_mask";
@@ -67,21 +68,35 @@
     forever #(clk_period / 2.0) clk = ~clk;
   end
 
-  // Expected bits to flip, by the edge that samples them. The samples stay at 0, so every captured bit is 0
-  // and a nonzero expected nibble is a mismatch.
-  bit [7:0] flip_at [HISTORY];
+  // Expected bits to flip, by the edge that samples them. The expected data is the captured word, which stays
+  // the same in every cycle (0 on quiet samples), so a flipped bit is a mismatch.
+  bit [31:0] base_capture = '0;
+  bit [31:0] flip_at [HISTORY];
 
   always @(negedge clk) begin
     int k;
     k = slot(edge_count + 1);
-    for (int q = 0; q < 8; q++) expect_data[4*q +: 4] = flip_at[k][q] ? 4'h5 : 4'h0;
+    expect_data = base_capture ^ flip_at[k];
     flip_at[k] = '0;
   end
 
   // Flip pins in the capture_fail word that the lane drives from edge word_edge
   function automatic void fail_pins(bit [7:0] pins, int word_edge);
     if (word_edge - 2 <= edge_count + 1) error($sformatf("fail for edge %0d placed too late", word_edge));
-    flip_at[slot(word_edge - 2)] |= pins;
+    for (int q = 0; q < 8; q++) if (pins[q]) flip_at[slot(word_edge - 2)][4*q +: 4] ^= 4'h5;
+  endfunction
+
+  // Shift the expected words of pins by one bit for a run of words whose slip is reported at edge report_edge.
+  // The captured word repeats the same two-bit pairs, so the shifted stream is the word rotated by one.
+  function automatic void slip_pins(bit [7:0] pins, int direction, int report_edge, int words = 1);
+    for (int w = report_edge - words; w < report_edge; w++) begin
+      if (w - 2 <= edge_count + 1) error($sformatf("slip for edge %0d placed too late", report_edge));
+      for (int q = 0; q < 8; q++)
+        if (pins[q]) begin
+          bit [3:0] c = base_capture[4*q +: 4];
+          flip_at[slot(w - 2)][4*q +: 4] = c ^ (direction > 0 ? {c[2:0], c[3]} : {c[0], c[3:1]});
+        end
+    end
   endfunction
 
   // Reference: the word of edge k compares the expected bits sampled at k-2, qualified by the valid of k-1,
@@ -98,6 +113,20 @@
   bit [7:0]  sampled_wdata [HISTORY];
   bit [7:0]  fail_word [HISTORY];
   bit        evt_word [HISTORY];
+  bit        slip_evt_word [HISTORY];
+
+  // Slip reference: the word of edge k is scored at k+1 against the expected words sampled at k-3, k-2 and
+  // k-1, each with its valid one edge later. A write sampled at E loads its register at E+1.
+  bit [1:0]  model_ctrl = 2'b11;
+  bit [7:0]  model_slip_run = 8'h08;
+  bit [7:0]  model_seen = '0;
+  bit [7:0]  model_dir = '0;
+  bit        model_evt_slip = 0;
+  int        run_plus [8];
+  int        run_minus [8];
+  bit        ctrl_write [HISTORY];
+  bit        run_write [HISTORY];
+  bit        slip_clear [HISTORY];
 
   function automatic int slot(int k);
     return (k + HISTORY) % HISTORY;
@@ -105,10 +134,46 @@
 
   function automatic bit [7:0] mismatch(bit [31:0] data);
     bit [7:0] m;
-    for (int q = 0; q < 8; q++) m[q] = data[4*q +: 4] != 0;
+    for (int q = 0; q < 8; q++) m[q] = data[4*q +: 4] != base_capture[4*q +: 4];
     return m;
   endfunction
 
+  function automatic int ones(bit [3:0] v);
+    return v[0] + v[1] + v[2] + v[3];
+  endfunction
+
+  // Score the word of the edge before and declare slips, with the registers as they stand before the edge
+  function automatic void slip_step(int k);
+    bit [7:0] reported = '0;
+    bit scored = sampled_valid[slot(k - 1)] && sampled_valid[slot(k - 2)] && sampled_valid[slot(k - 3)];
+    model_evt_slip = 0;
+    for (int q = 0; q < 8; q++) begin
+      bit [3:0] c = base_capture[4*q +: 4];
+      bit [3:0] e_prev = sampled_data[slot(k - 4)][4*q +: 4];
+      bit [3:0] e_now = sampled_data[slot(k - 3)][4*q +: 4];
+      bit [3:0] e_next = sampled_data[slot(k - 2)][4*q +: 4];
+      int limit = model_slip_run == 0 ? 1 : model_slip_run;
+      if (!model_ctrl[1]) begin
+        run_plus[q] = 0;
+        run_minus[q] = 0;
+      end else if (scored) begin
+        int s0 = ones(c ^ e_now);
+        run_plus[q] = ones(c ^ {e_next[0], e_now[3:1]}) < s0 ? run_plus[q] + 1 : 0;
+        run_minus[q] = ones(c ^ {e_now[2:0], e_prev[3]}) < s0 ? run_minus[q] + 1 : 0;
+        if (run_plus[q] >= limit || run_minus[q] >= limit) begin
+          if (!model_mask[q]) begin
+            reported[q] = 1;
+            model_dir[q] = run_plus[q] >= limit;
+            model_evt_slip = 1;
+          end
+          run_plus[q] = 0;
+          run_minus[q] = 0;
+        end
+      end
+    end
+    model_seen = (model_seen & ~(slip_clear[slot(k - 1)] ? sampled_wdata[slot(k - 1)] : 8'h00)) | reported;
+  endfunction
+
   always @(posedge clk) begin
     int k, k1, k2;
     bit [7:0] fail_before;
@@ -119,20 +184,39 @@
     k2 = slot(edge_count - 2);
     model_fail = mismatch(sampled_data[k2]) & ~model_mask & {8{sampled_valid[k1]}};
     model_status = (model_status & ~(status_clear[k1] ? sampled_wdata[k1] : 8'h00)) | fail_before;
+    slip_step(edge_count);
     if (mask_write[k1]) model_mask = sampled_wdata[k1];
+    if (ctrl_write[k1]) model_ctrl = sampled_wdata[k1][1:0];
+    if (run_write[k1]) model_slip_run = sampled_wdata[k1];
     sampled_data[k] = expect_data;
     sampled_valid[k] = expect_valid;
     sampled_request[k] = reg_req_valid;
     mask_write[k] = reg_req_valid && reg_req_write && reg_req_addr == FAIL_MASK;
     status_clear[k] = reg_req_valid && reg_req_write && reg_req_addr == FAIL_STATUS;
+    ctrl_write[k] = reg_req_valid && reg_req_write && reg_req_addr == LANE_CTRL;
+    run_write[k] = reg_req_valid && reg_req_write && reg_req_addr == SLIP_RUN;
+    slip_clear[k] = reg_req_valid && reg_req_write && reg_req_addr == SLIP_STATUS;
     sampled_wdata[k] = reg_req_wdata[7:0];
   end
 
+  function automatic void clear_runs();
+    foreach (run_plus[q]) begin
+      run_plus[q] = 0;
+      run_minus[q] = 0;
+    end
+  endfunction
+
   always @(negedge rst_n) begin
     judge = 0;
     model_mask = '0;
     model_status = '0;
     model_fail = '0;
+    model_ctrl = 2'b11;
+    model_slip_run = 8'h08;
+    model_seen = '0;
+    model_dir = '0;
+    model_evt_slip = 0;
+    clear_runs();
   end
 
   // Compare the words of each edge, between edges
@@ -142,6 +226,7 @@
     k1 = slot(edge_count - 1);
     fail_word[k] = capture_fail;
     evt_word[k] = evt_fail;
+    slip_evt_word[k] = evt_slip;
     if (judge) begin
       if (capture_fail !== model_fail)
         error($sformatf("capture_fail %h, expected %h under mask %h", capture_fail, model_fail, model_mask));
@@ -149,8 +234,9 @@
         error($sformatf("evt_fail %b, the word of the edge before was %h", evt_fail, fail_word[k1]));
       if (reg_rsp_valid !== sampled_request[k1])
         error($sformatf("reg_rsp_valid %b, one cycle after a request of %b", reg_rsp_valid, sampled_request[k1]));
-      if (capture_data !== '0) error($sformatf("capture_data %h on quiet samples", capture_data));
-      if (evt_slip !== 0) error("evt_slip on quiet samples");
+      if (capture_data !== base_capture)
+        error($sformatf("capture_data %h, expected %h on unchanging samples", capture_data, base_capture));
+      if (evt_slip !== model_evt_slip) error($sformatf("evt_slip %b, expected %b", evt_slip, model_evt_slip));
     end
   end
 
@@ -179,6 +265,10 @@
       check_data = 1;
       expected = model_mask;
     end
+    if (!write && addr == SLIP_STATUS) begin
+      check_data = 1;
+      expected = {model_dir, model_seen};
+    end
     if (reg_rsp_valid !== 0) error($sformatf("word %h answered in the edge that sampled it", addr));
 
     @(negedge clk);
@@ -233,6 +323,101 @@
     if (v !== 0) error($sformatf("write to trace word %h answers %h, expected 0", addr, v));
   endtask
 
+  // Trace freeze
+
+  // Trace writer reference. The lane leaves reset after the first edge that samples rst_n high, and the cycle
+  // after that edge is the even half of pair 0. The writer registers trace_freeze, decides each pair at the end
+  // of its even cycle and shows that decision as frozen until the next pair's, so frozen changes one or two
+  // cycles after the edge that samples a new level.
+  bit        writer_released = 0;
+  bit        writer_odd = 0;
+  bit        writer_freeze = 0;
+  bit        writer_frozen = 0;
+  bit [7:0]  writer_pointer = '0;
+  bit        cycle_odd [HISTORY];
+  bit [8:0]  pointer_word [HISTORY];
+  int        freeze_from = -1;
+  int        freeze_to = -1;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      writer_released <= 0;
+      writer_odd <= 0;
+      writer_freeze <= 0;
+      writer_frozen <= 0;
+      writer_pointer <= '0;
+    end else if (!writer_released) begin
+      writer_released <= 1;
+    end else begin
+      writer_odd <= !writer_odd;
+      writer_freeze <= trace_freeze;
+      if (!writer_odd) writer_frozen <= writer_freeze;
+      if (writer_odd && !writer_frozen) writer_pointer <= writer_pointer + 1'b1;
+    end
+  end
+
+  // Drive the freeze request for edges freeze_from to freeze_to - 1, and keep the word of each cycle
+  always @(negedge clk) begin
+    trace_freeze = edge_count + 1 >= freeze_from && edge_count + 1 < freeze_to;
+    cycle_odd[slot(edge_count)] = writer_odd;
+    pointer_word[slot(edge_count)] = {writer_frozen, writer_pointer};
+  end
+
+  int pointer_reads = 0;
+
+  function automatic string parity(int k);
+    return cycle_odd[slot(k)] ? "odd" : "even";
+  endfunction
+
+  // Read TRACE_POINTER in the cycle after edge k and compare it with the reference of that cycle
+  task automatic pointer_check(int k, int rise, int fall);
+    bit [31:0] value;
+    bit [8:0] expected;
+    request(0, TRACE_POINTER, 0, value, k);
+    expected = pointer_word[slot(k)];
+    pointer_reads++;
+    if (value !== {23'b0, expected})
+      error({$sformatf("TRACE_POINTER in the %s cycle after edge %0d (R %0d, F %0d) reads %h, ", parity(k), k, rise,
+                       fall, value),
+             $sformatf("frozen %b pointer %0d, expected frozen %b pointer %0d", value[8], value[7:0], expected[8],
+                       expected[7:0])});
+  endtask
+
+  // Raise the freeze request at an edge R that starts a cycle of the given parity, lower it at F = R + length,
+  // and read TRACE_POINTER in every second cycle from R-3 to F+4
+  task automatic freeze_case(bit odd_rise, int length, int phase);
+    int rise, fall, first = -1, last = -1;
+    rise = edge_count + 8;
+    if ((writer_odd ^ (rise - edge_count) % 2) != odd_rise) rise++;
+    fall = rise + length;
+    freeze_from = rise;
+    freeze_to = fall;
+    for (int k = rise - 3 + phase; k <= fall + 4; k += 2) pointer_check(k, rise, fall);
+    while (edge_count < fall + 6) @(negedge clk);
+    for (int k = rise - 3; k <= fall + 4; k++)
+      if (pointer_word[slot(k)][8]) begin
+        if (first < 0) first = k;
+        last = k;
+      end
+    if (first < 0)
+      note($sformatf("R %0d in an %s cycle, F R+%0d, reads from R%0d: never frozen, pointer %0d at F+4", rise,
+                     parity(rise), length, phase - 3, pointer_word[slot(fall + 4)][7:0]));
+    else
+      note({$sformatf("R %0d in an %s cycle, F R+%0d in an %s cycle, reads from R%0d: ", rise, parity(rise), length,
+                      parity(fall), phase - 3),
+            $sformatf("frozen after R+%0d to F+%0d at pointer %0d, pointer %0d at F+4", first - rise, last - fall,
+                      pointer_word[slot(first)][7:0], pointer_word[slot(fall + 4)][7:0])});
+  endtask
+
+  task automatic test_trace_freeze();
+    int lengths [5] = '{1, 2, 3, 4, 9};
+    note("trace freeze: TRACE_POINTER read in every cycle around the rise at edge R and the fall at edge F");
+    foreach (lengths[i])
+      for (int odd_rise = 0; odd_rise < 2; odd_rise++)
+        for (int phase = 0; phase < 2; phase++) freeze_case(odd_rise, lengths[i], phase);
+    note($sformatf("trace freeze: %0d TRACE_POINTER reads checked", pointer_reads));
+  endtask
+
   task automatic idle(int n);
     repeat (n) @(negedge clk);
   endtask
@@ -376,6 +561,152 @@
     reg_req_addr = '0;
   endtask
 
+  // Slip mask
+
+  // Check that evt_slip rises after edge r alone, or after no edge near it
+  function automatic void expect_slip_event(int r, bit reported, string what);
+    if (slip_evt_word[slot(r - 1)] || slip_evt_word[slot(r)] != reported || slip_evt_word[slot(r + 1)])
+      error($sformatf("%s: evt_slip %b%b%b after edges %0d to %0d, expected %b at %0d alone", what,
+                      slip_evt_word[slot(r - 1)], slip_evt_word[slot(r)], slip_evt_word[slot(r + 1)], r - 1, r + 1,
+                      reported, r));
+  endfunction
+
+  // Write the mask at edge E with one slip of pin q reported at E+1 or E+2
+  task automatic slip_edge_case(int q, bit [7:0] old_mask, bit [7:0] new_mask, int report_offset, int direction);
+    int e;
+    bit [31:0] status;
+    bit reported = report_offset == 1 ? !old_mask[q] : !new_mask[q];
+    bit old_dir;
+    note($sformatf("mask %h to %h, pin %0d slipping by %0d at E+%0d only", old_mask, new_mask, q, direction,
+                   report_offset));
+    write_word(FAIL_MASK, old_mask);
+    write_word(SLIP_STATUS, 'hFF);
+    request(0, SLIP_STATUS, 0, status);
+    old_dir = status[8 + q];
+    e = edge_count + 6;
+    slip_pins(8'h1 << q, direction, e + report_offset);
+    write_word(FAIL_MASK, new_mask, e);
+    idle(8);
+    expect_slip_event(e + report_offset, reported, $sformatf("slip at E+%0d", report_offset));
+    request(0, SLIP_STATUS, 0, status);
+    if (status[q] != reported || status[8 + q] != (reported ? direction > 0 : old_dir))
+      error($sformatf("SLIP_STATUS %h after a slip of pin %0d at E+%0d", status, q, report_offset));
+    note($sformatf("edge %0d is E: evt_slip %b after E+%0d, SLIP_STATUS %h", e, slip_evt_word[slot(e + report_offset)],
+                   report_offset, status));
+  endtask
+
+  task automatic test_slip_mask();
+    int e;
+    bit [31:0] status;
+
+    // Capture pairs of ones and zeros on every pin, with tracking off so that the offsets stay
+    note("slip mask: samples ff00 on every pin, tracking off");
+    apply_reset(6);
+    write_word(LANE_CTRL, 2);
+    judge = 0;
+    sample_word = {8{16'hFF00}};
+    idle(20);
+    base_capture = capture_data;
+    for (int q = 0; q < 8; q++)
+      if (!(base_capture[4*q +: 4] inside {4'h3, 4'h6, 4'hC, 4'h9}))
+        error($sformatf("pin %0d captures %h, not two ones beside two zeros", q, base_capture[4*q +: 4]));
+    idle(10);
+    clear_runs();
+    model_evt_slip = 0;
+    judge = 1;
+    write_word(FAIL_STATUS, 'hFF);
+    write_word(SLIP_RUN, 1);
+    read_expect(SLIP_STATUS, 0);
+    note($sformatf("captured word %h", base_capture));
+
+    // Set a mask bit, then clear it, with the slip on either side of the switch
+    slip_edge_case(2, 8'h00, 8'h04, 1, 1);
+    slip_edge_case(2, 8'h00, 8'h04, 2, -1);
+    slip_edge_case(2, 8'h04, 8'h00, 1, -1);
+    slip_edge_case(2, 8'h04, 8'h00, 2, -1);
+    slip_edge_case(7, 8'h7F, 8'hFF, 1, -1);
+    slip_edge_case(7, 8'h7F, 8'hFF, 2, 1);
+    slip_edge_case(0, 8'hFF, 8'hFE, 1, 1);
+    slip_edge_case(0, 8'hFF, 8'hFE, 2, 1);
+
+    // Slip a masked and an unmasked pin at the same edge
+    note("pins 5 and 6 slipping at the same edge, pin 5 masked");
+    write_word(FAIL_MASK, 0);
+    e = edge_count + 6;
+    slip_pins(8'h60, 1, e);
+    idle(8);
+    write_word(SLIP_STATUS, 'hFF);
+    write_word(FAIL_MASK, 'h20);
+    e = edge_count + 6;
+    slip_pins(8'h60, -1, e);
+    idle(8);
+    expect_slip_event(e, 1, "pins 5 and 6");
+    request(0, SLIP_STATUS, 0, status);
+    if (status[7:0] != 8'h40 || status[14:13] != 2'b01)
+      error($sformatf("SLIP_STATUS %h, expected pin 6 seen by -1 and pin 5 left by +1", status));
+
+    // Clear the status in the edge that slips a masked and an unmasked pin
+    note("W1C of pins 3 and 4 at the edge of their slips, pin 3 masked");
+    write_word(FAIL_MASK, 0);
+    e = edge_count + 6;
+    slip_pins(8'h18, 1, e);
+    idle(8);
+    write_word(FAIL_MASK, 'h08);
+    request(0, SLIP_STATUS, 0, status);
+    if (status[4:3] != 2'b11) error($sformatf("SLIP_STATUS %h after the mask write, expected pins 3 and 4 seen", status));
+    e = edge_count + 6;
+    slip_pins(8'h18, 1, e + 1);
+    write_word(SLIP_STATUS, 'h18, e);
+    idle(6);
+    expect_slip_event(e + 1, 1, "pins 3 and 4");
+    request(0, SLIP_STATUS, 0, status);
+    if (status[4:3] != 2'b10) error($sformatf("SLIP_STATUS %h, expected pin 4 seen and pin 3 cleared", status));
+
+    // Unmask a pin during a run of SLIP_RUN words
+    note("pin 1 unmasked in the second word of a run of 4, SLIP_RUN 4");
+    write_word(SLIP_RUN, 4);
+    write_word(FAIL_MASK, 'h02);
+    write_word(SLIP_STATUS, 'hFF);
+    e = edge_count + 10;
+    slip_pins(8'h02, 1, e, 4);
+    write_word(FAIL_MASK, 0, e - 3);
+    idle(8);
+    expect_slip_event(e, 1, "run unmasked in its second word");
+
+    // Unmask a pin at its masked slip, which restarts its run
+    note("pin 1 masked through its first slip of a run of 8 and unmasked at it");
+    write_word(FAIL_MASK, 'h02);
+    write_word(SLIP_STATUS, 'hFF);
+    e = edge_count + 12;
+    slip_pins(8'h02, 1, e + 4, 8);
+    write_word(FAIL_MASK, 0, e);
+    idle(10);
+    expect_slip_event(e, 0, "masked slip");
+    expect_slip_event(e + 4, 1, "first slip after the unmask");
+    request(0, SLIP_STATUS, 0, status);
+    if (status[7:0] != 8'h02 || !status[9]) error($sformatf("SLIP_STATUS %h, expected pin 1 seen by +1", status));
+
+    // Turn slip detection off
+    note("LANE_CTRL.slip at 0 with pins 0 to 3 masked");
+    write_word(SLIP_RUN, 1);
+    write_word(FAIL_MASK, 'h0F);
+    write_word(SLIP_STATUS, 'hFF);
+    write_word(LANE_CTRL, 0);
+    e = edge_count + 6;
+    for (int i = 0; i < 4; i++) slip_pins(8'hFF, i % 2 ? -1 : 1, e + 2 * i);
+    idle(14);
+    request(0, SLIP_STATUS, 0, status);
+    if (status[7:0] != 0) error($sformatf("SLIP_STATUS %h with slip detection off", status));
+    write_word(LANE_CTRL, 2);
+    e = edge_count + 6;
+    slip_pins(8'hFF, 1, e);
+    idle(8);
+    expect_slip_event(e, 1, "detection on again");
+    request(0, SLIP_STATUS, 0, status);
+    if (status[7:0] != 8'hF0 || status[15:12] != 4'hF)
+      error($sformatf("SLIP_STATUS %h, expected pins 4 to 7 seen by +1 beside masked pins 0 to 3", status));
+  endtask
+
   // Run
   initial begin
     real watchdog_ns = 100_000;
@@ -391,6 +722,8 @@
     join_none
     note($sformatf("clk %0.3f ns", clk_period));
     test_fail_mask();
+    test_slip_mask();
+    test_trace_freeze();
     finish();
   end
 
