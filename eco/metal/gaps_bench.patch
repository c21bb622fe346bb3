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
@@ -717,6 +717,7 @@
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
@@ -1434,6 +1435,8 @@
       cycles(10);
     end
     run_cycles(200, "traffic");
+    reset_early_in_cycle();
+    run_cycles(100, "traffic after the early reset");
   endtask
 
   // presetn in cycle k of a transfer, then an access in the first cycle after it rises
@@ -1840,6 +1843,7 @@
     #1.3;
     hold_core_reset(32 * clk_period);
     cycles(8);
+    capture_after_test_reset(5);
     exp_gap_period = 3;
 
     // Scanned flip-flops shift chain data from here on, so the model is not compared until the recovery reset
