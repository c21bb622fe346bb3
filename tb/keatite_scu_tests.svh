// Keatite-SCU testbench runs

  localparam bit [15:0] CTRL = 16'h0004, LOOP_GAIN = 16'h0008, NOMINAL_PHASE = 16'h000C,
                        SEARCH_COUNT = 16'h0010, SEARCH_QUIET = 16'h0014, SEARCH_CTRL = 16'h0018,
                        SEARCH_STATUS = 16'h001C, PHASE = 16'h0020, INTEGRATOR = 16'h0024,
                        LOOP_STATUS = 16'h0028, TRACE_CTRL = 16'h002C, POST_TRIGGER = 16'h0030,
                        TRACE_STATUS = 16'h0034, SEARCH_TOTAL = 16'h0038, SEARCH_BIN = 16'h0040;
  localparam int LANE_CTRL = 0, DESKEW_THRESHOLD = 1, SLIP_RUN = 2, SLIP_STATUS = 3, FAIL_STATUS = 4,
                 OFFSET_LIMIT = 5, TRACE_POINTER = 6, PIN_OFFSET = 'h10, CAPTURE_TRACE = 'h400, EDGE_TRACE = 'h600;

  // Traffic that keeps the loop and the lanes busy
  function automatic void busy_traffic();
    for (int p = 0; p < 32; p++) stream(p, 0, skew(2));
    stream(STROBE, 1, 2, 0, 0, 1);
    exp_on = 1;
  endfunction

  // Random samples: every offset and phase change shows in the captured bits
  function automatic void random_traffic();
    all_pins(RANDOM);
    stream(STROBE, 1, 2, 0, 0, 1);
    exp_on = 1;
  endfunction

  task automatic run_cycles(int n, string what);
    int step = n > 1000 ? 1000 : n;
    for (int done = 0; done < n; done += step) begin
      cycles(step);
      note($sformatf("%s: %0d of %0d cycles", what, done + step, n));
    end
  endtask

  // Sustained capture

  task automatic test_workload();
    int v0, f0, c0;
    real gbps;
    start_run();
    note("sustained capture, every sample of every pin toggles each cycle");
    all_pins(TOGGLE);
    gen_mode[STROBE] = TOGGLE;
    exp_on = 1;
    cycles(40);
    v0 = valid_cycles;
    f0 = fails_seen;
    c0 = cycle;
    run_cycles(3000, "workload");
    gbps = 128.0 * (valid_cycles - v0) / ((cycle - c0) * clk_period);
    $display("FIGURE capture_gbps %0.3f", gbps);
    if (gbps < 17.0) error($sformatf("capture rate %0.3f Gb/s", gbps));
    if (fails_seen != f0) error($sformatf("%0d cycles with fail flags", fails_seen - f0));
    exp_on = 0;
    cycles(10);
    expect_clean_lanes();
    for (int n = 0; n < 4; n++) rd_expect(lane_addr(n, SLIP_STATUS), 0, 'hFF);
  endtask

  // Window search

  task automatic search_with(bit [15:0] word_a, bit [15:0] word_b, int words, int centre = -1, int loaded = -1,
                             int run_length = -1, bit failed = 0);
    bit [31:0] status, phase_before;
    rd(PHASE, phase_before);
    quiet(STROBE, word_a[0]);
    cycles(4);
    wr(SEARCH_CTRL, 1);
    cycles(4);
    rd_expect(SEARCH_STATUS, 1, 'h7);
    for (int i = 0; i < words; i++) strobe_queue.push_back(i % 2 ? word_b : word_a);
    wait (strobe_queue.size() == 0);
    quiet(STROBE, word_b[15]);
    cycles(SEARCH_LOAD_LIMIT + 12);
    rd(SEARCH_STATUS, status);
    if (status[0]) error("search still busy");
    if (failed) begin
      if (!status[2] || status[1]) error($sformatf("search status %h, expected failed and not done", status));
      rd_expect(PHASE, phase_before);
      note($sformatf("failed search, status %h", status));
      return;
    end
    if (status[2] || !status[1]) error($sformatf("search status %h, expected done", status));
    if (centre >= 0 && status[7:4] != centre) error($sformatf("centre %0d, expected %0d", status[7:4], centre));
    if (loaded >= 0 && status[12:8] != loaded) error($sformatf("loaded phase %0d, expected %0d", status[12:8], loaded));
    if (run_length >= 0 && status[20:16] != run_length)
      error($sformatf("run length %0d, expected %0d", status[20:16], run_length));
    rd_expect(PHASE, {status[12:8], 8'h80});
    rd_expect(INTEGRATOR, 0);
    note($sformatf("search done: centre %0d, run %0d, phase %0d", status[7:4], status[20:16], status[12:8]));
  endtask

  task automatic test_search();
    bit [31:0] v;
    start_run();
    note("searches with tracking off");
    wr(CTRL, 0);
    wr(SEARCH_COUNT, 64);

    // quiet runs of three, the first one wins; reference is NOMINAL_PHASE
    search_with(16'h1E1E, 16'h1E1E, 16, 3, 15, 3);
    for (int j = 0; j < 16; j++) rd(SEARCH_BIN + 4 * j, v);
    rd(SEARCH_TOTAL, v);

    // quiet run across bins 15 and 0, centre 1, tie between 13 and 17
    wr(SEARCH_COUNT, 11 * 8);
    search_with(16'hD550, 16'h2AAF, 8, 1, 13, 5);

    // quiet run 14 to 3, centre 0
    wr(SEARCH_COUNT, 10 * 8);
    search_with(16'h1550, 16'h1550, 8, 0, 12, 6);

    // at the top of the range: centre 0 from phase 31 loads 28
    wr(PHASE, 31);
    search_with(16'h1550, 16'h1550, 8, 0, 28, 6);
    wr(PHASE, 12);

    // restart while busy; the reference is now 12
    wr(SEARCH_COUNT, 64);
    quiet(STROBE, 0);
    cycles(4);
    wr(SEARCH_CTRL, 1);
    cycles(4);
    for (int i = 0; i < 3; i++) strobe_queue.push_back(16'h1E1E);
    wait (strobe_queue.size() == 0);
    cycles(6);
    rd_expect(SEARCH_TOTAL, 12);
    rd_expect(SEARCH_BIN + 4 * 5, 3);
    rd_expect(SEARCH_STATUS, 1, 'h7);
    search_with(16'h1E1E, 16'h1E1E, 16, 3, 11, 3);

    // no quiet bin
    wr(SEARCH_COUNT, 64);
    search_with(16'hAAAA, 16'hAAAA, 6, -1, -1, -1, 1);

    // every bin quiet, and a count of 0 taken as 1
    wr(SEARCH_QUIET, 16'hFFFF);
    wr(SEARCH_COUNT, 0);
    search_with(16'h1E1E, 16'h1E1E, 2, 7, 11, 16);
    rd_expect(SEARCH_TOTAL, 4);
    wr(SEARCH_QUIET, 0);
    wr(SEARCH_COUNT, 64);

    // from nominal 16 with tracking on: 1,5,9,13 loads 15
    note("repeated search with strobe jitter, tracking on, data running");
    wr(PHASE, 16);
    wr(NOMINAL_PHASE, 16);
    search_with(16'h1E1E, 16'h1E1E, 16, 3, 15, 3);
    wr(CTRL, 1);
    for (int p = 0; p < 32; p++) stream(p, 0, 1);
    stream(STROBE, 1, 1);
    cycles(12);
    for (int p = 0; p < 32; p++) align_bits(p);
    exp_on = 1;
    run_cycles(200, "aligned capture before the second search");

    // jitter moves the transitions at 1 and 5 into 2 and 6 every second word
    search_with(16'h1E1E, 16'h1E3C, 16, 11, 15, 3);
    stream(STROBE, 1, 1);
    run_cycles(300, "capture after the second search");
    exp_on = 0;
    cycles(8);
    expect_clean_lanes();
  endtask

  // Tracking loop

  int phase_low = 99, phase_high = -1;

  task automatic follow_phase(int target, int limit);
    int last = model.phase();
    bit seen_24 = 0, seen_7 = 0;
    for (int i = 0; i < limit; i++) begin
      cycles(1);
      if (model.phase() > last + 1 || model.phase() < last - 1)
        error($sformatf("phase jumps from %0d to %0d", last, model.phase()));
      if (last == 23 && model.phase() == 24) begin
        seen_24 = 1;
        note("phase passes 23 to 24");
      end
      if (last == 8 && model.phase() == 7) begin
        seen_7 = 1;
        note("phase passes 8 to 7");
      end
      last = model.phase();
      if (last == target && s_range_set()) break;
    end
    if (last != target) error($sformatf("phase stops at %0d, expected %0d", last, target));
    if (target == 31 && !seen_24) error("phase never passed 23 to 24");
    if (target == 0 && !seen_7) error("phase never passed 8 to 7");
  endtask

  function automatic bit s_range_set();
    return model.s.top.range;
  endfunction

  // Fixed-phase prediction of a pin's captured bits in cycle c
  function automatic bit [3:0] predicted(int p, int c, int phase);
    bit [3:0] b;
    int base = 16 * (c - 3 - model.N) + phase + model.s.lane[p / 8].offset[p % 8];
    for (int k = 0; k < 4; k++) b[k] = sample_at(p, base + 4 * k);
    return b;
  endfunction

  int strobe_mark = -1;

  task automatic measure_latency();
    int t, first = -1, latency;
    int p0 = model.phase();
    strobe_queue.push_back(16'h00F0);
    wait (strobe_queue.size() == 0);
    t = cycle;
    for (int i = 0; i < 16 && first < 0; i++) begin
      int c;
      @(posedge clk);
      #(clk_period / 4);
      c = cycle + 1;
      for (int p = 0; p < 32; p++)
        if (capture_data[4*p +: 4] !== predicted(p, c, p0)) first = c;
      if (first >= 0)
        for (int p = 0; p < 32; p++)
          if (capture_data[4*p +: 4] !== predicted(p, c, p0 + 1))
            error($sformatf("cycle %0d pin %0d captures %h, expected %h with phase %0d", c, p,
                            capture_data[4*p +: 4], predicted(p, c, p0 + 1), p0 + 1));
    end
    if (first < 0) begin
      error("the phase step never reached capture_data");
      return;
    end
    latency = first - 3 - t;
    note($sformatf("strobe word in cycle %0d, first capture with the new phase in cycle %0d", t, first));
    $display("FIGURE phase_latency_cycles %0d", latency);
    if (latency > 8) error($sformatf("phase latency %0d cycles", latency));
  endtask

  // Write the phase with the strobe and the data pins quiet, since its cycle is not known
  task automatic phase_write(int phase, bit [31:0] gain);
    quiet(STROBE, 0);
    all_pins(QUIET);
    cycles(12);
    wr(LOOP_GAIN, gain);
    wr(PHASE, phase);
    cycles(12);
    all_pins(RANDOM);
  endtask

  task automatic test_track();
    bit [31:0] v;
    start_run();
    for (int n = 0; n < 4; n++) wr(lane_addr(n, LANE_CTRL), 0);

    // write high offsets, so that the phase sweeps below reach the top of every window
    for (int n = 0; n < 4; n++)
      for (int q = 0; q < 8; q++) wr(lane_addr(n, PIN_OFFSET + q), model.W - 1 - q);
    all_pins(RANDOM);

    // phase step of one sample: two r = 0 transitions with KP = 7
    note("phase latency");
    wr(LOOP_GAIN, 'h07);
    cycles(20);
    measure_latency();
    cycles(20);
    rd(PHASE, v);

    // strobe drifts later: one long bit in 64
    note("strobe drifts up to saturation");
    phase_write(16, 'h14);
    stream(STROBE, 1, 2, 64, 1);
    follow_phase(31, 1500);
    rd_expect(LOOP_STATUS, 1);
    rd_expect(PHASE, 'h1FFF);

    // integrator saturates high against edges at r = 0
    quiet(STROBE, 0);
    cycles(8);
    wr(LOOP_GAIN, 'h74);
    stream(STROBE, 1, 3);
    cycles(30);
    rd_expect(INTEGRATOR, 'h7FF);
    phase_write(31, 'h14);
    wr(LOOP_STATUS, 1);
    rd_expect(LOOP_STATUS, 0);
    rd_expect(PHASE, 'h1F80);

    // strobe drifts earlier: one short bit in 64
    note("strobe drifts down to saturation");
    stream(STROBE, 1, 1, 64, -1);
    follow_phase(0, 1500);
    rd_expect(LOOP_STATUS, 1);
    rd_expect(PHASE, 0);
    quiet(STROBE, 0);
    cycles(8);
    wr(LOOP_GAIN, 'h74);
    stream(STROBE, 1, 1);
    cycles(30);
    rd_expect(INTEGRATOR, 'h800);
    phase_write(16, 'h14);
    wr(LOOP_STATUS, 1);
    rd_expect(LOOP_STATUS, 0);
    rd_expect(INTEGRATOR, 0);

    // tracking off holds the phase
    wr(CTRL, 0);
    stream(STROBE, 1, 0);
    cycles(50);
    rd_expect(PHASE, 'h1080);
    quiet(STROBE, 0);
    cycles(8);
    wr(CTRL, 1);
  endtask

  // Deskew trackers

  task automatic test_deskew();
    bit [31:0] v;
    start_run();
    note("thresholds 16, 1, 0 and 127; drift to both window ends");
    wr(lane_addr(1, DESKEW_THRESHOLD), 1);
    wr(lane_addr(2, DESKEW_THRESHOLD), 0);
    wr(lane_addr(3, DESKEW_THRESHOLD), 127);
    rd_expect(lane_addr(2, DESKEW_THRESHOLD), 0);
    for (int n = 0; n < 4; n++) begin
      stream(8*n + 0, 1, skew(0), 40, 1);
      stream(8*n + 1, 1, skew(1), 40, -1);
      stream(8*n + 2, 1, skew(0));
      stream(8*n + 3, 1, skew(1));
      stream(8*n + 4, 1, skew(2));
      stream(8*n + 5, 1, skew(3));
      stream(8*n + 6, 0, skew(2));
      stream(8*n + 7, 0, skew(0));
    end
    for (int i = 0; i < 1000; i++) begin
      bit all_limits = 1;
      cycles(1);
      if (model.s.lane[0].offset_limit[1:0] != 2'b11) all_limits = 0;
      if (all_limits) break;
      if (i % 200 == 199) note($sformatf("drifting pins: %0d cycles", i + 1));
    end
    all_pins(QUIET);
    cycles(12);
    for (int n = 0; n < 4; n++) begin
      rd(lane_addr(n, OFFSET_LIMIT), v);
      for (int q = 0; q < 8; q++) rd(lane_addr(n, PIN_OFFSET + q), v);
    end
    rd(lane_addr(0, PIN_OFFSET + 0), v);
    if (v < model.W - 3) error($sformatf("lane 0 pin 0 offset %0d after drifting to the top end", v));
    rd(lane_addr(0, PIN_OFFSET + 1), v);
    if (v > 2) error($sformatf("lane 0 pin 1 offset %0d after drifting to the bottom end", v));
    rd_expect(lane_addr(0, OFFSET_LIMIT), 3, 3);
    wr(lane_addr(0, OFFSET_LIMIT), 1);
    rd_expect(lane_addr(0, OFFSET_LIMIT), 2, 3);
    wr(lane_addr(0, OFFSET_LIMIT), 'hFF);
    rd_expect(lane_addr(0, OFFSET_LIMIT), 0);

    // offset writes, clamped to W-1
    note("offset writes");
    wr(lane_addr(0, PIN_OFFSET + 2), 5);
    wr(lane_addr(0, PIN_OFFSET + 3), 63);
    wr(lane_addr(0, PIN_OFFSET + 4), 0);
    wr(lane_addr(0, PIN_OFFSET + 5), model.W);
    rd_expect(lane_addr(0, PIN_OFFSET + 2), 5);
    rd_expect(lane_addr(0, PIN_OFFSET + 3), model.W - 1);
    rd_expect(lane_addr(0, PIN_OFFSET + 4), 0);
    rd_expect(lane_addr(0, PIN_OFFSET + 5), model.W - 1);
    for (int n = 0; n < 4; n++)
      for (int q = 0; q < 8; q++)
        if (n != 0 || q < 2 || q > 5) begin
          wr(lane_addr(n, PIN_OFFSET + q), model.W + (8 * n + q) % (64 - model.W));
          rd_expect(lane_addr(n, PIN_OFFSET + q), model.W - 1);
        end
    for (int n = 0; n < 4; n++)
      for (int q = 0; q < 8; q++)
        if (n != 0 || q < 2 || q > 5) wr(lane_addr(n, PIN_OFFSET + q), model.W / 2);
    for (int p = 0; p < 32; p++) stream(p, 0, skew(2));
    run_cycles(100, "capture with written offsets");

    // threshold 127 against three votes a cycle: one step each way, then centred
    note("threshold 127, tracking off");
    all_pins(QUIET);
    cycles(12);
    for (int q = 2; q <= 5; q++) wr(lane_addr(0, PIN_OFFSET + q), model.W / 2);
    wr(lane_addr(0, LANE_CTRL), 2);
    for (int n = 0; n < 4; n++) begin
      stream(8*n + 2, 1, skew(0));
      stream(8*n + 3, 1, skew(1));
      stream(8*n + 4, 1, skew(0));
      stream(8*n + 5, 1, skew(1));
    end
    cycles(120);
    all_pins(QUIET);
    cycles(12);
    rd_expect(lane_addr(3, PIN_OFFSET + 2), model.W / 2 + 1);
    rd_expect(lane_addr(3, PIN_OFFSET + 3), model.W / 2 - 1);
    rd_expect(lane_addr(0, PIN_OFFSET + 2), model.W / 2);
    rd_expect(lane_addr(0, PIN_OFFSET + 3), model.W / 2);
    wr(lane_addr(0, LANE_CTRL), 3);
    for (int p = 0; p < 32; p++) stream(p, 1, p % 4);
    run_cycles(200, "tracking on again");

    // threshold 1 on random samples: every tracker steps often, and each step shows
    note("threshold 1 on random samples");
    all_pins(QUIET);
    cycles(12);
    for (int n = 0; n < 4; n++) wr(lane_addr(n, DESKEW_THRESHOLD), 1);
    for (int n = 0; n < 4; n++) for (int q = 0; q < 8; q++) wr(lane_addr(n, PIN_OFFSET + q), model.W / 2);
    all_pins(RANDOM);
    run_cycles(200, "random samples");
    all_pins(QUIET);
    cycles(12);
    for (int n = 0; n < 4; n++) for (int q = 0; q < 8; q++) rd(lane_addr(n, PIN_OFFSET + q), v);
    for (int n = 0; n < 4; n++) rd(lane_addr(n, OFFSET_LIMIT), v);

    deskew_limits();
    deskew_thresholds();
    deskew_held_votes();
    deskew_vote_powers();
  endtask

  task automatic centre_offsets();
    for (int n = 0; n < 4; n++) for (int q = 0; q < 8; q++) wr(lane_addr(n, PIN_OFFSET + q), model.W / 2);
  endtask

  // Push even pins against the top of the window and odd pins against the bottom, then clear each limit bit alone
  task automatic deskew_limits();
    note("every pin at a window end, limit bits cleared one at a time");
    all_pins(QUIET);
    cycles(12);
    for (int n = 0; n < 4; n++) begin
      for (int q = 0; q < 8; q++) wr(lane_addr(n, PIN_OFFSET + q), q % 2 ? 0 : model.W - 1);
      wr(lane_addr(n, OFFSET_LIMIT), 'hFF);
    end
    for (int p = 0; p < 32; p++) stream(p, 1, pin_skew(p, p % 2));
    cycles(40);
    all_pins(QUIET);
    cycles(12);
    for (int n = 0; n < 4; n++) rd_expect(lane_addr(n, OFFSET_LIMIT), 'hFF);
    for (int q = 0; q < 8; q++)
      for (int n = 0; n < 4; n++) begin
        wr(lane_addr(n, OFFSET_LIMIT), 1 << q);
        rd_expect(lane_addr(n, OFFSET_LIMIT), 8'(8'hFF << (q + 1)));
      end
  endtask

  // A threshold with one bit set must not act as 1: on random samples the first small sum would step
  task automatic deskew_thresholds();
    int thresholds [5] = '{2, 4, 8, 32, 64};
    note("thresholds 2, 4, 8, 32 and 64 on random samples");
    for (int round = 0; round < 5; round++) begin
      all_pins(QUIET);
      cycles(12);
      for (int n = 0; n < 4; n++) wr(lane_addr(n, DESKEW_THRESHOLD), thresholds[(round + n) % 5]);
      centre_offsets();
      all_pins(RANDOM);
      run_cycles(60, $sformatf("lane 0 threshold %0d", thresholds[round]));
    end
  endtask

  // Votes held in the accumulators step the offsets, with the pins quiet, once the threshold falls to them
  task automatic deskew_held_votes();
    bit [31:0] v;
    int empty = 0;
    note("threshold lowered below the votes held");
    all_pins(QUIET);
    cycles(12);
    for (int n = 0; n < 4; n++) wr(lane_addr(n, DESKEW_THRESHOLD), 127);
    centre_offsets();
    for (int p = 0; p < 32; p++) stream(p, 1, pin_skew(p, p % 2));
    cycles(6);
    all_pins(QUIET);
    cycles(12);
    for (int p = 0; p < 32; p++) if (model.s.lane[p / 8].votes[p % 8] == 0) empty++;
    note($sformatf("%0d of 32 accumulators hold no votes", empty));
    for (int n = 0; n < 4; n++) wr(lane_addr(n, DESKEW_THRESHOLD), 1);
    cycles(8);
    for (int n = 0; n < 4; n++) begin
      for (int q = 0; q < 8; q++) rd(lane_addr(n, PIN_OFFSET + q), v);
      rd(lane_addr(n, OFFSET_LIMIT), v);
    end
  endtask

  // Hold exactly 2**k votes in every accumulator as the threshold falls to 1, for k = 0 to 6, so that each bit of
  // the held votes must step the offset. Bits of 16 samples give one early vote a cycle, while the transition
  // lands on a sample point that is not the first of the span.
  task automatic deskew_vote_powers();
    bit [31:0] v;
    int offset;
    note("held votes of 1, 2, 4, 8, 16, 32 and 64 against a threshold lowered to 1");
    for (int k = 0; k < 7; k++) begin
      int target = 1 << k;
      int held = 0;
      int exact = 0;
      for (int attempt = 0; attempt < 6 && held != target; attempt++) begin
        int length = target + (attempt / 2 == 1 ? -1 : attempt / 2);
        all_pins(QUIET);
        cycles(12);
        for (int n = 0; n < 4; n++) wr(lane_addr(n, DESKEW_THRESHOLD), 127);
        offset = (model.phase() + model.W / 2) % 16 < 4 ? model.W / 2 + 4 : model.W / 2;
        for (int n = 0; n < 4; n++) for (int q = 0; q < 8; q++) wr(lane_addr(n, PIN_OFFSET + q), offset);
        // start from the quiet level, and stop at the level of the last bit or with one more transition
        for (int p = 0; p < 32; p++) begin
          gen_val[p] = 1;
          stream(p, 1, pin_skew(p, 0), 1, 12);
        end
        cycles(length);
        for (int p = 0; p < 32; p++) quiet(p, gen_val[p] ^ attempt % 2);
        cycles(12);
        held = model.s.lane[0].votes[0];
      end
      for (int p = 0; p < 32; p++) if (model.s.lane[p / 8].votes[p % 8] == target) exact++;
      note($sformatf("%0d of 32 accumulators hold %0d votes", exact, target));
      for (int n = 0; n < 4; n++) wr(lane_addr(n, DESKEW_THRESHOLD), 1);
      cycles(8);
      for (int n = 0; n < 4; n++) for (int q = 0; q < 8; q++) rd(lane_addr(n, PIN_OFFSET + q), v);
    end
  endtask

  // Slip and fail

  bit [7:0] ev_ring = '0;

  task automatic test_slip();
    bit [31:0] v;
    start_run();
    note("pin 5 one bit late, pin 12 one bit early, the rest aligned");
    for (int p = 0; p < 32; p++) stream(p, 0, skew(2));
    wr(lane_addr(1, SLIP_RUN), 3);
    wr(POST_TRIGGER, 5);
    wr(CTRL, 3);
    cycles(12);
    for (int p = 0; p < 32; p++) align_bits(p);
    exp_shift[5] = 1;
    exp_shift[12] = -1;
    exp_gap_period = 60;
    exp_gap_len = 7;
    exp_on = 1;
    run_cycles(400, "slipped pins");
    exp_on = 0;
    cycles(10);
    rd_expect(lane_addr(0, SLIP_STATUS), 'h2020);
    rd_expect(lane_addr(1, SLIP_STATUS), 'h0010, 'h00FF);
    rd_expect(lane_addr(2, SLIP_STATUS), 0);
    rd_expect(lane_addr(3, SLIP_STATUS), 0);
    rd_expect(lane_addr(0, FAIL_STATUS), 'h20);
    rd_expect(lane_addr(1, FAIL_STATUS), 'h10);
    rd(TRACE_STATUS, v);
    if (!v[0] || v[19:16] == 0) error($sformatf("TRACE_STATUS %h after a slip with freeze_slip", v));
    note(model.cand_summary());

    // clear seen bits; direction stays
    wr(lane_addr(0, SLIP_STATUS), 'hFF);
    rd_expect(lane_addr(0, SLIP_STATUS), 'h2000);
    wr(lane_addr(1, SLIP_STATUS), 'h10);
    rd_expect(lane_addr(1, SLIP_STATUS), 0, 'hFF);
    wr(lane_addr(0, FAIL_STATUS), 'h20);
    wr(lane_addr(1, FAIL_STATUS), 'h10);
    rd_expect(lane_addr(0, FAIL_STATUS), 0);

    // pin 5 swaps direction; lane 1 has slip detection off
    note("direction change, detection off on lane 1, injected fails");
    exp_shift[5] = -1;
    wr(lane_addr(1, LANE_CTRL), 1);
    exp_on = 1;
    for (int i = 0; i < 200; i++) begin
      cycles(1);
      if (i % 37 == 0) flip_next = 32'h8002_0008;
    end
    exp_on = 0;
    cycles(10);
    rd_expect(lane_addr(0, SLIP_STATUS), 'h0020);
    rd_expect(lane_addr(1, SLIP_STATUS), 0, 'hFF);
    rd(lane_addr(1, FAIL_STATUS), v);
    rd(lane_addr(2, FAIL_STATUS), v);
    rd_expect(lane_addr(3, FAIL_STATUS), 'h80, 'h80);
    wr(lane_addr(1, LANE_CTRL), 3);
    for (int p = 0; p < 32; p++) exp_shift[p] = 0;
    exp_on = 1;
    run_cycles(100, "aligned again");

    // words without valid expected data are never scored
    note("run length 1, expected data invalid");
    exp_on = 0;
    cycles(8);
    for (int n = 0; n < 4; n++) begin
      wr(lane_addr(n, SLIP_STATUS), 'hFF);
      wr(lane_addr(n, SLIP_RUN), 1);
    end
    cycles(100);
    for (int n = 0; n < 4; n++) rd_expect(lane_addr(n, SLIP_STATUS), 0, 'hFF);

    // every pin slips, even pins late and odd pins early, then the other way
    for (int turn = 0; turn < 2; turn++) begin
      note($sformatf("every pin slipped, turn %0d", turn));
      for (int n = 0; n < 4; n++) wr(lane_addr(n, SLIP_RUN), turn ? 8 : 2);
      for (int p = 0; p < 32; p++) exp_shift[p] = (p % 2 == turn) ? 1 : -1;
      exp_on = 1;
      cycles(60);
      exp_on = 0;
      cycles(8);
      for (int n = 0; n < 4; n++) begin
        rd_expect(lane_addr(n, SLIP_STATUS), 'hFF, 'hFF);
        wr(lane_addr(n, SLIP_STATUS), 'hFF);
      end
    end

    // counters build up, detection off clears them, and a second short run must not reach the length
    note("run counters cleared while detection is off");
    for (int n = 0; n < 4; n++) wr(lane_addr(n, SLIP_STATUS), 'hFF);
    for (int p = 0; p < 32; p++) exp_shift[p] = p % 2 ? 1 : -1;
    exp_on = 1;
    cycles(5);
    exp_on = 0;
    cycles(8);
    for (int n = 0; n < 4; n++) wr(lane_addr(n, LANE_CTRL), 1);
    for (int n = 0; n < 4; n++) wr(lane_addr(n, LANE_CTRL), 3);
    exp_on = 1;
    cycles(5);
    exp_on = 0;
    cycles(8);
    for (int n = 0; n < 4; n++) rd(lane_addr(n, SLIP_STATUS), v);

    // a shift shorter than the run length, then aligned again
    note("shifts shorter than the run length");
    for (int p = 0; p < 32; p++) exp_shift[p] = 0;
    exp_on = 1;
    cycles(10);
    for (int i = 0; i < 6; i++) begin
      for (int p = 0; p < 32; p++) exp_shift[p] = (p + i) % 3 - 1;
      cycles(5);
      for (int p = 0; p < 32; p++) exp_shift[p] = 0;
      cycles(10);
    end
    exp_on = 0;
    cycles(8);
    for (int n = 0; n < 4; n++) rd(lane_addr(n, SLIP_STATUS), v);

    // test runs around the run length, whole and split, in both directions
    exp_gap_period = 0;
    slip_bursts('{2, 3, 5, 6});
    slip_bursts('{7, 2, 3, 5});

    // check that open runs do not outlive a core reset
    for (int turn = 0; turn < 2; turn++) slip_reset_mid_run(turn);

    // long runs through every counter bit, and single failing bits
    slip_long_runs('{200, 255, 130, 66});
    slip_single_fails();
  endtask

  // Runs of one word short of the run length and one word past it, on data that repeats 0011 so that only
  // the shifted direction scores better
  task automatic slip_long_runs(int run_length [4]);
    int longest = 0;
    note($sformatf("long runs against run lengths %0d, %0d, %0d and %0d",
                   run_length[0], run_length[1], run_length[2], run_length[3]));
    for (int p = 0; p < 32; p++) exp_shift[p] = 0;
    exp_on = 0;
    for (int p = 0; p < 32; p++) stream(p, 0, skew(2), 0, 0, 0, 1);
    cycles(12);
    for (int p = 0; p < 32; p++) align_bits(p);
    for (int n = 0; n < 4; n++) begin
      wr(lane_addr(n, SLIP_RUN), run_length[n]);
      wr(lane_addr(n, SLIP_STATUS), 'hFF);
      if (run_length[n] > longest) longest = run_length[n];
    end
    for (int turn = 0; turn < 4; turn++) begin
      int direction = turn < 2 ? 1 : -1;
      bit past = turn % 2;
      exp_on = 1;
      cycles(4);
      for (int c = 0; c < longest + 1; c++) begin
        for (int p = 0; p < 32; p++) exp_shift[p] = c < run_length[p / 8] + (past ? 1 : -1) ? direction : 0;
        cycles(1);
      end
      for (int p = 0; p < 32; p++) exp_shift[p] = 0;
      cycles(4);
      exp_on = 0;
      cycles(8);

      // check the seen bits, and the direction after a slip
      for (int n = 0; n < 4; n++) begin
        if (past) rd_expect(lane_addr(n, SLIP_STATUS), direction > 0 ? 'hFFFF : 'h00FF, 'hFFFF);
        else rd_expect(lane_addr(n, SLIP_STATUS), 0, 'hFF);
        wr(lane_addr(n, SLIP_STATUS), 'hFF);
      end
      note($sformatf("%0d runs %s the run length: %0d of 4", direction, past ? "past" : "short of", turn + 1));
    end

    // detection off holds both counters at 0, so even a run length of 1 declares nothing
    note("detection off with a run length of 1, runs in both directions");
    for (int n = 0; n < 4; n++) begin
      wr(lane_addr(n, SLIP_RUN), 1);
      wr(lane_addr(n, LANE_CTRL), 1);
    end
    exp_on = 1;
    cycles(4);
    for (int c = 0; c < 24; c++) begin
      for (int p = 0; p < 32; p++) exp_shift[p] = c < 4 ? 0 : (c / 4 + p) % 2 ? 1 : -1;
      cycles(1);
    end
    for (int p = 0; p < 32; p++) exp_shift[p] = 0;
    cycles(4);
    exp_on = 0;
    cycles(8);
    for (int n = 0; n < 4; n++) begin
      rd_expect(lane_addr(n, SLIP_STATUS), 0, 'hFF);
      wr(lane_addr(n, LANE_CTRL), 3);
    end
  endtask

  // One failing bit of alternating data scores worse at both shifts than at none, so with a run length of 1
  // it is a fail and never a slip. A fail in bit 0 or bit 3 puts four misses on one shift.
  task automatic slip_single_fails();
    note("single failing bits in bits 0 and 3 of alternating data, run length 1");
    for (int p = 0; p < 32; p++) exp_shift[p] = 0;
    exp_on = 0;
    for (int p = 0; p < 32; p++) stream(p, 1, skew(2));
    cycles(12);
    for (int p = 0; p < 32; p++) align_bits(p);
    for (int n = 0; n < 4; n++) begin
      wr(lane_addr(n, SLIP_RUN), 1);
      wr(lane_addr(n, SLIP_STATUS), 'hFF);
      wr(lane_addr(n, FAIL_STATUS), 'hFF);
    end
    exp_on = 1;
    cycles(4);
    for (int i = 0; i < 16; i++) begin
      flip_bit = i % 2 ? 3 : 0;
      flip_next = '1;
      cycles(3);
    end
    flip_bit = -1;
    cycles(4);
    exp_on = 0;
    cycles(8);
    for (int n = 0; n < 4; n++) begin
      rd_expect(lane_addr(n, SLIP_STATUS), 0, 'hFF);
      rd_expect(lane_addr(n, FAIL_STATUS), 'hFF);
    end
  endtask

  // Shifted words of one pin in a round, as a first run, an aligned gap and a second run
  function automatic void burst_shape(int run_length, int shape, output int first, output int gap, output int second);
    gap = 0;
    second = 0;
    case (shape)
      0: first = run_length - 1;
      1: first = run_length;
      2: begin
        first = 1;
        gap = 1;
        second = run_length - 1;
      end
      3: begin
        first = 2;
        gap = 1;
        second = run_length > 3 ? run_length - 2 : 1;
      end
      4: begin
        first = run_length - 1;
        gap = 2;
        second = 2;
      end
      default: first = run_length + 1;
    endcase
  endfunction

  // Give each lane its own run length and take every pin through every shape in both directions
  task automatic slip_bursts(int run_length [4]);
    bit [31:0] v;
    note($sformatf("run lengths %0d, %0d, %0d and %0d against short and split runs",
                   run_length[0], run_length[1], run_length[2], run_length[3]));
    for (int p = 0; p < 32; p++) exp_shift[p] = 0;
    exp_on = 0;
    cycles(8);
    for (int n = 0; n < 4; n++) begin
      wr(lane_addr(n, SLIP_RUN), run_length[n]);
      wr(lane_addr(n, SLIP_STATUS), 'hFF);
    end
    for (int round = 0; round < 12; round++) begin
      int first [32], gap [32], second [32], direction [32];
      bit [15:0] seen [4];

      // pick the shape and direction of every pin
      for (int p = 0; p < 32; p++) begin
        burst_shape(run_length[p / 8], (round + p) % 6, first[p], gap[p], second[p]);
        direction[p] = (round / 6 + p) % 2 ? 1 : -1;
      end

      // keep aligned words around the bursts, so that every word is scored
      exp_on = 1;
      cycles(4);
      for (int c = 0; c < 12; c++) begin
        for (int p = 0; p < 32; p++) begin
          bit in_first = c < first[p];
          bit in_second = c >= first[p] + gap[p] && c < first[p] + gap[p] + second[p];
          exp_shift[p] = in_first || in_second ? direction[p] : 0;
        end
        cycles(1);
      end
      for (int p = 0; p < 32; p++) exp_shift[p] = 0;
      cycles(4);
      exp_on = 0;
      cycles(8);

      // read and clear the seen bits
      for (int n = 0; n < 4; n++) begin
        rd(lane_addr(n, SLIP_STATUS), v);
        seen[n] = v[15:0];
        wr(lane_addr(n, SLIP_STATUS), 'hFF);
      end
      if (debug) note($sformatf("round %0d: SLIP_STATUS %h %h %h %h", round, seen[0], seen[1], seen[2], seen[3]));
      if (round % 4 == 3) note($sformatf("short and split runs: %0d of 12 rounds", round + 1));
    end
  endtask

  // Reset the core while every pin has a run of about six words open
  task automatic slip_reset_mid_run(int turn);
    bit [31:0] v;
    note($sformatf("core reset in the middle of a run, turn %0d", turn));
    for (int p = 0; p < 32; p++) exp_shift[p] = 0;
    exp_on = 0;
    cycles(8);
    for (int n = 0; n < 4; n++) begin
      wr(lane_addr(n, SLIP_RUN), 8);
      wr(lane_addr(n, SLIP_STATUS), 'hFF);
    end

    // open the runs, then reset with the expected data still valid
    for (int p = 0; p < 32; p++) exp_shift[p] = p % 2 == turn ? 1 : -1;
    exp_on = 1;
    cycles(8);
    @(negedge clk);
    #1.3;
    exp_on = 0;
    hold_core_reset(32 * clk_period);
    wait_ready();
    cycles(8);

    // run five scored words, below the run length of 8 after reset
    exp_on = 1;
    cycles(7);
    for (int p = 0; p < 32; p++) exp_shift[p] = 0;
    cycles(4);
    exp_on = 0;
    cycles(8);
    for (int n = 0; n < 4; n++) rd(lane_addr(n, SLIP_STATUS), v);
  endtask

  // Traces and freeze

  task automatic read_entries(int entry, bit lanes = 1);
    bit [31:0] v;
    if (lanes)
      for (int n = 0; n < 4; n++) begin
        rd(lane_addr(n, CAPTURE_TRACE + 2 * entry), v);
        rd(lane_addr(n, CAPTURE_TRACE + 2 * entry + 1), v);
        rd(lane_addr(n, EDGE_TRACE + 2 * entry), v);
        rd(lane_addr(n, EDGE_TRACE + 2 * entry + 1), v);
      end
    rd(16'h1000 + 8 * entry, v);
    rd(16'h1004 + 8 * entry, v);
  endtask

  // Lane trace words are read-only, so a write ends without an error and leaves the entry
  task automatic write_entries(int entry);
    for (int n = 0; n < 4; n++)
      for (int word = 0; word < 4; word++)
        wr(lane_addr(n, (word < 2 ? CAPTURE_TRACE : EDGE_TRACE) + 2 * entry + word % 2), '1);
  endtask

  task automatic freeze_case(string what, int post, int parity, bit slip, bit [31:0] pins, bit deep = 0);
    bit [31:0] status, v;
    int pointer;
    note($sformatf("freeze on %s, post-trigger %0d, %s cycle", what, post, parity ? "odd" : "even"));
    wr(POST_TRIGGER, post);
    wr(CTRL, slip ? 3 : 5);
    cycles(4);
    while (model.cyc % 2 != parity) cycles(1);
    if (slip) begin
      for (int p = 0; p < 32; p++) if (pins[p]) exp_shift[p] = 1;
      cycles(20);
      for (int p = 0; p < 32; p++) exp_shift[p] = 0;
    end else flip_next = pins;
    cycles(post + 40);
    rd(TRACE_STATUS, status);
    pointer = status[15:8];
    if (status[1:0] != 2'b11) error($sformatf("TRACE_STATUS %h, expected triggered and frozen", status));
    for (int n = 0; n < 4; n++) rd_expect(lane_addr(n, TRACE_POINTER), {1'b1, 8'(pointer)}, 'h1FF);
    if (deep) write_entries((pointer + 255) % 256);
    read_entries((pointer + 255) % 256);
    read_entries((pointer + 254) % 256, deep);
    if (deep) begin
      read_entries((pointer + 200) % 256);
      read_entries((pointer + 100) % 256, 0);
    end
    note(model.cand_summary());

    // rearm and resume
    wr(TRACE_CTRL, 1);
    cycles(30);
    rd(TRACE_STATUS, status);
    if (status[1:0] != 0) error($sformatf("TRACE_STATUS %h after rearm", status));
    rd(TRACE_STATUS, v);
    if (v[15:8] == status[15:8]) error("trace pointer stands still after rearm");
  endtask

  task automatic test_trace();
    bit [31:0] v;
    start_run();
    busy_traffic();
    cycles(12);
    run_cycles(600, "traffic into the traces");
    freeze_case("a fail", 20, 0, 0, 32'h0008_0000, 1);
    freeze_case("a fail", 7, 1, 0, 32'h0000_0100);
    freeze_case("a slip", 0, 0, 1, 32'h0000_2000);
    freeze_case("a fail", 13, 0, 0, 32'h8000_0000);
    freeze_case("a fail", 0, 1, 0, 32'h0000_0001);
    freeze_case("two fails", 6, 1, 0, 32'h8000_0001);

    // freeze while a lane trace read is in flight
    note("freeze during a trace read");
    wr(POST_TRIGGER, 0);
    wr(CTRL, 5);
    cycles(4);
    flip_next = 32'h0000_0400;
    rd(lane_addr(1, CAPTURE_TRACE + 20), v);
    cycles(40);
    rd(TRACE_STATUS, v);
    read_entries((v[15:8] + 255) % 256, 0);
    wr(CTRL, 1);
    wr(TRACE_CTRL, 1);
    run_cycles(100, "resumed");
  endtask

  // Resets

  bit [31:0] old_value;

  task automatic test_reset_core();
    bit [31:0] v;
    start_run();
    wr(CTRL, 0);
    search_with(16'h1E1E, 16'h1E1E, 80);
    wr(CTRL, 1);
    wr(LOOP_GAIN, 'h33);
    wr(NOMINAL_PHASE, 7);
    wr(lane_addr(2, DESKEW_THRESHOLD), 9);
    random_traffic();
    run_cycles(200, "traffic");

    // the reset finds transitions at r = 0 in the strobe path and late votes on every pin
    stream(STROBE, 1, 0);
    for (int p = 0; p < 32; p++) stream(p, 1, (model.select_base(p) + 1) % 4);
    cycles(6);

    // shortest core reset in mid-traffic, with accesses inside; the strobe stops during it
    note("rst_n low for 32 cycles");
    @(negedge clk);
    #1.3;
    fork
      hold_core_reset(32 * clk_period);
      begin
        cycles(2);
        quiet(STROBE, 0);
        #(115);
        rd(16'h0000, v);
        rd(LOOP_GAIN, v);
      end
    join
    while (!ready_now) @(posedge clk);
    rd(LOOP_GAIN, v);
    note($sformatf("first access after the core is ready returns %h, waits %0d", v, last_waits));

    // nothing of the strobe path, loop or search survives the reset
    rd_expect(PHASE, 'h1080);
    rd_expect(INTEGRATOR, 0);
    rd_expect(SEARCH_TOTAL, 0);
    rd_expect(SEARCH_BIN + 4, 0);
    rd_expect(SEARCH_STATUS, 0);
    random_traffic();
    run_cycles(300, "random samples after reset");
    rd_expect(LOOP_GAIN, 'h14);
    rd_expect(NOMINAL_PHASE, 16);
    rd_expect(16'h0000, 'h4B53_0001);
    rd_expect(lane_addr(2, DESKEW_THRESHOLD), 'h10);
    run_cycles(100, "traffic after reset");

    // a longer reset: every core access errors at once, writes change nothing
    note("accesses during a core reset");
    fork
      hold_core_reset(90 * clk_period);
      begin
        #(200);
        rd_expect(16'h0000, 'h4B53_0000);
        wr_error(LOOP_GAIN, 'h55);
        rd_error(lane_addr(1, SLIP_RUN));
        rd_error(TRACE_STATUS);
        wr_error(lane_addr(3, PIN_OFFSET), 3);
      end
    join
    wait_ready();
    rd_expect(LOOP_GAIN, 'h14);
    rd(lane_addr(3, PIN_OFFSET), v);
    run_cycles(300, "traffic after reset");

    // core reset during a lane trace read, in every cycle of the transfer
    note("core reset during lane accesses");
    for (int k = 0; k < 14; k++) begin
      fork
        rd(lane_addr(k % 4, k % 2 ? CAPTURE_TRACE + 2 * k : DESKEW_THRESHOLD), v);
        begin
          repeat (k + 1) @(negedge pclk);
          #2;
          hold_core_reset(32 * clk_period);
        end
      join
      wait_ready();
      rd_expect(lane_addr(k % 4, DESKEW_THRESHOLD), 'h10);
      cycles(10);
    end
    run_cycles(200, "traffic");
  endtask

  // presetn in cycle k of a transfer, then an access in the first cycle after it rises
  task automatic apb_reset_in_transfer(int k, int kind, bit core_too);
    bit [31:0] v;
    bit [15:0] target;
    bit write = 0;
    case (kind)
      0: target = lane_addr(2, CAPTURE_TRACE + 6);
      1: target = lane_addr(1, DESKEW_THRESHOLD);
      2: target = SEARCH_COUNT;
      default: begin
        target = NOMINAL_PHASE;
        write = 1;
      end
    endcase
    fork
      begin
        bit err, aborted;
        int waits;
        @(negedge pclk);
        apb_raw(write, target, 9, v, err, waits, aborted);
        if (!aborted) apb_idle();
      end
      begin
        @(negedge pclk);
        repeat (k) @(negedge pclk);
        #2;
        fork
          if (core_too) hold_core_reset(32 * clk_period);
        join_none
        hold_apb_reset(16 * pclk_half);
      end
    join
    // the new access starts with presetn high
    transfer(0, NOMINAL_PHASE, 0, v, 1);
    if (core_too) wait_ready();
    rd(NOMINAL_PHASE, v);
  endtask

  task automatic test_reset_apb();
    bit [31:0] v;
    pclk_half = 10.05;
    pclk_start = 1.7;
    start_run();
    random_traffic();
    wr(NOMINAL_PHASE, 9);
    run_cycles(100, "traffic");
    rd(lane_addr(2, CAPTURE_TRACE + 6), v);
    note($sformatf("lane trace read takes %0d wait states", last_waits));
    for (int k = 0; k < last_waits + 3; k++)
      for (int kind = 0; kind < 4; kind++) begin
        apb_reset_in_transfer(k, kind, 0);
        cycles(3);
      end
    note("presetn in every cycle of a transfer done");
    rd_expect(NOMINAL_PHASE, 9);
    run_cycles(200, "traffic");
  endtask

  task automatic test_reset_both();
    bit [31:0] v;
    pclk_half = 9.95;
    pclk_start = 5.1;

    // random start: no reset, random inputs and bus activity
    note("random inputs before any reset");
    all_pins(RANDOM);
    gen_mode[STROBE] = RANDOM;
    bench_on = 1;
    clk_run = 1;
    pclk_run = 1;
    repeat (30) begin
      @(negedge pclk);
      psel = rnd();
      penable = rnd();
      pwrite = rnd();
      paddr = rnd();
      pwdata = rnd();
      expect_valid = rnd();
    end
    @(negedge pclk);
    psel = 0;
    penable = 0;

    // both together
    note("both resets together");
    #2;
    quiet_inputs();
    judge_core = 1;
    judge_apb = 1;
    fork
      hold_core_reset(32 * clk_period);
      hold_apb_reset(16 * pclk_half);
      begin
        #(170);
        rd_expect(16'h0000, 'h4B53_0000, 'hFFFF_FFFE);
      end
    join
    wait_ready();
    find_width();
    random_traffic();
    run_cycles(100, "traffic");

    // overlapped, core first
    note("rst_n first, then presetn");
    wr(POST_TRIGGER, 'h25);
    fork
      hold_core_reset(32 * clk_period);
      begin
        #100;
        hold_apb_reset(16 * pclk_half);
        transfer(0, POST_TRIGGER, 0, v, 1);
      end
    join
    wait_ready();
    rd_expect(POST_TRIGGER, 'h100);
    run_cycles(100, "traffic");

    // overlapped, APB first
    note("presetn first, then rst_n");
    wr(POST_TRIGGER, 'h25);
    fork
      hold_apb_reset(16 * pclk_half);
      begin
        #60;
        hold_core_reset(32 * clk_period);
      end
    join
    wait_ready();
    rd_expect(POST_TRIGGER, 'h100);
    wr(NOMINAL_PHASE, 9);
    run_cycles(100, "traffic");

    // presetn first and released while the core stays in reset: the ready status must read 0
    note("presetn released while the core stays in reset");
    fork
      begin
        hold_apb_reset(16 * pclk_half);
        transfer(0, 16'h0000, 0, v, 1);
        note($sformatf("ID right after presetn reads %h with the core in reset, %0d wait states", v, last_waits));
        rd_error(LOOP_GAIN);
      end
      begin
        #20;
        hold_core_reset(100 * clk_period);
      end
    join
    wait_ready();
    rd_expect(16'h0000, 'h4B53_0001);
    wr(NOMINAL_PHASE, 9);
    run_cycles(100, "traffic");

    // both in each cycle of a transfer
    note("both resets in every cycle of a transfer");
    for (int k = 0; k < 14; k++) begin
      apb_reset_in_transfer(k, k % 4, 1);
      rd_expect(NOMINAL_PHASE, 16);
      wr(NOMINAL_PHASE, 9);
      cycles(5);
    end
    run_cycles(200, "traffic");
  endtask

  // Register map

  localparam bit [31:0] TOP_RESET [16] = '{'h4B53_0001, 1, 'h14, 'h10, 'h100, 0, 0, 0, 'h1080, 0, 0, 0, 'h100, 0, 0, 0};

  task automatic expect_reset_values();
    bit [31:0] v;
    note("reset values");
    for (int i = 0; i < 15; i++)
      if (i != 13) rd_expect(4 * i, TOP_RESET[i]);
    rd(TRACE_STATUS, v);
    for (int j = 0; j < 16; j++) rd_expect(SEARCH_BIN + 4 * j, 0);
    for (int n = 0; n < 4; n++) begin
      rd_expect(lane_addr(n, LANE_CTRL), 3);
      rd_expect(lane_addr(n, DESKEW_THRESHOLD), 'h10);
      rd_expect(lane_addr(n, SLIP_RUN), 8);
      rd_expect(lane_addr(n, SLIP_STATUS), 0);
      rd_expect(lane_addr(n, FAIL_STATUS), 0);
      rd_expect(lane_addr(n, OFFSET_LIMIT), 0);
      rd(lane_addr(n, TRACE_POINTER), v);
      for (int q = 0; q < 8; q++) rd_expect(lane_addr(n, PIN_OFFSET + q), model.W / 2);
    end
  endtask

  task automatic test_apb();
    bit [31:0] v;
    bit [31:0] top_reset [16] = TOP_RESET;
    bit [15:0] unmapped [$] = '{16'h003C, 16'h0080, 16'h00FC, 16'h0FFC, 16'h1800, 16'h7FFC, 16'h801C, 16'h8020,
                                16'h803C, 16'h8060, 16'h8FFC, 16'hA01C, 16'hE3FC, 16'h0005, 16'h0006, 16'h0007,
                                16'h8001, 16'h1002, 16'hA043, 16'h4000};
    start_run();
    expect_reset_values();

    note("read-write fields and reserved bits");
    foreach (top_reset[i]) if (i >= 1 && i <= 5 || i == 12) begin
      wr(4 * i, '1);
      rd(4 * i, v);
      wr(4 * i, 0);
      rd(4 * i, v);
      wr(4 * i, top_reset[i]);
    end
    wr(PHASE, 'hFFFF_FFEB);
    rd_expect(PHASE, 'h0B80);
    wr(PHASE, 'h10);
    for (int n = 0; n < 4; n++) begin
      for (int w = 0; w <= 2; w++) begin
        wr(lane_addr(n, w), '1);
        rd(lane_addr(n, w), v);
      end
      wr(lane_addr(n, LANE_CTRL), 3);
      wr(lane_addr(n, DESKEW_THRESHOLD), 'h10);
      wr(lane_addr(n, SLIP_RUN), 8);
      wr(lane_addr(n, PIN_OFFSET + n), '1);
      rd_expect(lane_addr(n, PIN_OFFSET + n), model.W - 1);
      wr(lane_addr(n, PIN_OFFSET + n), model.W / 2);
    end

    note("read-only and write-only registers");
    wr(16'h0000, 0);
    rd_expect(16'h0000, 'h4B53_0001);
    wr(SEARCH_STATUS, '1);
    wr(INTEGRATOR, '1);
    wr(TRACE_STATUS, '1);
    wr(SEARCH_TOTAL, '1);
    wr(SEARCH_BIN + 12, '1);
    wr(lane_addr(1, TRACE_POINTER), '1);
    wr(lane_addr(2, CAPTURE_TRACE + 4), '1);
    wr(lane_addr(3, EDGE_TRACE + 9), '1);
    wr(16'h1010, '1);
    rd_expect(SEARCH_STATUS, 0);
    rd_expect(INTEGRATOR, 0);
    rd_expect(SEARCH_TOTAL, 0);
    rd_expect(SEARCH_BIN + 12, 0);
    rd(lane_addr(1, TRACE_POINTER), v);
    rd_expect(SEARCH_CTRL, 0);
    rd_expect(TRACE_CTRL, 0);
    wr(LOOP_STATUS, '1);
    rd_expect(LOOP_STATUS, 0);

    note("sticky fail bits");
    busy_traffic();
    cycles(12);
    flip_next = 32'h0000_0202;
    cycles(12);
    exp_on = 0;
    cycles(8);
    rd_expect(lane_addr(0, FAIL_STATUS), 'h02);
    rd_expect(lane_addr(1, FAIL_STATUS), 'h02);
    rd_expect(lane_addr(1, FAIL_STATUS), 'h02);
    wr(lane_addr(1, FAIL_STATUS), 0);
    rd_expect(lane_addr(1, FAIL_STATUS), 'h02);
    wr(lane_addr(1, FAIL_STATUS), 'h02);
    rd_expect(lane_addr(1, FAIL_STATUS), 0);
    rd_expect(lane_addr(0, FAIL_STATUS), 'h02);

    note("unmapped and misaligned addresses");
    foreach (unmapped[i]) begin
      rd_error(unmapped[i]);
      wr_error(unmapped[i], '1);
    end
    wr_error(16'h0006, 0);
    rd_expect(CTRL, 1);
    wr_error(16'h8005, 0);
    rd_expect(lane_addr(0, DESKEW_THRESHOLD), 'h10);

    note("back-to-back transfers");
    transfer(0, 16'h0000, 0, v, 0, 0, 0);
    transfer(1, NOMINAL_PHASE, 5, v, 0, 0, 0);
    transfer(0, NOMINAL_PHASE, 0, v, 0, 0, 0);
    transfer(0, lane_addr(3, SLIP_RUN), 0, v, 0, 0, 0);
    transfer(1, lane_addr(3, SLIP_RUN), 'h21, v, 0, 0, 0);
    transfer(0, lane_addr(3, SLIP_RUN), 0, v, 0, 0, 0);
    transfer(0, 16'h0044, 0, v, 0, 0, 0);
    transfer(0, 16'h3000, 0, v, 0, 1, 0);
    transfer(0, 16'h0000, 0, v);
    rd_expect(NOMINAL_PHASE, 5);
    rd_expect(lane_addr(3, SLIP_RUN), 'h21);
    cycles(20);
  endtask

  // Scan sequences, as far as the ports show them on the RTL and on every netlist

  task automatic scan_edges(int count);
    for (int i = 0; i < count; i++) begin
      scan_clk = 1;
      #(scan_half);
      scan_clk = 0;
      #(scan_half);
    end
  endtask

  task automatic watch_pulses(int window, string what);
    string text = "";
    scan_steps = 0;
    scan_step_cycles.delete();
    scan_step_masks.delete();
    scan_watch = 1;
    cycles(window);
    scan_watch = 0;
    foreach (scan_step_cycles[i]) text = {text, $sformatf(" cycle %0d branches %b", scan_step_cycles[i], scan_step_masks[i])};
    note($sformatf("%s: %0d edges reached branches (top, lanes 3 to 0):%s", what, scan_steps, text));
  endtask

  // Through a scan sequence a branch's outputs may change only at an edge that pulses it
  bit         hold_watch = 0;
  bit [127:0] held_data;
  bit [31:0]  held_fail;
  bit         held_valid;
  int         hold_moves [5];
  int         hold_pulses [5];
  int         capture_moves = 0;

  always @(negedge clk) if (hold_watch) begin
    for (int n = 0; n < 5; n++) begin
      automatic bit moved = n == TOP_BRANCH ? capture_valid !== held_valid
                                            : {capture_data[32*n +: 32], capture_fail[8*n +: 8]} !== {held_data[32*n +: 32], held_fail[8*n +: 8]};
      if (may_move_at_edge[n]) hold_pulses[n]++;
      if (moved) hold_moves[n]++;
      if (moved && capture_at_edge) capture_moves++;
      if (moved && !may_move_at_edge[n])
        error($sformatf("%s outputs changed at edge %0d, which pulses no branch of theirs (branches %b)",
                        n == TOP_BRANCH ? "top" : $sformatf("lane %0d", n), scan_seq.edges, may_move_at_edge));
    end
    held_data = capture_data;
    held_fail = capture_fail;
    held_valid = capture_valid;
  end

  // Shift the given number of scan_clk edges, lower scan_en 11 ns after the last, and wait out the capture
  task automatic shift_and_capture(int edges);
    @(negedge clk);
    #1.1;
    scan_en = 1;
    cycles(6);
    @(negedge clk);
    #0.6;
    note($sformatf("first scan_clk edge in cycle %0d", cycle));
    scan_edges(edges - 1);
    scan_clk = 1;
    #11;
    scan_en = 0;
    #(scan_half - 11);
    scan_clk = 0;
    while (scan_seq.busy()) @(posedge clk);
    capture_moves = 0;
    cycles(30);
    note($sformatf("internal scan enable fell at edge %0d, capture at edges %0d and %0d moved %0d branches' outputs",
                   scan_seq.fall_edge, scan_seq.fall_edge + 9, scan_seq.fall_edge + 10, capture_moves));
    if (capture_moves == 0) error("no output changed at the capture edges f+9 and f+10");
  endtask

  // scan_out: 0 in the RTL, the lockup latch at the end of each chain once stitched, so only X and Z are errors
  always @(negedge clk)
    if ((judge_core || hold_watch) && $isunknown(scan_out)) error($sformatf("scan_out %b", scan_out));

  task automatic test_scan();
    bit [31:0] v;
    start_run();
    all_pins(RANDOM);
    quiet(STROBE, 0);
    exp_on = 1;
    exp_gap_period = 3;
    exp_gap_len = 1;
    for (int i = 0; i < 40; i++) begin
      cycles(1);
      flip_next = rnd();
    end

    // end on fails of every pin, so that the reset in test_mode shows on every lane's fail flags
    exp_gap_period = 0;
    for (int i = 0; i < 8; i++) begin
      cycles(1);
      flip_next = '1;
    end

    note("test_mode high with the controller idle");
    @(negedge clk);
    #1.0;
    test_mode = 1;
    fork
      watch_pulses(6, "after test_mode rose");
      repeat (6) begin
        cycles(1);
        flip_next = '1;
      end
    join
    for (int i = 0; i < 30; i++) begin
      cycles(1);
      flip_next = rnd();
    end

    // every internal reset comes straight from the pin in test_mode
    note($sformatf("core reset in test_mode, fail flags %h", capture_fail));
    @(negedge clk);
    #1.3;
    hold_core_reset(32 * clk_period);
    cycles(8);
    exp_gap_period = 3;

    // Scanned flip-flops shift chain data from here on, so the model is not compared until the recovery reset
    note("shift and capture, outputs judged only against the pulses of their branch");
    judge_core = 0;
    held_data = capture_data;
    held_fail = capture_fail;
    held_valid = capture_valid;
    foreach (hold_moves[n]) begin
      hold_moves[n] = 0;
      hold_pulses[n] = 0;
    end
    hold_watch = 1;
    note("shift of four edges, scan_en lowered 11 ns after the last, then capture");
    fork
      shift_and_capture(4);
      repeat (150) begin
        cycles(1);
        flip_next = rnd();
      end
    join
    note("shift of three edges, then capture");
    fork
      shift_and_capture(3);
      repeat (150) begin
        cycles(1);
        flip_next = rnd();
      end
    join
    cycles(20);
    hold_watch = 0;
    for (int n = 0; n < 5; n++)
      note($sformatf("%s: outputs changed at %0d of %0d pulsed edges and at no other",
                     n == TOP_BRANCH ? "top" : $sformatf("lane %0d", n), hold_moves[n], hold_pulses[n]));

    note("back to func: test_mode low, 8 pclk cycles with psel low, then both resets");
    quiet_inputs();
    @(negedge clk);
    #1.0;
    test_mode = 0;
    repeat (8) @(negedge pclk);
    #2;
    fork
      hold_core_reset(32 * clk_period);
      hold_apb_reset(16 * pclk_half);
    join
    wait_ready();
    rd_expect(16'h0000, 'h4B53_0001);
    note($sformatf("first access after the recovery took %0d wait states", last_waits));
    expect_reset_values();
    wr(LOOP_GAIN, 'h26);
    rd_expect(LOOP_GAIN, 'h26);
    random_traffic();
    run_cycles(100, "func traffic");
    @(negedge clk);
    #1.3;
    hold_core_reset(32 * clk_period);
    wait_ready();
    busy_traffic();
    run_cycles(200, "func traffic after a core reset");
  endtask

  // Mixed traffic, register writes and searches

  task automatic test_random();
    bit [31:0] v;
    start_run();
    busy_traffic();
    for (int round = 0; round < 12; round++) begin
      int action = rnd() % 6;
      run_cycles(rnd_range(50, 200), $sformatf("round %0d", round));
      case (action)
        0: begin
          exp_on = 0;
          for (int p = 0; p < 32; p++) quiet(p, rnd());
          cycles(12);
          wr(lane_addr(rnd() % 4, PIN_OFFSET + rnd() % 8), rnd() % 64);
          wr(lane_addr(rnd() % 4, DESKEW_THRESHOLD), rnd() % 128);
          busy_traffic();
          cycles(12);
        end
        1: begin
          quiet(STROBE, 0);
          exp_on = 0;
          for (int p = 0; p < 32; p++) quiet(p, 0);
          cycles(8);
          v = rnd() & 'h77;
          wr(LOOP_GAIN, v);
          wr(PHASE, rnd_range(8, 23));
          note($sformatf("loop gain %h, phase %0d", v, model.phase()));
          busy_traffic();
        end
        2: begin
          for (int i = 0; i < 8; i++) rd(rnd() % 2 ? SEARCH_BIN + 4 * (rnd() % 16) : lane_addr(rnd() % 4, rnd() % 7), v);
        end
        3: flip_next = rnd();
        4: begin
          exp_on = 0;
          for (int p = 0; p < 32; p++) quiet(p, 0);
          quiet(STROBE, 0);
          cycles(12);
          // clear the integrator first, so the cycle in which tracking stops does not matter
          wr(PHASE, model.phase());
          wr(CTRL, 0);
          wr(SEARCH_COUNT, 64);
          search_with(16'h1E1E, 16'h1E3C, 16);
          wr(CTRL, 1);
          busy_traffic();
        end
        default: begin
          exp_on = 0;
          for (int p = 0; p < 32; p++) quiet(p, 0);
          cycles(12);
          for (int n = 0; n < 4; n++) wr(lane_addr(n, LANE_CTRL), rnd() % 4);
          busy_traffic();
        end
      endcase
    end
  endtask
