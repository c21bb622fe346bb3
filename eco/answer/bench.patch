diff -ru base/model/scu_model.sv new/model/scu_model.sv
--- a/model/scu_model.sv
+++ b/model/scu_model.sv
@@ -181,6 +181,11 @@
     bit [31:0]  rd_seen [$];
     bit [31:0]  rd_seen_dc [$];
 
+    // Values a read could still return after a core reset cut it
+    bit         rd_cut;
+    bit [31:0]  rd_before [$];
+    bit [31:0]  rd_before_dc [$];
+
     int         slip_events;
 
     // A start near the load, whose cycle the ports do not show, may find the search still busy, in its last
@@ -306,6 +311,7 @@
 
     function void reset();
       trace_cand kept [$];
+      read_cut();
       reset_top();
       for (int n = 0; n < LANES; n++) reset_lane(n);
       cyc = 0;
@@ -1029,6 +1035,9 @@
 
     function void read_begin(bit [15:0] addr);
       rd_addr = addr;
+      rd_cut = 0;
+      rd_before.delete();
+      rd_before_dc.delete();
       rd_seen.delete();
       rd_seen_dc.delete();
       rd_alt_seen.delete();
@@ -1041,8 +1050,10 @@
       read_sample();
     endfunction
 
+    // Only a running core answers, so values of the cycles in reset or leaving it are not taken
     function void read_sample();
       bit [31:0] v, dc;
+      if (!ready()) return;
       if (per_cand(rd_addr)) begin
         foreach (cands[i]) begin
           v = read(rd_addr, cands[i], dc);
@@ -1065,6 +1076,29 @@
       rd_seen_dc.push_back(dc);
     endfunction
 
+    function void keep_before(bit [31:0] value, bit [31:0] dc);
+      foreach (rd_before[i]) if (rd_before[i] == value && rd_before_dc[i] == dc) return;
+      rd_before.push_back(value);
+      rd_before_dc.push_back(dc);
+    endfunction
+
+    // Set aside what the read has seen so far. The reset clears the hypotheses and the search cases that
+    // these values came from, so a read answered before the reset is judged against them alone.
+    function void read_cut();
+      if (per_cand(rd_addr)) begin
+        foreach (cands[i]) foreach (cands[i].seen[j]) keep_before(cands[i].seen[j], cands[i].seen_dc[j]);
+      end else begin
+        foreach (rd_seen[i]) keep_before(rd_seen[i], rd_seen_dc[i]);
+        foreach (rd_alt_seen[i]) keep_before(rd_alt_seen[i], rd_alt_seen_dc[i]);
+      end
+      rd_seen.delete();
+      rd_seen_dc.delete();
+      rd_alt_seen.delete();
+      rd_alt_seen_dc.delete();
+      rd_alt_index.delete();
+      rd_cut = 1;
+    endfunction
+
     // Take another case's result, phase and restart flag; the lanes have its phase by now
     function void search_alt_take(top_t alt);
       s.top.restarted = alt.restarted;
@@ -1098,8 +1132,26 @@
       return 1;
     endfunction
 
-    // True when value is one the register held; drops hypotheses that disagree
+    // True when value is one the register held; drops hypotheses that disagree. After a core reset in the
+    // read, a value from before the reset passes too; a read held until the core runs again is judged on
+    // the values after it.
     function bit read_end(bit [31:0] value, output string expected);
+      string earlier = "";
+      expected = "";
+      if (rd_cut) begin
+        foreach (rd_before[i]) if (((rd_before[i] ^ value) & ~rd_before_dc[i]) == 0) return 1;
+        foreach (rd_before[i]) earlier = {earlier, $sformatf(" %08h", rd_before[i])};
+        if (earlier == "") earlier = " nothing";
+        if (!read_after(value, expected)) begin
+          expected = {earlier, " before the reset and", expected == "" ? " nothing" : expected, " after it"};
+          return 0;
+        end
+        return 1;
+      end
+      return read_after(value, expected);
+    endfunction
+
+    function bit read_after(bit [31:0] value, output string expected);
       expected = "";
       if (per_cand(rd_addr)) begin
         trace_cand kept [$];
diff -ru base/tb/keatite_scu_reset_checks.svh new/tb/keatite_scu_reset_checks.svh
--- a/tb/keatite_scu_reset_checks.svh
+++ b/tb/keatite_scu_reset_checks.svh
@@ -134,3 +134,80 @@
     rd(TRACE_STATUS, status);
     if (status[1:0] != 0) error($sformatf("TRACE_STATUS %h after rearm", status));
   endtask
