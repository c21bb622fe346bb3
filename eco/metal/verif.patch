--- a/verif/mutants/mutate.py
+++ b/verif/mutants/mutate.py
@@ -96,6 +96,90 @@
         "  always_ff @(posedge clk) begin\n"
         "    request_valid <= reg_req_valid;\n"
         "  end\n")]),
+    "strobe_previous_last": ("rtl/top/strobe_capture.sv", "strobe_capture", [(
+        "  always_ff @(posedge clk or negedge rst_n) begin\n"
+        "    if (!rst_n) begin\n"
+        "      strobe <= '0;\n"
+        "      previous_last <= 1'b0;\n"
+        "    end else begin\n"
+        "      strobe <= strobe_word;\n"
+        "      previous_last <= strobe[15];\n"
+        "    end\n"
+        "  end\n",
+        "  always_ff @(posedge clk or negedge rst_n) begin\n"
+        "    if (!rst_n) begin\n"
+        "      strobe <= '0;\n"
+        "    end else begin\n"
+        "      strobe <= strobe_word;\n"
+        "    end\n"
+        "  end\n"
+        "\n"
+        "  always_ff @(posedge clk) begin\n"
+        "    previous_last <= strobe[15];\n"
+        "  end\n")]),
+    "search_best_start": ("rtl/top/window_search.sv", "window_search", [(
+        "          in_run <= 1'b0;\n"
+        "          best_start <= '0;\n"
+        "          best_length <= '0;\n"
+        "          any_loud <= 1'b0;\n",
+        "          in_run <= 1'b0;\n"
+        "          best_length <= '0;\n"
+        "          any_loud <= 1'b0;\n")]),
+    "scan_clock_previous": ("rtl/top/scan_clocking.sv", "scan_clocking", [(
+        "      scan_clock_previous <= 1'b0;\n"
+        "      pending <= 1'b0;\n",
+        "      pending <= 1'b0;\n"), (
+        "      scan_clock_previous <= scan_clock_seen;\n"
+        "      pending <= test_mode && (scan_clock_edge || pending) && !start;\n",
+        "      pending <= test_mode && (scan_clock_edge || pending) && !start;\n"), (
+        "  // Gate enables: all open in func.",
+        "  always_ff @(posedge clk) begin\n"
+        "    scan_clock_previous <= scan_clock_seen;\n"
+        "  end\n"
+        "\n"
+        "  // Gate enables: all open in func.")]),
+    "scan_settle_count": ("rtl/top/scan_clocking.sv", "scan_clocking", [(
+        "      scan_enable <= 1'b0;\n"
+        "      settle_count <= '0;\n"
+        "      capture_open <= 1'b0;\n",
+        "      scan_enable <= 1'b0;\n"
+        "      capture_open <= 1'b0;\n"), (
+        "      if (scan_enable_fall) begin\n"
+        "        settle_count <= 4'd1;\n"
+        "      end else if (settle_count == 4'd9) begin\n"
+        "        settle_count <= '0;\n"
+        "      end else if (settle_count != '0) begin\n"
+        "        settle_count <= settle_count + 4'd1;\n"
+        "      end\n",
+        ""), (
+        "  // Gate enables: all open in func.",
+        "  always_ff @(posedge clk) begin\n"
+        "    if (scan_enable_fall) begin\n"
+        "      settle_count <= 4'd1;\n"
+        "    end else if (settle_count == 4'd9) begin\n"
+        "      settle_count <= '0;\n"
+        "    end else if (settle_count != '0) begin\n"
+        "      settle_count <= settle_count + 4'd1;\n"
+        "    end\n"
+        "  end\n"
+        "\n"
+        "  // Gate enables: all open in func.")]),
+    "trace_freeze_seen": ("rtl/lane/lane_trace.sv", "lane_trace", [(
+        "      odd <= 1'b0;\n"
+        "      freeze_seen <= 1'b0;\n",
+        "      odd <= 1'b0;\n"), (
+        "      odd <= !odd;\n"
+        "      freeze_seen <= trace_freeze;\n",
+        "      odd <= !odd;\n"), (
+        "  // Write the pair in its odd cycle",
+        "  always_ff @(posedge clk) begin\n"
+        "    freeze_seen <= trace_freeze;\n"
+        "  end\n"
+        "\n"
+        "  // Write the pair in its odd cycle")]),
+    "slave_requesting": ("rtl/top/apb_slave.sv", "apb_slave", [(
+        "  assign local_answer = access && !requesting && (!core_target || (!core_ready && core_idle));\n",
+        "  assign local_answer = access && 1'b1 && (!core_target || (!core_ready && core_idle));\n")]),
 }
 
 
