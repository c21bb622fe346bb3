// Proof: lane_regs.request_valid never reset

module miter_lane92 (
  input logic         clk,
  input logic         rst_n,
  input logic         reset_edge_seen,
  input logic [165:0] free
);
  // Inputs, from registers on the lane clock: the lane bus and the rest of the lane
  logic        reg_req_valid;
  logic        reg_req_write;
  logic [10:0] reg_req_addr;
  logic [7:0]  reg_req_wdata;
  logic [7:0][5:0] pin_offset;
  logic [7:0]  slip_seen;
  logic [7:0]  slip_direction;
  logic [7:0]  fail_seen;
  logic [7:0]  offset_limit;
  logic [31:0] capture_data;
  logic [31:0] edge_fields;
  logic        trace_freeze;

  always_ff @(posedge clk) begin
    {reg_req_write, reg_req_addr, reg_req_wdata, pin_offset, slip_seen, slip_direction, fail_seen, offset_limit,
     capture_data, edge_fields, trace_freeze} <= free[164:0];
  end

  // The lane bus master's request valid is reset by the same core reset as the lane, so the lane never sees a
  // request while it is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reg_req_valid <= 1'b0;
    else reg_req_valid <= free[165];
  end

  // Register block and traces, as designed and with the mutant
  logic [111:0] regs_gold, regs_mutant;
  logic         start_gold, start_mutant;
  logic [9:0]   address_gold, address_mutant;
  logic         done_gold, done_mutant;
  logic [31:0]  data_gold, data_mutant;
  logic [7:0]   pointer_gold, pointer_mutant;
  logic         frozen_gold, frozen_mutant;

  lane_regs u_gold_regs (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .reg_req_valid(reg_req_valid), .reg_req_write(reg_req_write),
    .reg_req_addr(reg_req_addr), .reg_req_wdata(reg_req_wdata), .reg_rsp_valid(regs_gold[0]),
    .reg_rsp_rdata(regs_gold[32:1]), .track_enable(regs_gold[33]), .slip_enable(regs_gold[34]),
    .deskew_threshold(regs_gold[41:35]), .slip_run(regs_gold[49:42]), .slip_clear(regs_gold[57:50]),
    .fail_clear(regs_gold[65:58]), .limit_clear(regs_gold[73:66]), .offset_load(regs_gold[81:74]),
    .offset_value(regs_gold[87:82]), .pin_offset(pin_offset), .slip_seen(slip_seen),
    .slip_direction(slip_direction), .fail_seen(fail_seen), .offset_limit(offset_limit),
    .trace_pointer(pointer_gold), .trace_frozen(frozen_gold), .trace_read_start(start_gold),
    .trace_read_address(address_gold), .trace_read_done(done_gold), .trace_read_data(data_gold));
  lane_regs_mutant u_mutant_regs (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .reg_req_valid(reg_req_valid), .reg_req_write(reg_req_write),
    .reg_req_addr(reg_req_addr), .reg_req_wdata(reg_req_wdata), .reg_rsp_valid(regs_mutant[0]),
    .reg_rsp_rdata(regs_mutant[32:1]), .track_enable(regs_mutant[33]), .slip_enable(regs_mutant[34]),
    .deskew_threshold(regs_mutant[41:35]), .slip_run(regs_mutant[49:42]), .slip_clear(regs_mutant[57:50]),
    .fail_clear(regs_mutant[65:58]), .limit_clear(regs_mutant[73:66]), .offset_load(regs_mutant[81:74]),
    .offset_value(regs_mutant[87:82]), .pin_offset(pin_offset), .slip_seen(slip_seen),
    .slip_direction(slip_direction), .fail_seen(fail_seen), .offset_limit(offset_limit),
    .trace_pointer(pointer_mutant), .trace_frozen(frozen_mutant), .trace_read_start(start_mutant),
    .trace_read_address(address_mutant), .trace_read_done(done_mutant), .trace_read_data(data_mutant));
  assign regs_gold[111:88] = '0;
  assign regs_mutant[111:88] = '0;

  lane_trace u_gold_trace (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .capture_data(capture_data), .edge_fields(edge_fields),
    .trace_freeze(trace_freeze), .read_start(start_gold), .read_address(address_gold), .read_done(done_gold),
    .read_data(data_gold), .pointer(pointer_gold), .frozen(frozen_gold));
  lane_trace u_mutant_trace (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .capture_data(capture_data), .edge_fields(edge_fields),
    .trace_freeze(trace_freeze), .read_start(start_mutant), .read_address(address_mutant), .read_done(done_mutant),
    .read_data(data_mutant), .pointer(pointer_mutant), .frozen(frozen_mutant));

  // Until the first edge of a reset the mutant may still hold a request, which only blocks in reset can see
  logic settled;

  assign settled = rst_n || reset_edge_seen;

  // Both designs make the same SRAM accesses once settled, so the SRAMs return the same words
  always_comb begin
    if (settled) begin
      assert (u_gold_trace.u_ram_capture.u_macro.access == u_mutant_trace.u_ram_capture.u_macro.access);
      assert (u_gold_trace.u_ram_edge.u_macro.access == u_mutant_trace.u_ram_edge.u_macro.access);
    end
    assume (u_gold_trace.u_ram_capture.u_macro.read_data == u_mutant_trace.u_ram_capture.u_macro.read_data);
    assume (u_gold_trace.u_ram_edge.u_macro.read_data == u_mutant_trace.u_ram_edge.u_macro.read_data);
  end

  // Claim: every output of the register block and the traces is the same once settled, and the registered
  // outputs in every step
  always_comb begin
    if (settled) begin
      assert (regs_gold == regs_mutant);
      assert (start_gold == start_mutant);
      assert (address_gold == address_mutant);
    end
    assert (regs_gold[32:0] == regs_mutant[32:0]);
    assert (done_gold == done_mutant);
    assert (data_gold == data_mutant);
    assert (pointer_gold == pointer_mutant);
    assert (frozen_gold == frozen_mutant);
  end

  // Lemmas for the induction: the request valid differs only until the first edge of a reset
  always_comb begin
    if (settled) assert (u_gold_regs.request_valid == u_mutant_regs.request_valid);
    if (!rst_n) assert (!reg_req_valid);
    assert (u_gold_regs.request_addr == u_mutant_regs.request_addr);
    assert (u_gold_regs.request_write == u_mutant_regs.request_write);
    assert (u_gold_regs.request_wdata == u_mutant_regs.request_wdata);
    assert (u_gold_regs.lane_ctrl == u_mutant_regs.lane_ctrl);
    assert (u_gold_regs.threshold_field == u_mutant_regs.threshold_field);
    assert (u_gold_regs.slip_run_field == u_mutant_regs.slip_run_field);
    assert (u_gold_regs.u_gate_request.u_cell.enable_latched == u_mutant_regs.u_gate_request.u_cell.enable_latched);
    assert (u_gold_regs.u_gate_config.u_cell.enable_latched == u_mutant_regs.u_gate_config.u_cell.enable_latched);
    assert (u_gold_regs.u_gate_response.u_cell.enable_latched == u_mutant_regs.u_gate_response.u_cell.enable_latched);
    assert (u_gold_trace.odd == u_mutant_trace.odd);
    assert (u_gold_trace.freeze_seen == u_mutant_trace.freeze_seen);
    assert (u_gold_trace.read_pending == u_mutant_trace.read_pending);
    assert (u_gold_trace.read_returned == u_mutant_trace.read_returned);
    assert (u_gold_trace.read_edge == u_mutant_trace.read_edge);
    assert (u_gold_trace.read_half == u_mutant_trace.read_half);
    assert (u_gold_trace.capture_hold == u_mutant_trace.capture_hold);
    assert (u_gold_trace.edge_hold == u_mutant_trace.edge_hold);
    assert (u_gold_trace.u_gate_hold.u_cell.enable_latched == u_mutant_trace.u_gate_hold.u_cell.enable_latched);
  end
endmodule
