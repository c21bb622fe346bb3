--- a/tb/keatite_scu_reset_checks.svh
+++ b/tb/keatite_scu_reset_checks.svh
@@ -0,0 +1,136 @@
+  // Reset edge checks
+
+  // A core reset asserted in the first half of a cycle must clear the fail flags before the next rising
+  // edge, since every internal reset is asserted asynchronously and the bench compares at the falling edge.
+  task automatic reset_early_in_cycle();
+    int waited = 0;
+    note("core reset in the first half of a cycle, with every pin failing");
+    all_pins(RANDOM);
+    exp_on = 1;
+    exp_gap_period = 0;
+
+    // fail every pin until every flag is set
+    do begin
+      @(posedge clk);
+      #1.0;
+      flip_next = '1;
+      waited++;
+    end while (capture_fail != '1 && waited < 40);
+    if (capture_fail != '1)
+      error($sformatf("fail flags %h after %0d failing words, expected all set", capture_fail, waited));
+
+    // assert the reset well before the falling edge that compares
+    note($sformatf("reset asserted 1 ns after a rising edge, fail flags %h", capture_fail));
+    hold_core_reset(32 * clk_period);
+    wait_ready();
+    quiet_inputs();
+  endtask
+
+  // Capture pulses after a core reset in test_mode, against a model whose internal resets follow the pin
+  scu_model  pin_reset_model;
+  bit        capture_judge = 0;
+  int        capture_steps = 0;
+  int        capture_misses = 0;
+  inputs_t   capture_in;
+  inputs_t   release_in [5];
+  int        release_edges = 0;
+
+  always @(posedge clk) begin
+    capture_in <= cur_in;
+    if (!rst_n) release_edges <= 0;
+    else if (release_edges < 5) begin
+      release_edges <= release_edges + 1;
+      release_in[release_edges] <= cur_in;
+    end
+  end
+
+  always @(negedge clk) if (capture_judge && capture_at_edge) begin
+    pin_reset_model.step(capture_in, ALL_BRANCHES);
+    capture_steps++;
+    if (capture_valid !== pin_reset_model.capture_valid() || capture_fail !== pin_reset_model.capture_fail() ||
+        capture_data !== pin_reset_model.capture_data()) begin
+      capture_misses++;
+      error($sformatf("capture pulse %0d after the reset: capture_valid %b fail %h data %h, model %b %h %h",
+                      capture_steps, capture_valid, capture_fail, capture_data, pin_reset_model.capture_valid(),
+                      pin_reset_model.capture_fail(), pin_reset_model.capture_data()));
+    end
+  end
+
+  // Raise and lower scan_en with no scan_clk edge, so that the only pulses are the two capture pulses
+  task automatic capture_only();
+    @(negedge clk);
+    #1.1;
+    scan_en = 1;
+    cycles(6);
+    @(negedge clk);
+    #1.1;
+    scan_en = 0;
+    cycles(40);
+  endtask
+
+  // Every internal reset comes straight from rst_n in test_mode, so the first capture pulse after the
+  // reset already steps every branch, lanes included
+  task automatic capture_after_test_reset(int sequences);
+    judge_core = 0;
+    pin_reset_model = new();
+    pin_reset_model.set_width(model.W);
+    pin_reset_model.reset();
+    pin_reset_model.s.top.sync1 = 1;
+    pin_reset_model.s.top.sync2 = 1;
+    pin_reset_model.s.top.rst_launch = 1;
+    pin_reset_model.s.top.rst_corridor = 1;
+    for (int n = 0; n < LANES; n++) pin_reset_model.s.lane[n].run = 1;
+
+    // The controller leaves reset with every gate open, as in func, and closes them in sequence order. Lanes 3
+    // and 2 therefore take one pulse after the release, the top two, lane 1 three and lane 0 four.
+    if (release_edges < 5)
+      error($sformatf("only %0d edges since the reset, expected the gates to have closed", release_edges));
+    pin_reset_model.step(release_in[0], 5'b11111);
+    pin_reset_model.step(release_in[1], 5'b10011);
+    pin_reset_model.step(release_in[2], 5'b00011);
+    pin_reset_model.step(release_in[3], 5'b00001);
+
+    // judge every output at each capture pulse
+    capture_steps = 0;
+    capture_misses = 0;
+    capture_judge = 1;
+    for (int i = 0; i < sequences; i++) capture_only();
+    capture_judge = 0;
+    note($sformatf("capture only, %0d sequences after the reset in test_mode: %0d capture pulses, %0d differ",
+                   sequences, capture_steps, capture_misses));
+    if (capture_steps != 2 * sequences)
+      error($sformatf("%0d capture pulses seen, expected %0d", capture_steps, 2 * sequences));
+  endtask
+
+  // Back-to-back reads keep one distance in clk cycles, which can keep every lane request in one pair
+  // parity, so read a frozen entry of every lane after 0 to 5 idle pclk cycles
+  task automatic trace_reads_spread();
+    bit [31:0] status, v;
+    int entry;
+    note("freeze on a fail, then lane trace reads started 0 to 5 pclk cycles apart");
+    wr(POST_TRIGGER, 0);
+    wr(CTRL, 5);
+    cycles(4);
+    flip_next = 32'h0020_0000;
+    cycles(40);
+    rd(TRACE_STATUS, status);
+    if (status[1:0] != 2'b11) error($sformatf("TRACE_STATUS %h, expected triggered and frozen", status));
+
+    // read two words of each of the six newest entries, each after its own idle gap
+    for (int gap = 0; gap < 6; gap++) begin
+      entry = (status[15:8] + 255 - gap) % 256;
+      for (int n = 0; n < 4; n++) begin
+        repeat (gap) @(negedge pclk);
+        rd(lane_addr(n, CAPTURE_TRACE + 2 * entry + gap % 2), v);
+        repeat (gap) @(negedge pclk);
+        rd(lane_addr(n, EDGE_TRACE + 2 * entry + 1 - gap % 2), v);
+      end
+    end
+    note(model.cand_summary());
+
+    // rearm and resume
+    wr(TRACE_CTRL, 1);
+    cycles(30);
+    rd(TRACE_STATUS, status);
+    if (status[1:0] != 0) error($sformatf("TRACE_STATUS %h after rearm", status));
+  endtask
--- a/tb/keatite_scu_tb.sv
+++ b/tb/keatite_scu_tb.sv
@@ -443,10 +443,14 @@
 
   int last_waits = 0;
   int apb_presetn_rise = -1000;
+  int presetn_edges = 0;
   real pready_rise = 0;
 
   always @(posedge pready) pready_rise = $realtime;
 
+  // Count pclk edges since presetn rose
+  always @(posedge pclk) presetn_edges <= presetn ? presetn_edges + 1 : 0;
+
   task automatic apb_raw(input bit write, input bit [15:0] addr, input bit [31:0] data,
                          output bit [31:0] rdata, output bit err, output int waits, output bit aborted);
     rdata = 0;
@@ -498,8 +502,6 @@
   // Ready seen over a transfer: 0 never, 1 always, 2 changed near it
   function automatic int ready_class(int start_cycle);
     if (ready_changed >= start_cycle - 16) return 2;
-    // presetn resets the ready status, so only a ready core may still show as not ready
-    if (apb_presetn_rise >= start_cycle - 16 && ready_now) return 2;
     return ready_now;
   endfunction
 
@@ -511,6 +513,7 @@
     int kind = scu_model::decode(addr);
     int start_cycle;
     int start_model_cycle;
+    bit with_presetn;
     string expect_text;
     bit model_read = !write && kind == 2;
     bit mask_write = write && kind == 2 && addr[15] && addr[12:2] == 7;
@@ -519,6 +522,7 @@
     if (!immediate) @(negedge pclk);
     start_cycle = cycle;
     start_model_cycle = model.cyc;
+    with_presetn = presetn_edges == 0;
     if (model_read) begin
       model.read_begin(addr);
       rd_active = 1;
@@ -538,6 +542,8 @@
     end
     if (kind == 1) begin
       int rc = ready_class(start_cycle);
+      // ID [0] shows the ready status, which presetn resets and which is seen again through a synchronizer
+      if (apb_presetn_rise >= start_cycle - 16 && rc == 1) rc = 2;
       if (err) error("APB ID read with pslverr");
       if (waits != 1 && apb_presetn_rise < start_cycle - 16) error($sformatf("APB ID read with %0d wait states", waits));
       if (waits != 1) note($sformatf("ID access after presetn with %0d wait states", waits));
@@ -558,7 +564,14 @@
         return;
       end
       default: if (err) begin
-        error($sformatf("APB %s %h answered with pslverr", write ? "write" : "read", addr));
+        // The interface lets the first access start only in the cycle after presetn rises
+        if (with_presetn) begin
+          if (rdata != 0) error($sformatf("APB %h errored with prdata %h", addr, rdata));
+          note($sformatf("access to %h that started as presetn rose answered with pslverr", addr));
+          return;
+        end
+        error($sformatf("APB %s %h answered with pslverr%s", write ? "write" : "read", addr,
+                        apb_presetn_rise >= start_cycle - 16 ? " after presetn, with the core ready" : ""));
         return;
       end
     endcase
@@ -717,6 +730,7 @@
     end
   endtask
 
+  `include "keatite_scu_reset_checks.svh"
   `include "keatite_scu_tests.svh"
 
   // Run selection
--- a/tb/keatite_scu_tests.svh
+++ b/tb/keatite_scu_tests.svh
@@ -1295,6 +1295,7 @@
     freeze_case("a fail", 13, 0, 0, 32'h8000_0000);
     freeze_case("a fail", 0, 1, 0, 32'h0000_0001);
     freeze_case("two fails", 6, 1, 0, 32'h8000_0001);
+    trace_reads_spread();
 
     // freeze while a lane trace read is in flight
     note("freeze during a trace read");
@@ -1434,10 +1435,12 @@
       cycles(10);
     end
     run_cycles(200, "traffic");
+    reset_early_in_cycle();
+    run_cycles(100, "traffic after the early reset");
   endtask
 
-  // presetn in cycle k of a transfer, then an access in the first cycle after it rises
-  task automatic apb_reset_in_transfer(int k, int kind, bit core_too);
+  // presetn in cycle k of a transfer, then an access that starts the given number of cycles after it rises
+  task automatic apb_reset_in_transfer(int k, int kind, bit core_too, int start_delay = 0);
     bit [31:0] v;
     bit [15:0] target;
     bit write = 0;
@@ -1468,8 +1471,13 @@
         hold_apb_reset(16 * pclk_half);
       end
     join
-    // the new access starts with presetn high
-    transfer(0, NOMINAL_PHASE, 0, v, 1);
+    // start the new access as presetn rises, or in a later cycle
+    if (start_delay == 0) begin
+      transfer(0, NOMINAL_PHASE, 0, v, 1);
+    end else begin
+      repeat (start_delay - 1) @(negedge pclk);
+      transfer(0, NOMINAL_PHASE, 0, v);
+    end
     if (core_too) wait_ready();
     rd(NOMINAL_PHASE, v);
   endtask
@@ -1486,10 +1494,10 @@
     note($sformatf("lane trace read takes %0d wait states", last_waits));
     for (int k = 0; k < last_waits + 3; k++)
       for (int kind = 0; kind < 4; kind++) begin
-        apb_reset_in_transfer(k, kind, 0);
+        apb_reset_in_transfer(k, kind, 0, (k + kind) % 4);
         cycles(3);
       end
-    note("presetn in every cycle of a transfer done");
+    note("presetn in every cycle of a transfer done, the next access 0 to 3 cycles after it");
     rd_expect(NOMINAL_PHASE, 9);
     run_cycles(200, "traffic");
   endtask
@@ -1840,6 +1848,7 @@
     #1.3;
     hold_core_reset(32 * clk_period);
     cycles(8);
+    capture_after_test_reset(5);
     exp_gap_period = 3;
 
     // Scanned flip-flops shift chain data from here on, so the model is not compared until the recovery reset