+
+  // Core reset in a core read
+
+  real clk_rise_at = 0;
+
+  always @(posedge clk) clk_rise_at = $realtime;
+
+  // Start every read in the same phase of clk, so that only the reset's offset moves from point to point
+  task automatic pclk_fall_in_phase();
+    do @(negedge pclk); while ($realtime - clk_rise_at >= clk_period / 3.0);
+  endtask
+
+  // rst_n falls at each point of a read, 2 ns apart, from the setup edge to the end of the access. The
+  // register holds a value that is neither 0 nor its reset value, so every read must end with pslverr and
+  // 0, or without error and the written value.
+  task automatic reset_in_read(string name, bit [15:0] addr, bit [31:0] value, bit [31:0] reset_value);
+    bit [31:0] v;
+    real span;
+    int points, refused = 0, answered = 0, failed = 0;
+    real first_answer = -1, last_answer = -1;
+    string failed_at = "";
+    string outcome;
+
+    // length of an undisturbed read
+    wr(addr, value);
+    pclk_fall_in_phase();
+    transfer(0, addr, 0, v, 1);
+    if (last_error || v != value)
+      error($sformatf("%s reads %h with pslverr %b, written %h", name, v, last_error, value));
+    span = 2 * pclk_half * (last_waits + 1) + pclk_half;
+    points = int'(span / 2.0) + 1;
+    note($sformatf("rst_n in a read of %s: %0d wait states, %0d reset points from 0 to %0.1f ns after the setup edge",
+                   name, last_waits, points, 2.0 * (points - 1)));
+
+    for (int k = 0; k < points; k++) begin
+      real at = 2.0 * k;
+      int errors_before = errors;
+
+      // read, with rst_n falling at the point
+      pclk_fall_in_phase();
+      fork
+        transfer(0, addr, 0, v, 1);
+        begin
+          #(at);
+          hold_core_reset(32 * clk_period);
+        end
+      join
+
+      // judge the outcome; the transfer check may have failed it already, so name the point in either case
+      outcome = $sformatf("rst_n %0.1f ns into a read of %s: pslverr %b prdata %h, written %h", at, name, last_error, v,
+                          value);
+      if (last_error ? v != 0 : v != value) begin
+        if (errors == errors_before) error(outcome);
+        else note(outcome);
+      end
+      if (errors != errors_before) begin
+        failed++;
+        failed_at = {failed_at, $sformatf(" %0.0f", at)};
+      end else if (last_error) begin
+        refused++;
+      end else begin
+        answered++;
+        if (first_answer < 0) first_answer = at;
+        last_answer = at;
+      end
+
+      // the reset has acted; write the value again
+      wait_ready();
+      rd_expect(addr, reset_value);
+      wr(addr, value);
+    end
+
+    note($sformatf("rst_n in a read of %s: %0d points, %0d with pslverr, %0d answered before the reset%s, %0d failed%s",
+                   name, points, refused, answered,
+                   answered > 0 ? $sformatf(" (%0.0f to %0.0f ns)", first_answer, last_answer) : "", failed,
+                   failed > 0 ? {" at", failed_at, " ns"} : ""));
+  endtask
diff -ru base/tb/keatite_scu_tb.sv new/tb/keatite_scu_tb.sv
--- a/tb/keatite_scu_tb.sv
+++ b/tb/keatite_scu_tb.sv
@@ -442,6 +442,7 @@
   end
 
   int last_waits = 0;
+  bit last_error = 0;
   int apb_presetn_rise = -1000;
   int presetn_edges = 0;
   real pready_rise = 0;
@@ -491,6 +492,7 @@
       penable = 0;
     end
     last_waits = waits;
+    last_error = err;
   endtask
 
   task automatic apb_idle();
@@ -575,8 +577,14 @@
         return;
       end
     endcase
+
+    // A core reset in the transfer: a read answered before it returns the value from before it, and one held
+    // until the core runs again returns the value from after it. A write may or may not have taken effect.
     if (model_resets != resets) begin
-      note($sformatf("access to %h spanned a core reset and returned %h without error", addr, rdata));
+      if (model_read && !model.read_end(rdata, expect_text))
+        error($sformatf("APB read %h spanned a core reset and returned %h without error, the model holds%s",
+                        addr, rdata, expect_text));
+      if (write) note($sformatf("write to %h spanned a core reset and ended without error", addr));
       return;
     end
     if (model_read && !model.read_end(rdata, expect_text))
diff -ru base/tb/keatite_scu_tests.svh new/tb/keatite_scu_tests.svh
--- a/tb/keatite_scu_tests.svh
+++ b/tb/keatite_scu_tests.svh
@@ -1434,6 +1434,13 @@
       rd_expect(lane_addr(k % 4, DESKEW_THRESHOLD), 'h10);
       cycles(10);
     end
+
+    // core reset at every point of a top and a lane register read. Quiet pins cast no deskew votes, so that
+    // a threshold write can't meet a tracking step at an edge that the model does not know.
+    quiet_inputs();
+    reset_in_read("NOMINAL_PHASE", NOMINAL_PHASE, 'h0B, 'h10);
+    reset_in_read("DESKEW_THRESHOLD of lane 1", lane_addr(1, DESKEW_THRESHOLD), 'h6D, 'h10);
+    random_traffic();
     run_cycles(200, "traffic");
     reset_early_in_cycle();
     run_cycles(100, "traffic after the early reset");
