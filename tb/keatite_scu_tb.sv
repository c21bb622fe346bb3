// Keatite-SCU testbench

`timescale 1ns/1ps

module keatite_scu_tb;
  import scu_model_pkg::*;

  // Ports
  logic         clk = 0;
  logic         rst_n = 1;
  logic [511:0] sample_word = '0;
  logic [15:0]  strobe_word = '0;
  logic [127:0] expect_data = '0;
  logic         expect_valid = 0;
  wire  [127:0] capture_data;
  wire  [31:0]  capture_fail;
  wire          capture_valid;
  logic         pclk = 0;
  logic         presetn = 1;
  logic         psel = 0;
  logic         penable = 0;
  logic         pwrite = 0;
  logic [15:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  logic         scan_clk = 0;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  keatite_scu dut (.*);

  // Run settings
  string test_name = "workload";
  int    seed = 1;
  real   clk_period = 7.5;
  real   pclk_half = 10.0;
  real   pclk_start = 3.3;
  real   scan_half = 20.0;
  bit    clk_run = 0;
  bit    pclk_run = 0;
  bit    scan_clk_run = 0;
  int    errors = 0;
  bit    debug = 0;

  scu_model      model;
  scan_seq_model scan_seq;

  // Clocks
  initial begin : core_clock
    wait (clk_run);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin : apb_clock
    wait (pclk_run);
    #(pclk_start);
    forever #(pclk_half) pclk = ~pclk;
  end

  initial begin : pacing_clock
    forever begin
      wait (scan_clk_run);
      #(scan_half) scan_clk = 1;
      #(scan_half) scan_clk = 0;
    end
  end

  // Random numbers, independent of $urandom
  bit [31:0] rng = 32'h1234_5678;

  function automatic bit [31:0] rnd();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  // Reporting

  task automatic note(string text);
    $display("[%0t] %s: %s", $realtime, test_name, text);
  endtask

  function automatic void error(string text);
    errors++;
    if (errors > 20) return;
    $display("ERROR [%0t] cycle %0d (%0d after reset): %s", $realtime, cycle, model.cyc, text);
    if (errors == 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // Stimulus generators: pins 0 to 31, strobe 32
  localparam int STROBE = 32;
  localparam int QUIET = 0, RANDOM = 1, STREAM = 2, TOGGLE = 3;
  localparam int RING = 4096;

  int  gen_mode [33];
  bit  gen_level [33];
  int  gen_pos [33];
  int  gen_len [33];
  bit  gen_val [33];
  int  gen_bit [33];
  bit  gen_alternate [33];
  bit  gen_pairs [33];
  int  gen_drift_every [33];
  int  gen_drift_dir [33];
  bit  gen_jitter [33];
  int  gen_jitter_last [33];
  bit  bit_value [33][RING];
  int  bit_at [33][RING];
  bit [15:0] word_hist [33][256];
  bit [15:0] strobe_queue [$];

  // Expected data
  localparam int BY_SAMPLE = 0, BY_BIT = 1;
  bit  exp_on = 0;
  int  exp_kind [32];
  int  exp_shift [32];
  int  exp_base [32];
  int  exp_gap_period = 0;
  int  exp_gap_len = 0;
  bit [31:0] flip_next = '0;
  int  flip_bit = -1;
  int  fails_seen = 0;
  int  valid_cycles = 0;

  // Core loop state
  int unsigned cycle = 0;
  bit        bench_on = 0;
  bit        judge_core = 0;
  bit        judge_apb = 0;
  bit        rst_at_edge = 1;
  bit        rst_fell = 0;
  bit [4:0]  pulse_at_edge = ALL_BRANCHES;
  bit [4:0]  may_move_at_edge = ALL_BRANCHES;
  bit        capture_at_edge = 0;
  bit        test_mode_at_edge = 0;
  inputs_t   cur_in;
  bit        ready_now = 0;
  int        ready_changed = 0;
  bit        rd_active = 0;
  int        model_resets = 0;
  bit [15:0] wr_addr_q [$];
  bit [31:0] wr_data_q [$];
  int        rearm_close_at = -1;

  // Scan windows: 0 the pulses follow the model of the controller, 1 each edge may or may not step all branches
  int        scan_watch = 0;
  int        scan_steps = 0;
  int        scan_step_cycles [$];
  bit [4:0]  scan_step_masks [$];

  initial begin
    for (int s = 0; s <= STROBE; s++) begin
      gen_mode[s] = QUIET;
      gen_level[s] = 0;
      gen_pos[s] = 0;
      gen_len[s] = 4;
      gen_val[s] = 0;
      gen_bit[s] = 0;
      gen_alternate[s] = 0;
      gen_pairs[s] = 0;
      gen_drift_every[s] = 0;
      gen_drift_dir[s] = 0;
      gen_jitter[s] = 0;
      gen_jitter_last[s] = 0;
      for (int i = 0; i < 256; i++) word_hist[s][i] = '0;
      for (int i = 0; i < RING; i++) begin
        bit_value[s][i] = 0;
        bit_at[s][i] = 0;
      end
    end
    for (int p = 0; p < 32; p++) begin
      exp_kind[p] = BY_SAMPLE;
      exp_shift[p] = 0;
      exp_base[p] = 0;
    end
    cur_in.rst_n = 1;
    cur_in.sample = '0;
    cur_in.strobe = '0;
    cur_in.expect_data = '0;
    cur_in.expect_valid = 0;
  end

  // Start a bit stream; its first boundary falls on sample skew of the next word. Pairs repeat 0011.
  function automatic void stream(int s, bit alternate, int skew, int drift_every = 0, int drift_dir = 0, bit jitter = 0,
                                 bit pairs = 0);
    gen_mode[s] = STREAM;
    gen_alternate[s] = alternate;
    gen_pairs[s] = pairs;
    gen_drift_every[s] = drift_every;
    gen_drift_dir[s] = drift_dir;
    gen_jitter[s] = jitter;
    gen_jitter_last[s] = 0;
    gen_len[s] = 4;
    gen_pos[s] = (4 - skew % 4) % 4;
    gen_bit[s]++;
    gen_val[s] = pairs ? gen_bit[s][1] : alternate ? ~gen_val[s] : rnd() & 1;
    bit_value[s][gen_bit[s] % RING] = gen_val[s];
  endfunction

  function automatic void quiet(int s, bit level = 0);
    gen_mode[s] = QUIET;
    gen_level[s] = level;
  endfunction

  function automatic void all_pins(int mode);
    for (int p = 0; p < 32; p++) gen_mode[p] = mode;
  endfunction

  function automatic bit [15:0] next_word(int s);
    bit [15:0] w = '0;
    case (gen_mode[s])
      QUIET: w = {16{gen_level[s]}};
      RANDOM: w = rnd();
      TOGGLE: w = cycle % 2 ? 16'h0F0F : 16'hF0F0;
      default:
        for (int j = 0; j < 16; j++) begin
          w[j] = gen_val[s];
          bit_at[s][(cycle * 16 + j) % RING] = gen_bit[s];
          gen_pos[s]++;
          if (gen_pos[s] >= gen_len[s]) begin
            gen_pos[s] = 0;
            gen_bit[s]++;
            gen_val[s] = gen_pairs[s] ? gen_bit[s][1] : gen_alternate[s] ? ~gen_val[s] : rnd() & 1;
            bit_value[s][gen_bit[s] % RING] = gen_val[s];
            gen_len[s] = 4;
            if (gen_drift_every[s] != 0 && gen_bit[s] % gen_drift_every[s] == 0) gen_len[s] += gen_drift_dir[s];
            if (gen_jitter[s]) begin
              int j_new = rnd_range(-1, 1);
              gen_len[s] += j_new - gen_jitter_last[s];
              gen_jitter_last[s] = j_new;
            end
          end
        end
    endcase
    if (gen_mode[s] != STREAM)
      for (int j = 0; j < 16; j++) bit_at[s][(cycle * 16 + j) % RING] = -1;
    word_hist[s][cycle % 256] = w;
    return w;
  endfunction

  function automatic bit sample_at(int p, int abs_sample);
    return word_hist[p][(abs_sample >> 4) % 256][abs_sample & 15];
  endfunction

  // Stream skew that puts the bit boundaries r samples after the sample points
  function automatic int skew(int r);
    return (model.phase() + model.W / 2 + r) % 4;
  endfunction

  // The same for pin p at its present offset
  function automatic int pin_skew(int p, int r);
    return (model.select_base(p) + r) % 4;
  endfunction

  // Fix the bit alignment of pins captured by bit index from now on
  function automatic void align_bits(int p);
    int s0 = 16 * (int'(cycle) - model.N) + model.select_base(p);
    exp_kind[p] = BY_BIT;
    exp_base[p] = bit_at[p][s0 % RING] - 4 * int'(cycle);
  endfunction

  function automatic void expected(output bit [127:0] data, output bit valid);
    data = {rnd(), rnd(), rnd(), rnd()};
    valid = exp_on && ready_now && model.cyc >= 8 && rst_n;
    if (exp_gap_period > 0 && int'(cycle % exp_gap_period) < exp_gap_len) valid = 0;
    if (!exp_on) return;
    for (int p = 0; p < 32; p++)
      for (int k = 0; k < 4; k++)
        if (exp_kind[p] == BY_BIT)
          data[4*p + k] = bit_value[p][(4 * int'(cycle) + k + exp_base[p] - exp_shift[p]) % RING];
        else
          data[4*p + k] = sample_at(p, 16 * (int'(cycle) - model.N) + model.select_base(p) + 4 * k - 4 * exp_shift[p]);
    for (int p = 0; p < 32; p++)
      if (flip_next[p]) begin
        int k = flip_bit >= 0 ? flip_bit : rnd() % 4;
        data[4*p + k] = !data[4*p + k];
      end
    flip_next = '0;
  endfunction

  // Core cycle: step the model over the edge just passed, compare, then drive the next inputs

  always @(posedge clk) begin
    automatic bit [4:0] pulses = scan_seq.edge_pulses(scan_clk, scan_en) | (test_mode ? 5'b0 : ALL_BRANCHES);
    automatic bit capture = scan_seq.fall_edge >= 0 &&
                            (scan_seq.edges == scan_seq.fall_edge + 9 || scan_seq.edges == scan_seq.fall_edge + 10);
    rst_at_edge <= rst_n;
    test_mode_at_edge <= test_mode;
    pulse_at_edge <= pulses;
    may_move_at_edge <= capture ? ALL_BRANCHES : pulses;
    capture_at_edge <= capture;
  end

  always @(negedge rst_n) rst_fell = 1;

  always @(negedge clk) if (bench_on) core_cycle();

  function automatic bit outputs_match();
    if (capture_valid !== model.capture_valid()) return 0;
    if (capture_fail !== model.capture_fail()) return 0;
    if (model.cyc >= 8 && capture_data !== model.capture_data()) return 0;
    return 1;
  endfunction

  function automatic void compare();
    bit [127:0] d = model.capture_data();
    if (capture_valid !== model.capture_valid())
      error($sformatf("capture_valid %b, model %b", capture_valid, model.capture_valid()));
    if (capture_fail !== model.capture_fail())
      error($sformatf("capture_fail %h, model %h", capture_fail, model.capture_fail()));
    if (model.cyc >= 8 && capture_data !== d) begin
      string pins = "";
      for (int p = 0; p < 32; p++)
        if (capture_data[4*p +: 4] !== d[4*p +: 4])
          pins = {pins, $sformatf(" pin%0d %h/%h", p, capture_data[4*p +: 4], d[4*p +: 4])};
      error($sformatf("capture_data differs (seen/model):%s", pins));
    end
  endfunction

  function automatic void core_cycle();
    inputs_t in = cur_in;
    in.rst_n = rst_at_edge;

    // step
    if (debug && test_mode)
      $display("[%0t] cycle %0d scan_en %b scan_clk %b data %h fail %h valid %b scan_out %h", $realtime, cycle, scan_en,
               scan_clk, capture_data, capture_fail, capture_valid, scan_out);
    if (scan_watch == 1 && rst_at_edge) begin
      state_t held = model.s;
      int held_cyc = model.cyc;
      bit [4:0] found = 0;
      bit matched = !judge_core;
      for (int i = 0; i < 32 && !matched; i++) begin
        bit [4:0] mask = i == 0 ? 5'b00000 : i == 1 ? 5'b11111 : 5'(i - 1);
        model.s = held;
        model.cyc = held_cyc;
        if (mask != 0) model.step(in, mask);
        if (outputs_match()) begin
          matched = 1;
          found = mask;
        end
      end
      if (!matched) begin
        model.s = held;
        model.cyc = held_cyc;
        model.step(in, ALL_BRANCHES);
        compare();
      end else if (found != 0) begin
        scan_steps++;
        scan_step_cycles.push_back(scan_seq.edges);
        scan_step_masks.push_back(found);
      end
    end else if (pulse_at_edge != 0 || !rst_at_edge || !test_mode_at_edge)
      model.step(in, test_mode_at_edge ? pulse_at_edge : ALL_BRANCHES);
    if (!rst_n || rst_fell) begin
      model.hold_reset();
      model_resets++;
      if (!rst_n) judge_core = bench_on;
    end
    rst_fell = 0;

    // compare
    if (judge_core && scan_watch != 1) compare();
    if (judge_core && model.capture_valid()) begin
      valid_cycles++;
      if (capture_fail != 0) fails_seen++;
      if (debug && capture_fail != 0) $display("[%0t] fail flags %h in cycle %0d", $realtime, capture_fail, model.cyc);
    end

    // register side
    if (model.ready() != ready_now) begin
      ready_now = model.ready();
      ready_changed = cycle;
    end
    if (rd_active) model.read_sample();
    while (wr_addr_q.size() > 0) model.write(wr_addr_q.pop_front(), wr_data_q.pop_front());
    if (rearm_close_at >= 0 && int'(cycle) >= rearm_close_at) begin
      model.rearm_end();
      rearm_close_at = -1;
    end

    // next inputs
    cycle++;
    for (int p = 0; p < 32; p++) cur_in.sample[16*p +: 16] = next_word(p);
    cur_in.strobe = strobe_queue.size() > 0 ? strobe_queue.pop_front() : next_word(STROBE);
    if (strobe_queue.size() > 0 || gen_mode[STROBE] != STREAM) word_hist[STROBE][cycle % 256] = cur_in.strobe;
    expected(cur_in.expect_data, cur_in.expect_valid);
    sample_word = cur_in.sample;
    strobe_word = cur_in.strobe;
    expect_data = cur_in.expect_data;
    expect_valid = cur_in.expect_valid;
  endfunction

  // APB port

  bit apb_quiet_ok = 1;

  always @(negedge pclk) begin
    #(pclk_half - 1.0);
    if (judge_apb && !presetn && (pready !== 0 || pslverr !== 0 || prdata !== 0))
      error($sformatf("with presetn low pready %b pslverr %b prdata %h", pready, pslverr, prdata));
  end

  int last_waits = 0;
  int apb_presetn_rise = -1000;

  task automatic apb_raw(input bit write, input bit [15:0] addr, input bit [31:0] data,
                         output bit [31:0] rdata, output bit err, output int waits, output bit aborted);
    rdata = 0;
    err = 0;
    waits = 0;
    aborted = 0;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(negedge pclk);
    penable = 1;
    forever begin
      #(pclk_half - 1.0);
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (pready === 1) begin
        rdata = prdata;
        err = pslverr;
        break;
      end
      waits++;
      if (waits > 400) begin
        error($sformatf("APB transfer at %h never completes", addr));
        break;
      end
      @(negedge pclk);
    end
    if (aborted) begin
      psel = 0;
      penable = 0;
    end else begin
      @(posedge pclk);
      #1;
      penable = 0;
    end
    last_waits = waits;
  endtask

  task automatic apb_idle();
    @(negedge pclk);
    psel = 0;
    penable = 0;
  endtask

  // Ready seen over a transfer: 0 never, 1 always, 2 changed near it
  function automatic int ready_class(int start_cycle);
    if (ready_changed >= start_cycle - 16) return 2;
    // presetn resets the ready status, so only a ready core may still show as not ready
    if (apb_presetn_rise >= start_cycle - 16 && ready_now) return 2;
    return ready_now;
  endfunction

  // One checked transfer, from the next falling pclk edge or at once. Returns the read data.
  task automatic apb(input bit write, input bit [15:0] addr, input bit [31:0] data, output bit [31:0] rdata,
                     input bit immediate = 0, input bit expect_error = 0);
    bit err, aborted;
    int waits;
    int kind = scu_model::decode(addr);
    int start_cycle;
    int start_model_cycle;
    string expect_text;
    bit model_read = !write && kind == 2;
    int resets = model_resets;
    if (!presetn) wait (presetn);
    if (!immediate) @(negedge pclk);
    start_cycle = cycle;
    start_model_cycle = model.cyc;
    if (model_read) begin
      model.read_begin(addr);
      rd_active = 1;
    end
    if (write && addr == 16'h002C && data[0]) model.rearm_begin();
    apb_raw(write, addr, data, rdata, err, waits, aborted);
    rd_active = 0;
    if (write && addr == 16'h002C && data[0]) rearm_close_at = cycle + 24;
    if (aborted) return;
    if (waits < 1) error($sformatf("APB %h answered with no wait state", addr));
    if (kind == 0 || expect_error) begin
      if (!err || rdata != 0) error($sformatf("APB %s %h: pslverr %b prdata %h, expected an error",
                                              write ? "write" : "read", addr, err, rdata));
      return;
    end
    if (kind == 1) begin
      int rc = ready_class(start_cycle);
      if (err) error("APB ID read with pslverr");
      if (waits != 1 && apb_presetn_rise < start_cycle - 16) error($sformatf("APB ID read with %0d wait states", waits));
      if (waits != 1) note($sformatf("ID access after presetn with %0d wait states", waits));
      if (!write && (rdata[31:1] != 31'h4B53_0000 >> 1 || (rc != 2 && rdata[0] != rc)))
        error($sformatf("ID reads %h, core ready %0d", rdata, rc));
      return;
    end
    case (ready_class(start_cycle))
      0: begin
        if (!err || rdata != 0) error($sformatf("APB %h while the core is in reset: pslverr %b prdata %h", addr, err, rdata));
        if (waits > 2 && apb_presetn_rise < start_cycle - 16)
          error($sformatf("APB %h while the core is in reset waited %0d cycles", addr, waits));
        return;
      end
      2: if (err) begin
        if (rdata != 0) error($sformatf("APB %h errored with prdata %h", addr, rdata));
        note($sformatf("access to %h near a readiness change answered with pslverr", addr));
        return;
      end
      default: if (err) begin
        error($sformatf("APB %s %h answered with pslverr", write ? "write" : "read", addr));
        return;
      end
    endcase
    if (model_resets != resets) begin
      note($sformatf("access to %h spanned a core reset and returned %h without error", addr, rdata));
      return;
    end
    if (model_read && !model.read_end(rdata, expect_text))
      error($sformatf("APB read %h returns %h, the model holds%s", addr, rdata, expect_text));
    if (write) begin
      wr_addr_q.push_back(addr);
      wr_data_q.push_back(data);
      if (addr == 16'h0004 || addr == 16'h0008 || addr == 16'h0020 || addr == 16'h0018)
        model.loop_uncertain(start_model_cycle, model.cyc + 4);
    end
  endtask

  // Checked transfers run in one server process, so the transfer task is expanded once
  bit        req_write = 0;
  bit [15:0] req_addr = '0;
  bit [31:0] req_data = '0;
  bit        req_immediate = 0;
  bit        req_error = 0;
  bit        req_idle = 1;
  bit [31:0] resp_data = '0;
  int        req_count = 0;
  int        done_count = 0;

  initial begin : apb_server
    bit [31:0] v;
    forever begin
      wait (req_count != done_count);
      apb(req_write, req_addr, req_data, v, req_immediate, req_error);
      if (req_idle) apb_idle();
      resp_data = v;
      done_count = req_count;
    end
  end

  task automatic transfer(input bit write, input bit [15:0] addr, input bit [31:0] data, output bit [31:0] rdata,
                          input bit immediate = 0, input bit expect_error = 0, input bit idle = 1);
    req_write = write;
    req_addr = addr;
    req_data = data;
    req_immediate = immediate;
    req_error = expect_error;
    req_idle = idle;
    req_count++;
    wait (done_count == req_count);
    rdata = resp_data;
  endtask

  task automatic rd(input bit [15:0] addr, output bit [31:0] rdata);
    transfer(0, addr, 0, rdata);
  endtask

  task automatic rd_expect(input bit [15:0] addr, input bit [31:0] value, input bit [31:0] mask = '1);
    bit [31:0] v;
    transfer(0, addr, 0, v);
    if (((v ^ value) & mask) != 0) error($sformatf("register %h reads %h, expected %h", addr, v, value & mask));
  endtask

  task automatic wr(input bit [15:0] addr, input bit [31:0] data);
    bit [31:0] v;
    transfer(1, addr, data, v);
  endtask

  task automatic wr_error(input bit [15:0] addr, input bit [31:0] data);
    bit [31:0] v;
    transfer(1, addr, data, v, 0, 1);
  endtask

  task automatic rd_error(input bit [15:0] addr);
    bit [31:0] v;
    transfer(0, addr, 0, v, 0, 1);
  endtask

  // Common steps

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic void quiet_inputs();
    for (int s = 0; s <= STROBE; s++) quiet(s, 0);
    exp_on = 0;
  endfunction

  function automatic bit [15:0] lane_addr(int lane, int word);
    return 16'h8000 + 16'h2000 * lane + 4 * word;
  endfunction

  task automatic hold_core_reset(real ns);
    rst_n = 0;
    #(ns);
    rst_n = 1;
  endtask

  task automatic hold_apb_reset(real ns);
    presetn = 0;
    #(ns);
    presetn = 1;
    apb_presetn_rise = cycle;
  endtask

  task automatic wait_ready();
    while (!ready_now) @(posedge clk);
    cycles(4);
  endtask

  // Find the deskew window from the offset limit, then restore the offset
  task automatic find_width();
    bit [31:0] half, top;
    bit err, aborted;
    int waits;
    do begin
      @(negedge pclk);
      apb_raw(0, lane_addr(0, 'h10), 0, half, err, waits, aborted);
    end while (err);
    @(negedge pclk);
    apb_raw(1, lane_addr(0, 'h10), 63, top, err, waits, aborted);
    @(negedge pclk);
    apb_raw(0, lane_addr(0, 'h10), 0, top, err, waits, aborted);
    apb_idle();
    if (err || top + 1 < 24 || top + 1 > 48 || half != (top + 1) / 2) begin
      error($sformatf("PIN_OFFSET reads %0d at reset and %0d after writing 63", half, top));
    end
    model.set_width(top + 1);
    wr(lane_addr(0, 'h10), (top + 1) / 2);
    note($sformatf("deskew window %0d samples, %0d words", model.W, model.N));
  endtask

  // Both resets from time zero, then the window width
  task automatic start_run();
    quiet_inputs();
    rst_n = 0;
    presetn = 0;
    bench_on = 1;
    judge_core = 1;
    judge_apb = 1;
    clk_run = 1;
    pclk_run = 1;
    #(40 * clk_period + 1.3);
    rst_n = 1;
    presetn = 1;
    apb_presetn_rise = cycle;
    wait_ready();
    find_width();
  endtask

  task automatic expect_clean_lanes();
    for (int n = 0; n < 4; n++) begin
      rd_expect(lane_addr(n, 3), 0, 'hFF);
      rd_expect(lane_addr(n, 4), 0);
    end
  endtask

  `include "keatite_scu_tests.svh"

  // Run selection
  initial begin
    real watchdog_ns = 600_000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    void'($value$plusargs("period_ns=%f", clk_period));
    rng = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (rng == 0) rng = 1;
    $timeformat(-9, 1, " ns", 12);
    model = new();
    scan_seq = new();
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog: %s did not finish in %0.0f ns", test_name, watchdog_ns);
        $finish;
      end
    join_none
    note($sformatf("seed %0d, clk %0.3f ns", seed, clk_period));
    case (test_name)
      "workload":   test_workload();
      "search":     test_search();
      "track":      test_track();
      "deskew":     test_deskew();
      "slip":       test_slip();
      "trace":      test_trace();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "reset_both": test_reset_both();
      "apb":        test_apb();
      "scan":       test_scan();
      "random":     test_random();
      default:      error($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
