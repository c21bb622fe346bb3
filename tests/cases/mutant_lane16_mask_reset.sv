// Lane register block with pin 0 masked from reset, a bad input for the mutant proofs

module lane_regs_mutant (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            reg_req_valid,
  input  logic            reg_req_write,
  input  logic [10:0]     reg_req_addr,
  input  logic [7:0]      reg_req_wdata,
  output logic            reg_rsp_valid,
  output logic [31:0]     reg_rsp_rdata,
  output logic            track_enable,
  output logic            slip_enable,
  output logic [6:0]      deskew_threshold,
  output logic [7:0]      slip_run,
  output logic [7:0]      slip_clear,
  output logic [7:0]      fail_clear,
  output logic [7:0]      fail_mask,
  output logic [7:0]      limit_clear,
  output logic [7:0]      offset_load,
  output logic [5:0]      offset_value,
  input  logic [7:0][5:0] pin_offset,
  input  logic [7:0]      slip_seen,
  input  logic [7:0]      slip_direction,
  input  logic [7:0]      fail_seen,
  input  logic [7:0]      offset_limit,
  input  logic [7:0]      trace_pointer,
  input  logic            trace_frozen,
  output logic            trace_read_start,
  output logic [9:0]      trace_read_address,
  input  logic            trace_read_done,
  input  logic [31:0]     trace_read_data
);

  localparam logic [10:0] ADDR_LANE_CTRL = 11'h000;
  localparam logic [10:0] ADDR_DESKEW_THRESHOLD = 11'h001;
  localparam logic [10:0] ADDR_SLIP_RUN = 11'h002;
  localparam logic [10:0] ADDR_SLIP_STATUS = 11'h003;
  localparam logic [10:0] ADDR_FAIL_STATUS = 11'h004;
  localparam logic [10:0] ADDR_OFFSET_LIMIT = 11'h005;
  localparam logic [10:0] ADDR_TRACE_POINTER = 11'h006;
  localparam logic [10:0] ADDR_FAIL_MASK = 11'h007;
  localparam logic [10:0] ADDR_PIN_OFFSET = 11'h010;

  logic        request_valid;
  logic        request_write;
  logic [10:0] request_addr;
  logic [7:0]  request_wdata;
  logic        request_update;
  logic        request_clk;
  logic        write_strobe;
  logic        trace_access;
  logic        config_update;
  logic        config_clk;
  logic [1:0]  lane_ctrl;
  logic [6:0]  threshold_field;
  logic [7:0]  slip_run_field;
  logic [31:0] read_value;
  logic        response_update;
  logic        response_clock_enable;
  logic        response_clk;

  // Register the request on entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_req_valid;
    end
  end

  // Open the gate in reset as well. A reset held low from time zero has no edge
  // in a two-state simulator, so these flops then reset only through a clock edge.
  assign request_update = !rst_n || reg_req_valid;

  scu_clock_gate u_gate_request (
    .clk(clk),
    .enable(request_update),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else begin
      request_write <= reg_req_write;
      request_addr <= reg_req_addr;
      request_wdata <= reg_req_wdata;
    end
  end

  // Decode writes
  assign write_strobe = request_valid && request_write;
  assign trace_access = request_addr[10];

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      offset_load[q] = write_strobe && request_addr == ADDR_PIN_OFFSET + 11'(q);
    end
  end

  assign offset_value = request_wdata[5:0];
  assign slip_clear = (write_strobe && request_addr == ADDR_SLIP_STATUS) ? request_wdata[7:0] : '0;
  assign fail_clear = (write_strobe && request_addr == ADDR_FAIL_STATUS) ? request_wdata[7:0] : '0;
  assign limit_clear = (write_strobe && request_addr == ADDR_OFFSET_LIMIT) ? request_wdata[7:0] : '0;

  // Configuration
  assign config_update = !rst_n || (write_strobe && request_addr[10:2] == '0 && request_addr[1:0] != 2'd3);

  scu_clock_gate u_gate_config (
    .clk(clk),
    .enable(config_update),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ctrl <= 2'b11;
      threshold_field <= 7'h10;
      slip_run_field <= 8'h08;
    end else begin
      if (request_addr[1:0] == ADDR_LANE_CTRL[1:0]) begin
        lane_ctrl <= request_wdata[1:0];
      end
      if (request_addr[1:0] == ADDR_DESKEW_THRESHOLD[1:0]) begin
        threshold_field <= request_wdata[6:0];
      end
      if (request_addr[1:0] == ADDR_SLIP_RUN[1:0]) begin
        slip_run_field <= request_wdata[7:0];
      end
    end
  end

  // Load the fail mask. It has no clock gate, so that its flops join the tree's existing leaves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_mask <= 8'h01;
    end else if (write_strobe && request_addr == ADDR_FAIL_MASK) begin
      fail_mask <= request_wdata;
    end
  end

  // Take a zero threshold or run as one
  assign track_enable = lane_ctrl[0];
  assign slip_enable = lane_ctrl[1];
  assign deskew_threshold = (threshold_field == '0) ? 7'd1 : threshold_field;
  assign slip_run = (slip_run_field == '0) ? 8'd1 : slip_run_field;

  // Read the register map, holes read as zero
  always_comb begin
    read_value = '0;
    case (request_addr)
      ADDR_LANE_CTRL: read_value[1:0] = lane_ctrl;
      ADDR_DESKEW_THRESHOLD: read_value[6:0] = threshold_field;
      ADDR_SLIP_RUN: read_value[7:0] = slip_run_field;
      ADDR_SLIP_STATUS: read_value[15:0] = {slip_direction, slip_seen};
      ADDR_FAIL_STATUS: read_value[7:0] = fail_seen;
      ADDR_OFFSET_LIMIT: read_value[7:0] = offset_limit;
      ADDR_TRACE_POINTER: read_value[8:0] = {trace_frozen, trace_pointer};
      ADDR_FAIL_MASK: read_value[7:0] = fail_mask;
      default: begin
        if (request_addr[10:3] == ADDR_PIN_OFFSET[10:3]) begin
          read_value[5:0] = pin_offset[request_addr[2:0]];
        end
      end
    endcase
  end

  // Start trace reads, which answer when the data is back
  assign trace_read_start = request_valid && !request_write && trace_access;
  assign trace_read_address = request_addr[9:0];

  // Respond once to every request
  assign response_update = (request_valid && !trace_read_start) || trace_read_done;
  assign response_clock_enable = !rst_n || response_update;

  scu_clock_gate u_gate_response (
    .clk(clk),
    .enable(response_clock_enable),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rsp_valid <= 1'b0;
    end else begin
      reg_rsp_valid <= response_update;
    end
  end

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rsp_rdata <= '0;
    end else if (trace_read_done) begin
      reg_rsp_rdata <= trace_read_data;
    end else if (request_write) begin
      reg_rsp_rdata <= '0;
    end else begin
      reg_rsp_rdata <= read_value;
    end
  end

endmodule
