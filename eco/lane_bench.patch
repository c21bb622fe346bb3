--- a/tb/lane_mask_tb.sv
+++ b/tb/lane_mask_tb.sv
@@ -0,0 +1,397 @@
+// Lane fail mask testbench
+
+`timescale 1ns/1ps
+
+module lane_mask_tb;
+
+  // Ports
+  logic         clk = 0;
+  logic         rst_n = 1;
+  logic [127:0] sample_word = '0;
+  logic [31:0]  expect_data = '0;
+  logic         expect_valid = 0;
+  wire  [31:0]  capture_data;
+  wire  [7:0]   capture_fail;
+  logic [4:0]   phase = 5'd16;
+  logic         reg_req_valid = 0;
+  logic         reg_req_write = 0;
+  logic [10:0]  reg_req_addr = '0;
+  logic [31:0]  reg_req_wdata = '0;
+  wire          reg_rsp_valid;
+  wire  [31:0]  reg_rsp_rdata;
+  wire          evt_slip;
+  wire          evt_fail;
+  logic         trace_freeze = 0;
+  logic         scan_en = 0;
+  logic         test_mode = 0;
+  logic [7:0]   scan_in = '0;
+  wire  [7:0]   scan_out;
+
+  scu_lane dut (.*);
+
+  localparam logic [10:0] FAIL_STATUS = 11'h004, FAIL_MASK = 11'h007, HOLE = 11'h00F, TRACE_POINTER = 11'h006,
+                          CAPTURE_TRACE = 11'h400, EDGE_TRACE = 11'h600;
+  localparam int HISTORY = 64;
+
+  string test_name = "fail_mask";
+  real   clk_period = 7.5;
+  int    errors = 0;
+
+  // Reporting
+
+  task automatic note(string text);
+    $display("[%0t] %s: %s", $realtime, test_name, text);
+  endtask
+
+  function automatic void error(string text);
+    errors++;
+    if (errors > 20) return;
+    $display("ERROR [%0t] edge %0d: %s", $realtime, edge_count, text);
+    if (errors == 20) begin
+      $display("BENCH FAIL after %0d errors", errors);
+      $finish;
+    end
+  endfunction
+
+  task automatic finish();
+    if (errors == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL with %0d errors", errors);
+    $finish;
+  endtask
+
+  // Clock and edge count. Inputs change on the falling edge, so edge k samples what was driven before it.
+  int edge_count = 0;
+
+  initial begin : core_clock
+    #(clk_period);
+    forever #(clk_period / 2.0) clk = ~clk;
+  end
+
+  // Expected bits to flip, by the edge that samples them. The samples stay at 0, so every captured bit is 0
+  // and a nonzero expected nibble is a mismatch.
+  bit [7:0] flip_at [HISTORY];
+
+  always @(negedge clk) begin
+    int k;
+    k = slot(edge_count + 1);
+    for (int q = 0; q < 8; q++) expect_data[4*q +: 4] = flip_at[k][q] ? 4'h5 : 4'h0;
+    flip_at[k] = '0;
+  end
+
+  // Flip pins in the capture_fail word that the lane drives from edge word_edge
+  function automatic void fail_pins(bit [7:0] pins, int word_edge);
+    if (word_edge - 2 <= edge_count + 1) error($sformatf("fail for edge %0d placed too late", word_edge));
+    flip_at[slot(word_edge - 2)] |= pins;
+  endfunction
+
+  // Reference: the word of edge k compares the expected bits sampled at k-2, qualified by the valid of k-1,
+  // under the mask from before k. A write sampled at E loads the mask at E+1.
+  bit        judge = 0;
+  bit [7:0]  model_mask = '0;
+  bit [7:0]  model_status = '0;
+  bit [7:0]  model_fail = '0;
+  bit [31:0] sampled_data [HISTORY];
+  bit        sampled_valid [HISTORY];
+  bit        sampled_request [HISTORY];
+  bit        mask_write [HISTORY];
+  bit        status_clear [HISTORY];
+  bit [7:0]  sampled_wdata [HISTORY];
+  bit [7:0]  fail_word [HISTORY];
+  bit        evt_word [HISTORY];
+
+  function automatic int slot(int k);
+    return (k + HISTORY) % HISTORY;
+  endfunction
+
+  function automatic bit [7:0] mismatch(bit [31:0] data);
+    bit [7:0] m;
+    for (int q = 0; q < 8; q++) m[q] = data[4*q +: 4] != 0;
+    return m;
+  endfunction
+
+  always @(posedge clk) begin
+    int k, k1, k2;
+    bit [7:0] fail_before;
+    fail_before = model_fail;
+    edge_count++;
+    k = slot(edge_count);
+    k1 = slot(edge_count - 1);
+    k2 = slot(edge_count - 2);
+    model_fail = mismatch(sampled_data[k2]) & ~model_mask & {8{sampled_valid[k1]}};
+    model_status = (model_status & ~(status_clear[k1] ? sampled_wdata[k1] : 8'h00)) | fail_before;
+    if (mask_write[k1]) model_mask = sampled_wdata[k1];
+    sampled_data[k] = expect_data;
+    sampled_valid[k] = expect_valid;
+    sampled_request[k] = reg_req_valid;
+    mask_write[k] = reg_req_valid && reg_req_write && reg_req_addr == FAIL_MASK;
+    status_clear[k] = reg_req_valid && reg_req_write && reg_req_addr == FAIL_STATUS;
+    sampled_wdata[k] = reg_req_wdata[7:0];
+  end
+
+  always @(negedge rst_n) begin
+    judge = 0;
+    model_mask = '0;
+    model_status = '0;
+    model_fail = '0;
+  end
+
+  // Compare the words of each edge, between edges
+  always @(negedge clk) begin
+    int k, k1;
+    k = slot(edge_count);
+    k1 = slot(edge_count - 1);
+    fail_word[k] = capture_fail;
+    evt_word[k] = evt_fail;
+    if (judge) begin
+      if (capture_fail !== model_fail)
+        error($sformatf("capture_fail %h, expected %h under mask %h", capture_fail, model_fail, model_mask));
+      if (evt_fail !== |fail_word[k1])
+        error($sformatf("evt_fail %b, the word of the edge before was %h", evt_fail, fail_word[k1]));
+      if (reg_rsp_valid !== sampled_request[k1])
+        error($sformatf("reg_rsp_valid %b, one cycle after a request of %b", reg_rsp_valid, sampled_request[k1]));
+      if (capture_data !== '0) error($sformatf("capture_data %h on quiet samples", capture_data));
+      if (evt_slip !== 0) error("evt_slip on quiet samples");
+    end
+  end
+
+  // One lane bus request, sampled at edge sample_edge and answered at the next edge
+  task automatic request(input bit write, input logic [10:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
+                         input int sample_edge = -1);
+    bit [31:0] expected = 0;
+    bit check_data = write;
+    if (sample_edge < 0) sample_edge = edge_count + 1;
+    if (sample_edge <= edge_count) error($sformatf("request for edge %0d asked too late", sample_edge));
+    while (edge_count < sample_edge - 1) @(negedge clk);
+    reg_req_valid = 1;
+    reg_req_write = write;
+    reg_req_addr = addr;
+    reg_req_wdata = wdata;
+
+    // take the expected read data as the edge that sampled the request left it
+    @(negedge clk);
+    reg_req_valid = 0;
+    reg_req_wdata = $urandom;
+    if (!write && addr == FAIL_STATUS) begin
+      check_data = 1;
+      expected = model_status;
+    end
+    if (!write && addr == FAIL_MASK) begin
+      check_data = 1;
+      expected = model_mask;
+    end
+    if (reg_rsp_valid !== 0) error($sformatf("word %h answered in the edge that sampled it", addr));
+
+    @(negedge clk);
+    rdata = reg_rsp_rdata;
+    if (reg_rsp_valid !== 1) error($sformatf("word %h sampled at edge %0d not answered at the next edge", addr, sample_edge));
+    else if (check_data && rdata !== expected) error($sformatf("word %h answers %h, expected %h", addr, rdata, expected));
+  endtask
+
+  task automatic write_word(logic [10:0] addr, bit [31:0] data, int sample_edge = -1);
+    bit [31:0] v;
+    request(1, addr, data, v, sample_edge);
+  endtask
+
+  task automatic read_expect(logic [10:0] addr, bit [31:0] value, int sample_edge = -1);
+    bit [31:0] v;
+    request(0, addr, 0, v, sample_edge);
+    if (v !== value) error($sformatf("word %h reads %h, expected %h", addr, v, value));
+  endtask
+
+  // One request to a trace word, answered once within 8 edges. The bus carries other values after the request
+  // cycle, so a read must keep the address it was given.
+  task automatic trace_request(input bit write, input logic [10:0] addr, output bit [31:0] rdata);
+    int waited = 0;
+    rdata = '0;
+    @(negedge clk);
+    reg_req_valid = 1;
+    reg_req_write = write;
+    reg_req_addr = addr;
+    reg_req_wdata = '1;
+    @(negedge clk);
+    reg_req_valid = 0;
+    reg_req_write = $urandom;
+    reg_req_addr = $urandom;
+    reg_req_wdata = $urandom;
+    while (reg_rsp_valid !== 1 && waited < 8) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (reg_rsp_valid !== 1) begin
+      error($sformatf("trace word %h not answered within 8 edges", addr));
+      return;
+    end
+    rdata = reg_rsp_rdata;
+    @(negedge clk);
+    if (reg_rsp_valid !== 0) error($sformatf("trace word %h answered twice", addr));
+  endtask
+
+  // Trace words are read-only, and a write answers 0
+  task automatic trace_write(logic [10:0] addr);
+    bit [31:0] v;
+    trace_request(1, addr, v);
+    if (v !== 0) error($sformatf("write to trace word %h answers %h, expected 0", addr, v));
+  endtask
+
+  task automatic idle(int n);
+    repeat (n) @(negedge clk);
+  endtask
+
+  task automatic apply_reset(int n);
+    @(negedge clk);
+    #1.3;
+    rst_n = 0;
+    expect_valid = 0;
+    idle(n);
+    rst_n = 1;
+    idle(4);
+    expect_valid = 1;
+    idle(6);
+    judge = 1;
+  endtask
+
+  // Write the mask at edge E with one fail on pin q in the word of E+1 or E+2, then read FAIL_STATUS at E+2
+  task automatic edge_case(int q, bit [7:0] old_mask, bit [7:0] new_mask, int word_offset);
+    int e;
+    bit reported = word_offset == 1 ? !old_mask[q] : !new_mask[q];
+    note($sformatf("mask %h to %h, pin %0d failing in the word of E+%0d only", old_mask, new_mask, q, word_offset));
+    write_word(FAIL_MASK, old_mask);
+    write_word(FAIL_STATUS, 'hFF);
+    idle(4);
+    e = edge_count + 4;
+    fail_pins(8'h1 << q, e + word_offset);
+    write_word(FAIL_MASK, new_mask, e);
+    read_expect(FAIL_STATUS, reported && word_offset == 1 ? 8'h1 << q : 8'h00, e + 2);
+    idle(6);
+    if (fail_word[slot(e + word_offset)][q] != reported)
+      error($sformatf("capture_fail[%0d] is %b in the word of E+%0d", q, fail_word[slot(e + word_offset)][q],
+                      word_offset));
+    if (evt_word[slot(e + word_offset)] || evt_word[slot(e + word_offset + 1)] != reported)
+      error($sformatf("evt_fail is %b at E+%0d and %b at E+%0d", evt_word[slot(e + word_offset)], word_offset,
+                      evt_word[slot(e + word_offset + 1)], word_offset + 1));
+    read_expect(FAIL_STATUS, reported ? 8'h1 << q : 8'h00);
+    note($sformatf("edge %0d is E: capture_fail[%0d] %b in the word of E+%0d, evt_fail %b at E+%0d", e, q,
+                   fail_word[slot(e + word_offset)][q], word_offset, evt_word[slot(e + word_offset + 1)],
+                   word_offset + 1));
+  endtask
+
+  task automatic test_fail_mask();
+    int e, entry;
+    bit [31:0] pointer, word;
+
+    // Reset from time zero
+    note("reset");
+    #2 rst_n = 0;
+    apply_reset(10);
+
+    // Read back the mask and the hole above it
+    note("reset value and read-back");
+    read_expect(FAIL_MASK, 0);
+    write_word(FAIL_MASK, 'hFF);
+    read_expect(FAIL_MASK, 'hFF);
+    write_word(FAIL_MASK, 'h5A00_00A5);
+    read_expect(FAIL_MASK, 'hA5);
+    write_word(FAIL_MASK, 0);
+    read_expect(FAIL_MASK, 0);
+    write_word(HOLE, 'hFF);
+    read_expect(FAIL_MASK, 0);
+    read_expect(HOLE, 0);
+
+    // Time FAIL_STATUS against the word that sets it
+    note("FAIL_STATUS one edge after the word");
+    e = edge_count + 4;
+    fail_pins(8'h01, e);
+    read_expect(FAIL_STATUS, 8'h00, e);
+    read_expect(FAIL_STATUS, 8'h01);
+    write_word(FAIL_STATUS, 'hFF);
+    e = edge_count + 5;
+    fail_pins(8'h02, e - 1);
+    read_expect(FAIL_STATUS, 8'h02, e);
+    write_word(FAIL_STATUS, 'hFF);
+
+    // Set a mask bit, then clear it, with the fail on either side of the switch
+    edge_case(2, 8'h00, 8'h04, 1);
+    edge_case(2, 8'h00, 8'h04, 2);
+    edge_case(2, 8'h04, 8'h00, 1);
+    edge_case(2, 8'h04, 8'h00, 2);
+    edge_case(7, 8'h7F, 8'hFF, 1);
+    edge_case(7, 8'h7F, 8'hFF, 2);
+    edge_case(0, 8'hFF, 8'hFE, 1);
+    edge_case(0, 8'hFF, 8'hFE, 2);
+
+    // Fail every pin under a full mask, then unmask half
+    note("all pins failing under masks ff and 0f");
+    write_word(FAIL_MASK, 'hFF);
+    write_word(FAIL_STATUS, 'hFF);
+    for (int i = 0; i < 12; i++) fail_pins(8'hFF, edge_count + 4 + i);
+    idle(16);
+    read_expect(FAIL_STATUS, 0);
+    write_word(FAIL_MASK, 'h0F);
+    for (int i = 0; i < 12; i++) fail_pins(8'hFF, edge_count + 4 + i);
+    idle(16);
+    read_expect(FAIL_STATUS, 'hF0);
+
+    // Keep a status bit set under the mask until W1C clears it
+    note("status bit set, then masked, then cleared");
+    write_word(FAIL_MASK, 'h10);
+    read_expect(FAIL_STATUS, 'hF0);
+    for (int i = 0; i < 12; i++) fail_pins(8'h10, edge_count + 4 + i);
+    write_word(FAIL_STATUS, 'h10);
+    read_expect(FAIL_STATUS, 'hE0);
+    idle(16);
+    read_expect(FAIL_STATUS, 'hE0);
+    write_word(FAIL_STATUS, 'hFF);
+
+    // Hold rst_n low and see the mask gone
+    note("rst_n clears the mask");
+    write_word(FAIL_MASK, 'hFF);
+    read_expect(FAIL_MASK, 'hFF);
+    apply_reset(6);
+    read_expect(FAIL_MASK, 0);
+    e = edge_count + 4;
+    fail_pins(8'hFF, e);
+    idle(6);
+    if (fail_word[slot(e)] != 8'hFF || !evt_word[slot(e + 1)])
+      error($sformatf("after reset capture_fail %h, evt_fail %b", fail_word[slot(e)], evt_word[slot(e + 1)]));
+    read_expect(FAIL_STATUS, 'hFF);
+
+    // Fill the trace with ones, then write its words: the answer is 0, as for every write
+    note("writes to trace words that hold ones");
+    judge = 0;
+    sample_word = '1;
+    idle(40);
+    request(0, TRACE_POINTER, 0, pointer);
+    entry = (pointer[7:0] + 8'd252) % 256;
+    trace_write(CAPTURE_TRACE + 11'(2 * entry));
+    trace_write(CAPTURE_TRACE + 11'(2 * entry + 1));
+    trace_write(EDGE_TRACE + 11'(2 * entry));
+    trace_write(EDGE_TRACE + 11'(2 * entry + 1));
+    for (int half = 0; half < 2; half++) begin
+      while (edge_count % 2 != half) @(negedge clk);
+      trace_request(0, CAPTURE_TRACE + 11'(2 * entry + half), word);
+      if (word !== '1) error($sformatf("capture trace entry %0d half %0d reads %h, expected ones", entry, half, word));
+    end
+    sample_word = '0;
+    reg_req_write = 0;
+    reg_req_addr = '0;
+  endtask
+
+  // Run
+  initial begin
+    real watchdog_ns = 100_000;
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("period_ns=%f", clk_period));
+    $timeformat(-9, 1, " ns", 12);
+    fork
+      begin
+        #(watchdog_ns);
+        $display("BENCH FAIL watchdog: %s did not finish in %0.0f ns", test_name, watchdog_ns);
+        $finish;
+      end
+    join_none
+    note($sformatf("clk %0.3f ns", clk_period));
+    test_fail_mask();
+    finish();
+  end
+
+endmodule