--- a/verif/mutants/run_proofs.sh
+++ b/verif/mutants/run_proofs.sh
@@ -8,7 +8,8 @@
 shift
 proofs=("$@")
 if [ ${#proofs[@]} -eq 0 ]; then
-  proofs=(lane16 lane33 lane92 scu12 scu23 scu31 bus lane_bus)
+  proofs=(lane16 lane33 lane92 scu12 scu23 scu31 bus lane_bus strobe_previous_last search_best_start slave_requesting
+    scan_clock_previous scan_settle_count trace_freeze_seen)
 fi
 
 if ! command -v sby > /dev/null; then
--- a/verif/mutants/proof_strobe_previous_last.sby
+++ b/verif/mutants/proof_strobe_previous_last.sby
@@ -0,0 +1,21 @@
+[options]
+mode prove
+depth 2
+multiclock on
+
+[engines]
+smtbmc z3
+
+[script]
+read_slang --top miter_strobe_previous_last strobe_capture.sv strobe_previous_last_strobe_capture_mutant.sv proof_strobe_previous_last.sv
+read_verilog -formal -DMITER=miter_strobe_previous_last -DFREE_BITS=16 proof_top.v
+prep -top proof_top
+flatten
+setundef -undriven -anyseq
+setundef -zero
+
+[files]
+@ROOT@/verif/mutants/proof_top.v
+@ROOT@/verif/mutants/proof_strobe_previous_last.sv
+@ROOT@/rtl/top/strobe_capture.sv
+@MUTANTS@/strobe_previous_last_strobe_capture_mutant.sv
--- a/verif/mutants/proof_strobe_previous_last.sv
+++ b/verif/mutants/proof_strobe_previous_last.sv
@@ -0,0 +1,31 @@
+// Proof: strobe_capture.previous_last never reset
+
+module miter_strobe_previous_last (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        reset_edge_seen,
+  input logic [15:0] free
+);
+  // Strobe word, from a register on the core clock
+  logic [15:0] strobe_word;
+
+  always_ff @(posedge clk) strobe_word <= free;
+
+  // Strobe capture as designed and with the mutant
+  logic [15:0] transitions_gold, transitions_mutant;
+
+  strobe_capture u_gold_capture (
+    .clk(clk), .rst_n(rst_n), .strobe_word(strobe_word), .transitions(transitions_gold));
+  strobe_capture_mutant u_mutant_capture (
+    .clk(clk), .rst_n(rst_n), .strobe_word(strobe_word), .transitions(transitions_mutant));
+
+  // Claim: the only output is the same in every step
+  always_comb assert (transitions_gold == transitions_mutant);
+
+  // Lemmas: the strobe register is reset, so its last sample is 0 at the first edge of any reset
+  always_comb begin
+    assert (u_gold_capture.strobe == u_mutant_capture.strobe);
+    if (!rst_n) assert (u_gold_capture.strobe == '0);
+    if (rst_n || reset_edge_seen) assert (u_gold_capture.previous_last == u_mutant_capture.previous_last);
+  end
+endmodule
--- a/verif/mutants/proof_search_best_start.sby
+++ b/verif/mutants/proof_search_best_start.sby
@@ -0,0 +1,24 @@
+[options]
+mode prove
+depth 2
+multiclock on
+
+[engines]
+smtbmc z3
+
+[script]
+read_slang --top miter_search_best_start cells.v scu_clock_gate.sv window_search.sv search_best_start_window_search_mutant.sv proof_search_best_start.sv
+read_verilog -formal -DMITER=miter_search_best_start -DFREE_BITS=81 proof_top.v
+prep -top proof_top
+flatten
+techmap t:$shiftx
+setundef -undriven -anyseq
+setundef -zero
+
+[files]
+@ROOT@/verif/mutants/cells.v
+@ROOT@/verif/mutants/proof_top.v
+@ROOT@/verif/mutants/proof_search_best_start.sv
+@ROOT@/rtl/lib/scu_clock_gate.sv
+@ROOT@/rtl/top/window_search.sv
+@MUTANTS@/search_best_start_window_search_mutant.sv
--- a/verif/mutants/proof_search_best_start.sv
+++ b/verif/mutants/proof_search_best_start.sv
@@ -0,0 +1,75 @@
+// Proof: window_search best_start not cleared at the start of a scan
+
+module miter_search_best_start (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        reset_edge_seen,
+  input logic [80:0] free
+);
+  // Inputs, from registers on the core clock
+  logic [15:0] transitions;
+  logic [15:0] count_limit;
+  logic [15:0] quiet_limit;
+  logic [4:0]  nominal_phase;
+  logic [4:0]  phase;
+  logic        start;
+  logic        phase_loaded;
+  logic [5:0]  unused;
+
+  always_ff @(posedge clk) begin
+    {transitions, count_limit, quiet_limit, nominal_phase, phase, start, phase_loaded, unused} <= free;
+  end
+
+  // The window search as designed and with the mutant
+  logic [15:0][15:0] bins_gold, bins_mutant;
+  logic [16:0] total_gold, total_mutant;
+  logic [22:0] status_gold, status_mutant;
+
+  window_search u_gold_search (
+    .clk(clk), .rst_n(rst_n), .test_enable(1'b0), .start(start), .transitions(transitions),
+    .count_limit(count_limit), .quiet_limit(quiet_limit), .nominal_phase(nominal_phase),
+    .phase(phase), .phase_loaded(phase_loaded), .bin_count(bins_gold), .total(total_gold),
+    .busy(status_gold[0]), .done(status_gold[1]), .failed(status_gold[2]), .centre(status_gold[6:3]),
+    .loaded_phase(status_gold[11:7]), .run_length(status_gold[16:12]), .load(status_gold[17]),
+    .load_phase(status_gold[22:18]));
+  window_search_mutant u_mutant_search (
+    .clk(clk), .rst_n(rst_n), .test_enable(1'b0), .start(start), .transitions(transitions),
+    .count_limit(count_limit), .quiet_limit(quiet_limit), .nominal_phase(nominal_phase),
+    .phase(phase), .phase_loaded(phase_loaded), .bin_count(bins_mutant), .total(total_mutant),
+    .busy(status_mutant[0]), .done(status_mutant[1]), .failed(status_mutant[2]), .centre(status_mutant[6:3]),
+    .loaded_phase(status_mutant[11:7]), .run_length(status_mutant[16:12]), .load(status_mutant[17]),
+    .load_phase(status_mutant[22:18]));
+
+  // Claim: every output is the same in every step, load_phase whenever load is 1. The loop filter takes
+  // load_phase only with load, so between searches the port may follow the stale best_start.
+  always_comb begin
+    assert (bins_gold == bins_mutant);
+    assert (total_gold == total_mutant);
+    assert (status_gold[17:0] == status_mutant[17:0]);
+    if (status_gold[17]) assert (status_gold[22:18] == status_mutant[22:18]);
+  end
+
+  // Lemmas: only best_start differs, and only while no run has been counted in the scan, since the first
+  // counted run always beats a best length of 0 and writes best_start. A run counted at step s is at most
+  // s long, so its length never wraps to 0 and ties with an empty best.
+  always_comb begin
+    assert (u_gold_search.state == u_mutant_search.state);
+    assert (u_gold_search.counted_transitions == u_mutant_search.counted_transitions);
+    assert (u_gold_search.counted_count == u_mutant_search.counted_count);
+    assert (u_gold_search.remaining == u_mutant_search.remaining);
+    assert (u_gold_search.quiet_bins == u_mutant_search.quiet_bins);
+    assert (u_gold_search.step == u_mutant_search.step);
+    assert (u_gold_search.previous_quiet == u_mutant_search.previous_quiet);
+    assert (u_gold_search.in_run == u_mutant_search.in_run);
+    assert (u_gold_search.run_start == u_mutant_search.run_start);
+    assert (u_gold_search.run_count == u_mutant_search.run_count);
+    assert (u_gold_search.best_length == u_mutant_search.best_length);
+    assert (u_gold_search.any_loud == u_mutant_search.any_loud);
+    if (u_gold_search.state == 3'd3 && u_gold_search.step == '0) assert (u_gold_search.previous_quiet);
+    if (u_gold_search.state == 3'd3 && u_gold_search.in_run)
+      assert ({1'b0, u_gold_search.run_count} + 6'd1 <= {1'b0, u_gold_search.step});
+    if (u_gold_search.best_length != '0) assert (u_gold_search.best_start == u_mutant_search.best_start);
+    assert (u_gold_search.u_gate_histogram.u_cell.enable_latched == u_mutant_search.u_gate_histogram.u_cell.enable_latched);
+    assert (u_gold_search.u_gate_search.u_cell.enable_latched == u_mutant_search.u_gate_search.u_cell.enable_latched);
+  end
+endmodule
--- a/verif/mutants/proof_slave_requesting.sby
+++ b/verif/mutants/proof_slave_requesting.sby
@@ -0,0 +1,26 @@
+[options]
+mode prove
+depth 4
+multiclock on
+
+[engines]
+smtbmc z3
+
+[script]
+read_slang --top miter_slave_requesting cells.v scu_clock_gate.sv scu_sync2.sv apb_slave.sv apb_bridge.sv slave_requesting_apb_slave_mutant.sv proof_slave_requesting.sv
+read_verilog -formal -DMITER=miter_slave_requesting -DFREE_BITS=71 proof_top.v
+prep -top proof_top
+flatten
+techmap t:$shiftx
+setundef -undriven -anyseq
+setundef -zero
+
+[files]
+@ROOT@/verif/mutants/cells.v
+@ROOT@/verif/mutants/proof_top.v
+@ROOT@/verif/mutants/proof_slave_requesting.sv
+@ROOT@/rtl/lib/scu_clock_gate.sv
+@ROOT@/rtl/lib/scu_sync2.sv
+@ROOT@/rtl/top/apb_slave.sv
+@ROOT@/rtl/top/apb_bridge.sv
+@MUTANTS@/slave_requesting_apb_slave_mutant.sv
--- a/verif/mutants/proof_slave_requesting.sv
+++ b/verif/mutants/proof_slave_requesting.sv
@@ -0,0 +1,83 @@
+// Proof: apb_slave '!requesting' stuck at 1 in the local answer
+
+module miter_slave_requesting (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        reset_edge_seen,
+  input logic [70:0] free
+);
+  // An APB clock of any timing, an APB reset within the core's, and a core side of any behaviour
+  logic        apb_clk;
+  logic        apb_release;
+  logic        apb_rst_n;
+  logic        core_ready_in;
+  logic        response_valid;
+  logic [31:0] response_data;
+
+  assign apb_clk = free[70];
+  assign apb_rst_n = rst_n && apb_release;
+
+  always_ff @(posedge clk) {apb_release, core_ready_in, response_valid, response_data} <= free[69:35];
+
+  // APB inputs on the APB clock. A transfer holds psel, its address, direction and data until pready.
+  logic        psel;
+  logic        penable;
+  logic        pwrite;
+  logic [15:0] paddr;
+  logic [15:0] pwdata;
+  logic        pready;
+
+  always_ff @(posedge apb_clk)
+    if (psel && !pready) penable <= free[34];
+    else {psel, penable, pwrite, paddr, pwdata} <= free[34:0];
+
+  // APB slave as designed and with the mutant, on one bridge
+  logic        start, start_mutant;
+  logic        finish, finish_mutant;
+  logic        requesting;
+  logic        core_idle;
+  logic        answered;
+  logic        core_ready;
+  logic [31:0] answer_data;
+  logic [31:0] prdata, prdata_mutant;
+  logic        pready_mutant;
+  logic        pslverr, pslverr_mutant;
+
+  apb_slave u_gold_slave (
+    .clk(apb_clk), .rst_n(apb_rst_n), .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr),
+    .prdata(prdata), .pready(pready), .pslverr(pslverr), .start(start), .finish(finish), .requesting(requesting),
+    .core_idle(core_idle), .answered(answered), .core_ready(core_ready), .answer_data(answer_data));
+
+  apb_slave_mutant u_mutant_slave (
+    .clk(apb_clk), .rst_n(apb_rst_n), .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr),
+    .prdata(prdata_mutant), .pready(pready_mutant), .pslverr(pslverr_mutant), .start(start_mutant),
+    .finish(finish_mutant), .requesting(requesting), .core_idle(core_idle), .answered(answered),
+    .core_ready(core_ready), .answer_data(answer_data));
+
+  apb_bridge u_apb_bridge (
+    .apb_clk(apb_clk), .apb_rst_n(apb_rst_n), .test_enable(1'b0), .start(start), .finish(finish),
+    .start_write(pwrite), .start_address(paddr[15:2]), .start_wdata(pwdata), .requesting(requesting),
+    .core_idle(core_idle), .answered(answered), .core_ready(core_ready), .answer_data(answer_data),
+    .core_clk(clk), .core_rst_n(rst_n), .core_ready_in(core_ready_in), .request_valid(),
+    .request_write(), .request_address(), .request_wdata(), .response_valid(response_valid),
+    .response_data(response_data));
+
+  // Claim: the slave with the mutant answers and requests as designed in every step
+  always_comb begin
+    assert (prdata_mutant == prdata);
+    assert (pready_mutant == pready);
+    assert (pslverr_mutant == pslverr);
+    assert (start_mutant == start);
+    assert (finish_mutant == finish);
+  end
+
+  // Lemmas: a core request is in flight only during the transfer that started it, for a core address
+  // and before pready, so the mutant's extra answer needs a core in reset seen idle, where the request
+  // aborts with the same answer. core_idle excludes answered by its definition.
+  always_comb
+    if (requesting) begin
+      assert (psel);
+      assert (!pready);
+      assert (u_gold_slave.core_target);
+    end
+endmodule
--- a/verif/mutants/proof_scan_clock_previous.sby
+++ b/verif/mutants/proof_scan_clock_previous.sby
@@ -0,0 +1,25 @@
+[options]
+mode prove
+depth 2
+multiclock on
+
+[engines]
+smtbmc z3
+
+[script]
+read_slang --top miter_scan_clock_previous cells.v scu_clock_gate.sv scu_sync2.sv scan_clocking.sv scan_clock_previous_scan_clocking_mutant.sv proof_scan_clock_previous.sv
+read_verilog -formal -DMITER=miter_scan_clock_previous -DFREE_BITS=3 proof_top.v
+prep -top proof_top
+flatten
+techmap t:$shiftx
+setundef -undriven -anyseq
+setundef -zero
+
+[files]
+@ROOT@/verif/mutants/cells.v
+@ROOT@/verif/mutants/proof_top.v
+@ROOT@/verif/mutants/proof_scan_clock_previous.sv
+@ROOT@/rtl/lib/scu_clock_gate.sv
+@ROOT@/rtl/lib/scu_sync2.sv
+@ROOT@/rtl/top/scan_clocking.sv
+@MUTANTS@/scan_clock_previous_scan_clocking_mutant.sv
--- a/verif/mutants/proof_scan_clock_previous.sv
+++ b/verif/mutants/proof_scan_clock_previous.sv
@@ -0,0 +1,66 @@
+// Proof: scan_clocking.scan_clock_previous never reset
+
+module miter_scan_clock_previous (
+  input logic       clk,
+  input logic       rst_n,
+  input logic       reset_edge_seen,
+  input logic [2:0] free
+);
+  // Test pins, from registers on clk. Unlike the other proofs, test_mode and scan_en are free here.
+  logic scan_clk;
+  logic scan_en;
+  logic test_mode;
+
+  always_ff @(posedge clk) begin
+    {scan_clk, scan_en, test_mode} <= free;
+  end
+
+  // Controller, as designed and with the mutant
+  logic       enable_gold, enable_mutant;
+  logic [4:0] branch_gold, branch_mutant;
+
+  scan_clocking u_gold (
+    .clk(clk), .rst_n(rst_n), .scan_clk(scan_clk), .scan_en(scan_en), .test_mode(test_mode),
+    .scan_enable(enable_gold), .clk_lane0(branch_gold[0]), .clk_lane1(branch_gold[1]), .clk_top(branch_gold[2]),
+    .clk_lane2(branch_gold[3]), .clk_lane3(branch_gold[4]));
+  scan_clocking_mutant u_mutant (
+    .clk(clk), .rst_n(rst_n), .scan_clk(scan_clk), .scan_en(scan_en), .test_mode(test_mode),
+    .scan_enable(enable_mutant), .clk_lane0(branch_mutant[0]), .clk_lane1(branch_mutant[1]),
+    .clk_top(branch_mutant[2]), .clk_lane2(branch_mutant[3]), .clk_lane3(branch_mutant[4]));
+
+  // Until the first edge of a reset the mutant may hold an old scan_clk level, which only blocks in reset see
+  logic settled;
+
+  assign settled = rst_n || reset_edge_seen;
+
+  // Claim: the scan enable and every branch clock are the same in every step
+  always_comb begin
+    assert (enable_gold == enable_mutant);
+    assert (branch_gold == branch_mutant);
+  end
+
+  // Lemmas for the induction
+  always_comb begin
+    if (settled) assert (u_gold.scan_clock_previous == u_mutant.scan_clock_previous);
+    if (!rst_n) assert (!u_gold.scan_clock_seen);
+    assert (u_gold.scan_clock_seen == u_mutant.scan_clock_seen);
+    assert (u_gold.scan_enable_seen == u_mutant.scan_enable_seen);
+    assert (u_gold.u_sync_scan_clk.stage1 == u_mutant.u_sync_scan_clk.stage1);
+    assert (u_gold.u_sync_scan_en.stage1 == u_mutant.u_sync_scan_en.stage1);
+    assert (u_gold.pending == u_mutant.pending);
+    assert (u_gold.idle_previous == u_mutant.idle_previous);
+    assert (u_gold.scan_enable == u_mutant.scan_enable);
+    assert (u_gold.settle_count == u_mutant.settle_count);
+    assert (u_gold.capture_open == u_mutant.capture_open);
+    assert (u_gold.open_lane3 == u_mutant.open_lane3);
+    assert (u_gold.open_lane2 == u_mutant.open_lane2);
+    assert (u_gold.open_top == u_mutant.open_top);
+    assert (u_gold.open_lane1 == u_mutant.open_lane1);
+    assert (u_gold.open_lane0 == u_mutant.open_lane0);
+    assert (u_gold.u_gate_lane0.u_cell.enable_latched == u_mutant.u_gate_lane0.u_cell.enable_latched);
+    assert (u_gold.u_gate_lane1.u_cell.enable_latched == u_mutant.u_gate_lane1.u_cell.enable_latched);
+    assert (u_gold.u_gate_top.u_cell.enable_latched == u_mutant.u_gate_top.u_cell.enable_latched);
+    assert (u_gold.u_gate_lane2.u_cell.enable_latched == u_mutant.u_gate_lane2.u_cell.enable_latched);
+    assert (u_gold.u_gate_lane3.u_cell.enable_latched == u_mutant.u_gate_lane3.u_cell.enable_latched);
+  end
+endmodule
--- a/verif/mutants/proof_scan_settle_count.sby
+++ b/verif/mutants/proof_scan_settle_count.sby
@@ -0,0 +1,25 @@
+[options]
+mode prove
+depth 2
+multiclock on
+
+[engines]
+smtbmc z3
+
+[script]
+read_slang --top miter_scan_settle_count cells.v scu_clock_gate.sv scu_sync2.sv scan_clocking.sv scan_settle_count_scan_clocking_mutant.sv proof_scan_settle_count.sv
+read_verilog -formal -DMITER=miter_scan_settle_count -DFREE_BITS=3 -DRESET_STEPS=20 proof_top.v
+prep -top proof_top
+flatten
+techmap t:$shiftx
+setundef -undriven -anyseq
+setundef -zero
+
+[files]
+@ROOT@/verif/mutants/cells.v
+@ROOT@/verif/mutants/proof_top.v
+@ROOT@/verif/mutants/proof_scan_settle_count.sv
+@ROOT@/rtl/lib/scu_clock_gate.sv
+@ROOT@/rtl/lib/scu_sync2.sv
+@ROOT@/rtl/top/scan_clocking.sv
+@MUTANTS@/scan_settle_count_scan_clocking_mutant.sv
--- a/verif/mutants/proof_scan_settle_count.sv
+++ b/verif/mutants/proof_scan_settle_count.sv
@@ -0,0 +1,81 @@
+// Proof: scan_clocking.settle_count never reset
+
+module miter_scan_settle_count (
+  input logic       clk,
+  input logic       rst_n,
+  input logic       reset_edge_seen,
+  input logic [2:0] free
+);
+  // Test pins, from registers on clk. Unlike the other proofs, test_mode and scan_en are free here.
+  logic scan_clk;
+  logic scan_en;
+  logic test_mode;
+
+  always_ff @(posedge clk) begin
+    {scan_clk, scan_en, test_mode} <= free;
+  end
+
+  // Controller, as designed and with the mutant
+  logic       enable_gold, enable_mutant;
+  logic [4:0] branch_gold, branch_mutant;
+
+  scan_clocking u_gold (
+    .clk(clk), .rst_n(rst_n), .scan_clk(scan_clk), .scan_en(scan_en), .test_mode(test_mode),
+    .scan_enable(enable_gold), .clk_lane0(branch_gold[0]), .clk_lane1(branch_gold[1]), .clk_top(branch_gold[2]),
+    .clk_lane2(branch_gold[3]), .clk_lane3(branch_gold[4]));
+  scan_clocking_mutant u_mutant (
+    .clk(clk), .rst_n(rst_n), .scan_clk(scan_clk), .scan_en(scan_en), .test_mode(test_mode),
+    .scan_enable(enable_mutant), .clk_lane0(branch_mutant[0]), .clk_lane1(branch_mutant[1]),
+    .clk_top(branch_mutant[2]), .clk_lane2(branch_mutant[3]), .clk_lane3(branch_mutant[4]));
+
+  // Count the rising edges of the present reset. The proof top holds a reset for 20 steps, ten rising edges,
+  // a third of the specification's 32 cycles, and the count stops at 15.
+  logic [3:0] reset_edges = '0;
+
+  always_ff @(posedge clk) begin
+    if (rst_n) reset_edges <= '0;
+    else if (reset_edges != 4'd15) reset_edges <= reset_edges + 4'd1;
+  end
+
+  always_comb begin
+    if (rst_n) assume (reset_edges == '0 || reset_edges >= 4'd9);
+  end
+
+  // Claim: the scan enable and every branch clock are the same in every step
+  always_comb begin
+    assert (enable_gold == enable_mutant);
+    assert (branch_gold == branch_mutant);
+  end
+
+  // Lemmas for the induction. In reset the fall of the scan enable is 0, so the mutant's count runs on to 9
+  // and stops at 0, or wraps from 15 to 0, and a count still running is larger than the edges seen so far.
+  always_comb begin
+    if (rst_n) assert (u_gold.settle_count == u_mutant.settle_count);
+    if (!rst_n) begin
+      assert (u_gold.settle_count == '0);
+      assert (!u_gold.scan_enable);
+      if (u_mutant.settle_count != '0 && u_mutant.settle_count <= 4'd9)
+        assert (u_mutant.settle_count > reset_edges);
+      if (u_mutant.settle_count >= 4'd10) assert (5'(u_mutant.settle_count) >= 5'd10 + 5'(reset_edges));
+    end
+    assert (u_gold.scan_clock_previous == u_mutant.scan_clock_previous);
+    assert (u_gold.scan_clock_seen == u_mutant.scan_clock_seen);
+    assert (u_gold.scan_enable_seen == u_mutant.scan_enable_seen);
+    assert (u_gold.u_sync_scan_clk.stage1 == u_mutant.u_sync_scan_clk.stage1);
+    assert (u_gold.u_sync_scan_en.stage1 == u_mutant.u_sync_scan_en.stage1);
+    assert (u_gold.pending == u_mutant.pending);
+    assert (u_gold.idle_previous == u_mutant.idle_previous);
+    assert (u_gold.scan_enable == u_mutant.scan_enable);
+    assert (u_gold.capture_open == u_mutant.capture_open);
+    assert (u_gold.open_lane3 == u_mutant.open_lane3);
+    assert (u_gold.open_lane2 == u_mutant.open_lane2);
+    assert (u_gold.open_top == u_mutant.open_top);
+    assert (u_gold.open_lane1 == u_mutant.open_lane1);
+    assert (u_gold.open_lane0 == u_mutant.open_lane0);
+    assert (u_gold.u_gate_lane0.u_cell.enable_latched == u_mutant.u_gate_lane0.u_cell.enable_latched);
+    assert (u_gold.u_gate_lane1.u_cell.enable_latched == u_mutant.u_gate_lane1.u_cell.enable_latched);
+    assert (u_gold.u_gate_top.u_cell.enable_latched == u_mutant.u_gate_top.u_cell.enable_latched);
+    assert (u_gold.u_gate_lane2.u_cell.enable_latched == u_mutant.u_gate_lane2.u_cell.enable_latched);
+    assert (u_gold.u_gate_lane3.u_cell.enable_latched == u_mutant.u_gate_lane3.u_cell.enable_latched);
+  end
+endmodule
--- a/verif/mutants/proof_trace_freeze_seen.sby
+++ b/verif/mutants/proof_trace_freeze_seen.sby
@@ -0,0 +1,25 @@
+[options]
+mode prove
+depth 2
+multiclock on
+
+[engines]
+smtbmc z3
+
+[script]
+read_slang --top miter_trace_freeze_seen cells.v scu_clock_gate.sv scu_sram_256x64.sv lane_trace.sv trace_freeze_seen_lane_trace_mutant.sv proof_trace_freeze_seen.sv
+read_verilog -formal -DMITER=miter_trace_freeze_seen -DFREE_BITS=76 proof_top.v
+prep -top proof_top
+flatten
+techmap t:$shiftx
+setundef -undriven -anyseq
+setundef -zero
+
+[files]
+@ROOT@/verif/mutants/cells.v
+@ROOT@/verif/mutants/proof_top.v
+@ROOT@/verif/mutants/proof_trace_freeze_seen.sv
+@ROOT@/rtl/lib/scu_clock_gate.sv
+@ROOT@/rtl/lib/scu_sram_256x64.sv
+@ROOT@/rtl/lane/lane_trace.sv
+@MUTANTS@/trace_freeze_seen_lane_trace_mutant.sv
--- a/verif/mutants/proof_trace_freeze_seen.sv
+++ b/verif/mutants/proof_trace_freeze_seen.sv
@@ -0,0 +1,79 @@
+// Proof: lane_trace.freeze_seen never reset
+
+module miter_trace_freeze_seen (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        reset_edge_seen,
+  input logic [75:0] free
+);
+  // Inputs, from registers on the lane clock: the captured word, the edge fields and the register block's reads
+  logic [31:0] capture_data;
+  logic [31:0] edge_fields;
+  logic        read_start;
+  logic [9:0]  read_address;
+  logic        trace_freeze;
+
+  always_ff @(posedge clk) begin
+    {capture_data, edge_fields, read_start, read_address} <= free[74:0];
+  end
+
+  // The freeze comes from the top's corridor register, which the core reset clears, and the lane's reset is
+  // asserted with the core's
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) trace_freeze <= 1'b0;
+    else trace_freeze <= free[75];
+  end
+
+  // Traces, as designed and with the mutant
+  logic        done_gold, done_mutant;
+  logic [31:0] data_gold, data_mutant;
+  logic [7:0]  pointer_gold, pointer_mutant;
+  logic        frozen_gold, frozen_mutant;
+
+  lane_trace u_gold (
+    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .capture_data(capture_data), .edge_fields(edge_fields),
+    .trace_freeze(trace_freeze), .read_start(read_start), .read_address(read_address), .read_done(done_gold),
+    .read_data(data_gold), .pointer(pointer_gold), .frozen(frozen_gold));
+  lane_trace_mutant u_mutant (
+    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .capture_data(capture_data), .edge_fields(edge_fields),
+    .trace_freeze(trace_freeze), .read_start(read_start), .read_address(read_address), .read_done(done_mutant),
+    .read_data(data_mutant), .pointer(pointer_mutant), .frozen(frozen_mutant));
+
+  // Until the first edge of a reset the mutant may still hold a freeze, which only blocks in reset can see
+  logic settled;
+
+  assign settled = rst_n || reset_edge_seen;
+
+  // Both designs make the same SRAM accesses once settled, so the SRAMs return the same words
+  always_comb begin
+    if (settled) begin
+      assert (u_gold.u_ram_capture.u_macro.access == u_mutant.u_ram_capture.u_macro.access);
+      assert (u_gold.u_ram_edge.u_macro.access == u_mutant.u_ram_edge.u_macro.access);
+    end
+    assume (u_gold.u_ram_capture.u_macro.read_data == u_mutant.u_ram_capture.u_macro.read_data);
+    assume (u_gold.u_ram_edge.u_macro.read_data == u_mutant.u_ram_edge.u_macro.read_data);
+  end
+
+  // Claim: every output of the traces is the same in every step
+  always_comb begin
+    assert (done_gold == done_mutant);
+    assert (data_gold == data_mutant);
+    assert (pointer_gold == pointer_mutant);
+    assert (frozen_gold == frozen_mutant);
+  end
+
+  // Lemmas for the induction: the freeze input register differs only until the first edge of a reset
+  always_comb begin
+    if (settled) assert (u_gold.freeze_seen == u_mutant.freeze_seen);
+    if (!rst_n) assert (!trace_freeze);
+    if (!rst_n) assert (!u_gold.freeze_seen);
+    assert (u_gold.odd == u_mutant.odd);
+    assert (u_gold.read_pending == u_mutant.read_pending);
+    assert (u_gold.read_returned == u_mutant.read_returned);
+    assert (u_gold.read_edge == u_mutant.read_edge);
+    assert (u_gold.read_half == u_mutant.read_half);
+    assert (u_gold.capture_hold == u_mutant.capture_hold);
+    assert (u_gold.edge_hold == u_mutant.edge_hold);
+    assert (u_gold.u_gate_hold.u_cell.enable_latched == u_mutant.u_gate_hold.u_cell.enable_latched);
+  end
+endmodule
