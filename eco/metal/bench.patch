--- a/model/scu_model.sv
+++ b/model/scu_model.sv
@@ -14,6 +14,13 @@
   localparam int SLIP_SKEW_MAX = 4;
   localparam int EVENT_LAG = 4;
 
+  // ID, with the revision in bits 11:8
+  localparam bit [3:0] REVISION = 4'h1;
+
+  function automatic bit [31:0] id_value(bit ready);
+    return {16'h4B53, 4'h0, REVISION, 7'h0, ready};
+  endfunction
+
   // Branch bits of a clock pulse
   localparam bit [4:0] ALL_BRANCHES = 5'b11111;
   localparam int TOP_BRANCH = 4;
@@ -48,6 +55,8 @@
     bit [7:0]  fail_mask, mask_new;
     bit        mask_open;
     bit [7:0]  fail4_new;
+    bit [7:0]  slip_seen_new, slip_dir_new;
+    bit        evt_slip_new;
   } lane_t;
 
   typedef struct {
@@ -67,7 +76,7 @@
     int        search_wait;
     int        bin_count [16];
     int        total;
-    bit        busy, done, failed;
+    bit        busy, done, failed, restarted;
     int        centre, loaded, run_length;
     bit        phase_set;
     int        next_centre, next_run;
@@ -174,6 +183,21 @@
 
     int         slip_events;
 
+    // A start near the load, whose cycle the ports do not show, may find the search still busy, in its last
+    // cycle or already finished. A start in the last cycle loads the phase but leaves the status as a start
+    // while busy does. The model takes one case and keeps the others aside until reads of SEARCH_STATUS and
+    // PHASE tell them apart. The bench keeps tracking off and the data pins quiet until then, so that a
+    // loaded phase shows nowhere else.
+    top_t       search_alt [$];
+    string      search_alt_case [$];
+    string      search_main_case;
+    int         search_alt_from;
+    top_t       search_unloaded;
+    int         search_loaded_at;
+    bit [31:0]  rd_alt_seen [$];
+    bit [31:0]  rd_alt_seen_dc [$];
+    int         rd_alt_index [$];
+
     function new(int width = 32);
       set_width(width);
       for (int d = 0; d <= FREEZE_DELAY_MAX; d++)
@@ -233,6 +257,9 @@
       l.mask_new = '0;
       l.mask_open = 0;
       l.fail4_new = '0;
+      l.slip_seen_new = '0;
+      l.slip_dir_new = '0;
+      l.evt_slip_new = 0;
       s.lane[n] = l;
     endfunction
 
@@ -266,6 +293,7 @@
       t.busy = 0;
       t.done = 0;
       t.failed = 0;
+      t.restarted = 0;
       t.centre = 0;
       t.loaded = 0;
       t.run_length = 0;
@@ -293,6 +321,9 @@
       record();
       loop_dc_until = -1;
       search_reached_at = -1;
+      search_alt.delete();
+      search_alt_case.delete();
+      search_loaded_at = -1;
       rearm_open = 0;
       // keep one fresh hypothesis per timing still in play
       foreach (cands[i]) begin
@@ -473,25 +504,43 @@
         end
       end else if (t.search_state == 2) begin
         if (t.search_wait > 0) x.search_wait = t.search_wait - 1;
-        else begin
-          x.search_state = 0;
-          x.busy = 0;
-          x.done = !t.next_failed;
-          x.failed = t.next_failed;
-          if (!t.next_failed) begin
-            int v = nearest_phase(t.next_centre, t.phase_set ? (t.acc >> 8) : t.nominal);
-            x.run_length = t.next_run;
-            x.centre = t.next_centre;
-            x.loaded = v;
-            x.acc = (v << 8) | 'h80;
-            x.integ = 0;
-            x.phase_set = 1;
-          end
-        end
+        else search_load(x, t);
       end
       return x;
     endfunction
 
+    // End of a search: status, result and phase load
+    static function void search_load(ref top_t x, input top_t t);
+      x.search_state = 0;
+      x.busy = 0;
+      x.done = !t.next_failed;
+      x.failed = t.next_failed;
+      if (!t.next_failed) begin
+        x.run_length = t.next_run;
+        x.centre = t.next_centre;
+        x.loaded = nearest_phase(t.next_centre, t.phase_set ? (t.acc >> 8) : t.nominal);
+        search_phase_load(x, t);
+      end
+    endfunction
+
+    // Phase load of a search that found a window, which a start in the same cycle does not stop
+    static function void search_phase_load(ref top_t x, input top_t t);
+      int v = nearest_phase(t.next_centre, t.phase_set ? (t.acc >> 8) : t.nominal);
+      x.acc = (v << 8) | 'h80;
+      x.integ = 0;
+      x.phase_set = 1;
+    endfunction
+
+    static function void search_start(ref top_t t);
+      t.restarted = t.busy;
+      foreach (t.bin_count[j]) t.bin_count[j] = 0;
+      t.total = 0;
+      t.search_state = 1;
+      t.busy = 1;
+      t.done = 0;
+      t.failed = 0;
+    endfunction
+
     function lane_t lane_next(int n, inputs_t in);
       lane_t l = s.lane[n];
       lane_t x = s.lane[n];
@@ -502,6 +551,9 @@
       x.phase_in = s.top.corridor;
       x.phase_pin = l.phase_in;
       x.evt_slip = 0;
+      x.evt_slip_new = 0;
+      x.slip_seen_new = l.slip_seen;
+      x.slip_dir_new = l.slip_dir;
       for (int q = 0; q < 8; q++) begin
         int p = 8 * n + q;
         int b = l.phase_pin + l.offset[q];
@@ -554,9 +606,18 @@
           int limit = l.slip_run == 0 ? 1 : l.slip_run;
           if (rp >= limit || rm >= limit) begin
             if (rp >= limit && rm >= limit) x.ambiguous = 1;
-            x.slip_seen[q] = 1;
-            x.slip_dir[q] = rp >= limit;
-            x.evt_slip = 1;
+
+            // a masked pin restarts its counters and reports nothing
+            if (!l.fail_mask[q]) begin
+              x.slip_seen[q] = 1;
+              x.slip_dir[q] = rp >= limit;
+              x.evt_slip = 1;
+            end
+            if (!l.mask_new[q]) begin
+              x.slip_seen_new[q] = 1;
+              x.slip_dir_new[q] = rp >= limit;
+              x.evt_slip_new = 1;
+            end
             rp = 0;
             rm = 0;
           end
@@ -588,6 +649,16 @@
       end
       t = top_next(in);
       for (int n = 0; n < LANES; n++) l[n] = lane_next(n, in);
+      if (pulse[TOP_BRANCH]) foreach (search_alt[i]) begin
+        top_t held = s.top;
+        s.top = search_alt[i];
+        search_alt[i] = top_next(in);
+        s.top = held;
+      end
+      if (pulse[TOP_BRANCH] && s.top.search_state == 2 && t.search_state == 0) begin
+        search_unloaded = s.top;
+        search_loaded_at = cyc + 1;
+      end
       if (pulse[TOP_BRANCH]) s.top = t;
       for (int n = 0; n < LANES; n++) if (pulse[n]) s.lane[n] = l[n];
       if (pulse != ALL_BRANCHES) begin
@@ -800,8 +871,9 @@
         16'h0010: return t.search_count;
         16'h0014: return t.search_quiet;
         16'h001C: begin
-          if (loading) dc = '1;
-          return {t.run_length[4:0], 3'b0, t.loaded[4:0], t.centre[3:0], 1'b0, t.failed, t.done, t.busy | loading};
+          if (loading) dc = ~32'h8;
+          return {t.run_length[4:0], 3'b0, t.loaded[4:0], t.centre[3:0], t.restarted, t.failed, t.done,
+                  t.busy | loading};
         end
         16'h0020: begin
           if (loading) dc = '1;
@@ -836,7 +908,9 @@
       s.lane[n].mask_open = 0;
     endfunction
 
-    // Take the lane's fail word at the port; true when it shows the new mask for the first time
+    // Take the lane's fail word at the port; true when it shows the new mask for the first time. The slips
+    // reported at the edge of that word take the new mask too. The trace hypotheses that read this cycle's
+    // evt_slip have already stepped, so the bench keeps freeze_slip off while a slip meets a mask switch.
     function bit mask_resolve(int n, bit [7:0] seen);
       bit [7:0] valid = {8{capture_valid()}};
       lane_t l = s.lane[n];
@@ -844,10 +918,15 @@
       s.lane[n].fail4 = l.fail4_new;
       s.lane[n].fail_mask = l.mask_new;
       s.lane[n].mask_open = 0;
+      s.lane[n].slip_seen = l.slip_seen_new;
+      s.lane[n].slip_dir = l.slip_dir_new;
+      s.lane[n].evt_slip = l.evt_slip_new;
+      hist_evt_slip[hist_evt_slip.size() - 1][n] = l.evt_slip_new;
       return 1;
     endfunction
 
-    function void write(bit [15:0] addr, bit [31:0] data);
+    // from_cycle is the cycle at which the transfer started, as the model counts
+    function void write(bit [15:0] addr, bit [31:0] data, int from_cycle = -1);
       if (decode(addr) != 2) return;
       if (addr[15]) begin
         int n = addr[14:13];
@@ -881,12 +960,59 @@
         16'h0010: s.top.search_count = data[15:0];
         16'h0014: s.top.search_quiet = data[15:0];
         16'h0018: if (data[0]) begin
-          foreach (s.top.bin_count[j]) s.top.bin_count[j] = 0;
-          s.top.total = 0;
-          s.top.search_state = 1;
-          s.top.busy = 1;
-          s.top.done = 0;
-          s.top.failed = 0;
+          top_t alt;
+
+          // model busy: set aside a finished search and a start in its last cycle
+          if (s.top.search_state == 2) begin
+            search_alt.delete();
+            search_alt_case.delete();
+            search_main_case = "start found the search busy";
+            alt = s.top;
+            search_load(alt, s.top);
+            search_start(alt);
+            search_alt.push_back(alt);
+            search_alt_case.push_back("start found it finished");
+            if (!s.top.next_failed) begin
+              alt = s.top;
+              search_phase_load(alt, s.top);
+              search_start(alt);
+              search_alt.push_back(alt);
+              search_alt_case.push_back("start in its last cycle");
+            end
+            search_alt_from = cyc;
+
+          // model loaded during the transfer: set aside a busy search and a start in its last cycle
+          end else if (s.top.search_state == 0 && from_cycle >= 0 && search_loaded_at >= from_cycle) begin
+            search_alt.delete();
+            search_alt_case.delete();
+            search_main_case = "start found it finished";
+            alt = s.top;
+            alt.done = search_unloaded.done;
+            alt.failed = search_unloaded.failed;
+            alt.centre = search_unloaded.centre;
+            alt.loaded = search_unloaded.loaded;
+            alt.run_length = search_unloaded.run_length;
+            alt.busy = 1;
+            if (!search_unloaded.next_failed) begin
+              top_t last = alt;
+              search_start(last);
+              search_alt.push_back(last);
+              search_alt_case.push_back("start in its last cycle");
+            end
+            alt.acc = search_unloaded.acc;
+            alt.integ = search_unloaded.integ;
+            alt.corridor = search_unloaded.corridor;
+            alt.phase_set = search_unloaded.phase_set;
+            search_start(alt);
+            search_alt.push_front(alt);
+            search_alt_case.push_front("start found the search busy");
+            search_alt_from = search_loaded_at;
+
+          // restart the cases still set aside too
+          end else begin
+            foreach (search_alt[i]) search_start(search_alt[i]);
+          end
+          search_start(s.top);
         end
         16'h0020: begin
           s.top.acc = (data[4:0] << 8) | 'h80;
@@ -905,6 +1031,9 @@
       rd_addr = addr;
       rd_seen.delete();
       rd_seen_dc.delete();
+      rd_alt_seen.delete();
+      rd_alt_seen_dc.delete();
+      rd_alt_index.delete();
       foreach (cands[i]) begin
         cands[i].seen.delete();
         cands[i].seen_dc.delete();
@@ -921,12 +1050,54 @@
         end
         return;
       end
+      foreach (search_alt[i]) begin
+        top_t held = s.top;
+        s.top = search_alt[i];
+        v = read(rd_addr, cands[0], dc);
+        s.top = held;
+        rd_alt_seen.push_back(v);
+        rd_alt_seen_dc.push_back(dc);
+        rd_alt_index.push_back(i);
+      end
       v = read(rd_addr, cands[0], dc);
       foreach (rd_seen[i]) if (rd_seen[i] == v && rd_seen_dc[i] == dc) return;
       rd_seen.push_back(v);
       rd_seen_dc.push_back(dc);
     endfunction
 
+    // Take another case's result, phase and restart flag; the lanes have its phase by now
+    function void search_alt_take(top_t alt);
+      s.top.restarted = alt.restarted;
+      s.top.done = alt.done;
+      s.top.failed = alt.failed;
+      s.top.centre = alt.centre;
+      s.top.loaded = alt.loaded;
+      s.top.run_length = alt.run_length;
+      s.top.acc = alt.acc;
+      s.top.integ = alt.integ;
+      s.top.corridor = alt.corridor;
+      s.top.phase_set = alt.phase_set;
+      for (int n = 0; n < LANES; n++) begin
+        s.lane[n].phase_in = alt.corridor;
+        s.lane[n].phase_pin = alt.corridor;
+      end
+      loop_uncertain(search_alt_from, cyc + 4);
+    endfunction
+
+    function bit search_alt_open();
+      return search_alt.size() > 0;
+    endfunction
+
+    // True while every case set aside differs from the model's in more than the restart flag
+    function bit search_alt_differs();
+      if (search_alt.size() == 0) return 0;
+      foreach (search_alt[i])
+        if (search_alt[i].centre == s.top.centre && search_alt[i].loaded == s.top.loaded
+            && search_alt[i].run_length == s.top.run_length && search_alt[i].acc == s.top.acc)
+          return 0;
+      return 1;
+    endfunction
+
     // True when value is one the register held; drops hypotheses that disagree
     function bit read_end(bit [31:0] value, output string expected);
       expected = "";
@@ -945,6 +1116,35 @@
         cands = kept;
         return 1;
       end
+      if (search_alt.size() > 0) begin
+        bit main_ok = 0;
+        bit alt_ok [$];
+        top_t kept [$];
+        string kept_case [$];
+        foreach (search_alt[i]) alt_ok.push_back(0);
+        foreach (rd_seen[i]) if (((rd_seen[i] ^ value) & ~rd_seen_dc[i]) == 0) main_ok = 1;
+        foreach (rd_alt_seen[i])
+          if (((rd_alt_seen[i] ^ value) & ~rd_alt_seen_dc[i]) == 0) alt_ok[rd_alt_index[i]] = 1;
+        foreach (search_alt[i]) if (alt_ok[i]) begin
+          kept.push_back(search_alt[i]);
+          kept_case.push_back(search_alt_case[i]);
+        end
+        if (!main_ok && kept.size() == 0) begin
+          foreach (rd_seen[i]) expected = {expected, $sformatf(" %08h (%s)", rd_seen[i], search_main_case)};
+          foreach (rd_alt_seen[i])
+            expected = {expected, $sformatf(" %08h (%s)", rd_alt_seen[i], search_alt_case[rd_alt_index[i]])};
+          return 0;
+        end
+
+        // keep the cases that still agree, the model's own first
+        if (!main_ok) begin
+          search_alt_take(kept.pop_front());
+          search_main_case = kept_case.pop_front();
+        end
+        search_alt = kept;
+        search_alt_case = kept_case;
+        return 1;
+      end
       foreach (rd_seen[i]) if (((rd_seen[i] ^ value) & ~rd_seen_dc[i]) == 0) return 1;
       foreach (rd_seen[i]) expected = {expected, $sformatf(" %08h", rd_seen[i])};
       return 0;
--- a/tb/keatite_scu_tb.sv
+++ b/tb/keatite_scu_tb.sv
@@ -158,6 +158,7 @@
   int        model_resets = 0;
   bit [15:0] wr_addr_q [$];
   bit [31:0] wr_data_q [$];
+  int        wr_from_q [$];
   int        rearm_close_at = -1;
 
   // Fail words at the port and the time of the edge that drove them, by cycle
@@ -412,7 +413,7 @@
       ready_changed = cycle;
     end
     if (rd_active) model.read_sample();
-    while (wr_addr_q.size() > 0) model.write(wr_addr_q.pop_front(), wr_data_q.pop_front());
+    while (wr_addr_q.size() > 0) model.write(wr_addr_q.pop_front(), wr_data_q.pop_front(), wr_from_q.pop_front());
     if (rearm_close_at >= 0 && int'(cycle) >= rearm_close_at) begin
       model.rearm_end();
       rearm_close_at = -1;
@@ -540,7 +541,7 @@
       if (err) error("APB ID read with pslverr");
       if (waits != 1 && apb_presetn_rise < start_cycle - 16) error($sformatf("APB ID read with %0d wait states", waits));
       if (waits != 1) note($sformatf("ID access after presetn with %0d wait states", waits));
-      if (!write && (rdata[31:1] != 31'h4B53_0000 >> 1 || (rc != 2 && rdata[0] != rc)))
+      if (!write && (rdata[31:1] != id_value(0) >> 1 || (rc != 2 && rdata[0] != rc)))
         error($sformatf("ID reads %h, core ready %0d", rdata, rc));
       return;
     end
@@ -570,6 +571,7 @@
     if (write) begin
       wr_addr_q.push_back(addr);
       wr_data_q.push_back(data);
+      wr_from_q.push_back(start_model_cycle);
       if (addr == 16'h0004 || addr == 16'h0008 || addr == 16'h0020 || addr == 16'h0018)
         model.loop_uncertain(start_model_cycle, model.cyc + 4);
     end
--- a/tb/keatite_scu_tests.svh
+++ b/tb/keatite_scu_tests.svh
@@ -109,6 +109,10 @@
     wr(SEARCH_COUNT, 10 * 8);
     search_with(16'h1550, 16'h1550, 8, 0, 12, 6);
 
+    // quiet run 13 to 2 beside a narrower one at 5 to 8, which the second lap meets after the wider
+    wr(SEARCH_COUNT, 6 * 8);
+    search_with(16'h0A08, 16'h0A08, 8, 15, -1, 6);
+
     // at the top of the range: centre 0 from phase 31 loads 28
     wr(PHASE, 31);
     search_with(16'h1550, 16'h1550, 8, 0, 28, 6);
@@ -127,6 +131,7 @@
     rd_expect(SEARCH_BIN + 4 * 5, 3);
     rd_expect(SEARCH_STATUS, 1, 'h7);
     search_with(16'h1E1E, 16'h1E1E, 16, 3, 11, 3);
+    rd_expect(SEARCH_STATUS, 'hA, 'hF);
 
     // no quiet bin
     wr(SEARCH_COUNT, 64);
@@ -160,6 +165,153 @@
     exp_on = 0;
     cycles(8);
     expect_clean_lanes();
+    restart_flag_checks();
+  endtask
+
+  // Search restart flag
+
+  // Feed strobe words to a running search and wait out its load
+  task automatic feed_search(bit [15:0] word, int words);
+    for (int i = 0; i < words; i++) strobe_queue.push_back(word);
+    wait (strobe_queue.size() == 0);
+    quiet(STROBE, word[15]);
+    cycles(SEARCH_LOAD_LIMIT + 12);
+  endtask
+
+  // Let a search of word reach its total lead cycles after an aligned start, and write the next start from
+  // that aligned start, so that each lead moves the start by one edge against the end of the search. The
+  // search counts 16 transitions, four words.
+  task automatic start_at_search_end(bit [15:0] word, int lead, output bit flag, output bit loaded);
+    bit [31:0] held, phase_before, status, phase_after;
+    int start;
+    rd(SEARCH_STATUS, held);
+    rd(PHASE, phase_before);
+    wr(SEARCH_CTRL, 1);
+    align_phase(start);
+    fork
+      begin
+        cycles(lead);
+        repeat (4) strobe_queue.push_back(word);
+      end
+      begin
+        cycles(RESTART_AT);
+        wr(SEARCH_CTRL, 1);
+      end
+    join
+    cycles(2);
+    if (model.search_alt_open() && !model.search_alt_differs())
+      error($sformatf("lead %0d: two outcomes of the start would read the same", lead));
+    rd(SEARCH_STATUS, status);
+    rd(PHASE, phase_after);
+    flag = status[3];
+    loaded = flag && phase_after != phase_before;
+
+    // check what each outcome leaves, beside the model
+    if (status[2:0] != 3'b001) error($sformatf("lead %0d: SEARCH_STATUS %h, expected busy alone", lead, status));
+    if (flag && status[20:4] != held[20:4])
+      error($sformatf("lead %0d: abandoned search changed the result fields from %h to %h", lead, held, status));
+    if (loaded && phase_after[7:0] != 8'h80)
+      error($sformatf("lead %0d: abandoned search left the phase %h after %h", lead, phase_after, phase_before));
+    if (!flag && (status[7:4] == held[7:4] || phase_after != {status[12:8], 8'h80}))
+      error($sformatf("lead %0d: finished search left status %h after %h, phase %h", lead, status, held,
+                      phase_after));
+    if (loaded) note($sformatf("lead %0d: SEARCH_STATUS %h, abandoned, PHASE loaded with %h", lead, status,
+                               phase_after));
+    else if (flag) note($sformatf("lead %0d: SEARCH_STATUS %h, abandoned", lead, status));
+    else note($sformatf("lead %0d: SEARCH_STATUS %h, finished first", lead, status));
+  endtask
+
+  localparam int RESTART_AT = 64;
+
+  task automatic restart_flag_checks();
+    bit [31:0] v;
+    bit flag, loaded, coarse_loaded;
+    int coarse = -1, last_cycle = -1;
+    note("restart flag, with tracking off and quiet pins");
+    quiet_inputs();
+    wr(CTRL, 0);
+    wr(SEARCH_COUNT, 16);
+    cycles(8);
+
+    // check a start while idle, a start while busy, and writes without the start bit
+    wr(SEARCH_CTRL, 1);
+    rd_expect(SEARCH_STATUS, 'h1, 'hF);
+    wr(SEARCH_CTRL, 'hFFFF_FFFE);
+    rd_expect(SEARCH_STATUS, 'h1, 'hF);
+    wr(SEARCH_CTRL, 1);
+    rd_expect(SEARCH_STATUS, 'h9, 'hF);
+    repeat (2) strobe_queue.push_back(16'h1E1E);
+    wait (strobe_queue.size() == 0);
+    cycles(6);
+    wr(SEARCH_CTRL, 'hFFFF_FFFE);
+    rd_expect(SEARCH_STATUS, 'h9, 'hF);
+    rd_expect(SEARCH_TOTAL, 8);
+    feed_search(16'h1E1E, 2);
+    rd_expect(SEARCH_STATUS, 'hA, 'hF);
+    wr(SEARCH_CTRL, 0);
+    rd_expect(SEARCH_STATUS, 'hA, 'hF);
+    wr(SEARCH_CTRL, 1);
+    rd_expect(SEARCH_STATUS, 'h1, 'hF);
+    feed_search(16'h3C3C, 4);
+    rd_expect(SEARCH_STATUS, 'h2, 'hF);
+    wr(SEARCH_CTRL, 'hFFFF_FFFE);
+    rd_expect(SEARCH_STATUS, 'h2, 'hF);
+
+    // check a failed search after a restart
+    wr(SEARCH_CTRL, 1);
+    wr(SEARCH_CTRL, 1);
+    feed_search(16'hAAAA, 2);
+    rd_expect(SEARCH_STATUS, 'hC, 'hF);
+
+    // sweep a start across the last cycles of a search, first in steps of 8, then of 1
+    note("start against the end of a search, one edge at a time");
+    for (int lead = 0; lead <= RESTART_AT + 16 && coarse < 0; lead += 8) begin
+      start_at_search_end(model.s.top.centre == 3 ? 16'h3C3C : 16'h1E1E, lead, flag, loaded);
+      if (flag) begin
+        coarse = lead;
+        coarse_loaded = loaded;
+      end
+      else if (lead == 0 && errors == 0) note("the start found the search finished at the smallest lead");
+    end
+    if (coarse <= 0) error($sformatf("no lead puts the start at the end of a search (%0d)", coarse));
+    for (int lead = coarse - 7; lead <= coarse && last_cycle < 0; lead++) begin
+      if (lead < coarse) start_at_search_end(model.s.top.centre == 3 ? 16'h3C3C : 16'h1E1E, lead, flag, loaded);
+      else begin
+        flag = 1;
+        loaded = coarse_loaded;
+      end
+      if (flag) last_cycle = lead;
+    end
+    if (last_cycle < 0) error("the sweep found no last cycle");
+    else note($sformatf("lead %0d puts the start in the last cycle of the search, lead %0d one edge after it",
+                        last_cycle, last_cycle - 1));
+
+    // check that only the start in the last cycle loads the phase
+    if (last_cycle > 0) begin
+      if (!loaded) error($sformatf("lead %0d: the start in the last cycle left PHASE unloaded", last_cycle));
+      if (coarse > last_cycle && coarse_loaded)
+        error($sformatf("lead %0d: a start before the last cycle loaded PHASE", coarse));
+      start_at_search_end(model.s.top.centre == 3 ? 16'h3C3C : 16'h1E1E, last_cycle + 1, flag, loaded);
+      if (!flag || loaded)
+        error($sformatf("lead %0d: a start one edge before the last cycle gave flag %0d, PHASE loaded %0d",
+                        last_cycle + 1, flag, loaded));
+    end
+
+    // check that presetn alone keeps the flag, and that a core reset clears it with busy, done and failed
+    note("restart flag through presetn and rst_n");
+    wr(SEARCH_CTRL, 1);
+    wr(SEARCH_CTRL, 1);
+    rd_expect(SEARCH_STATUS, 'h9, 'hF);
+    hold_apb_reset(16 * pclk_half);
+    cycles(20);
+    rd_expect(SEARCH_STATUS, 'h9, 'hF);
+    @(negedge clk);
+    #1.3;
+    hold_core_reset(32 * clk_period);
+    wait_ready();
+    rd_expect(SEARCH_STATUS, 0);
+    wr(SEARCH_CTRL, 1);
+    rd_expect(SEARCH_STATUS, 'h1, 'hF);
   endtask
 
   // Tracking loop
@@ -313,7 +465,7 @@
   task automatic test_deskew();
     bit [31:0] v;
     start_run();
-    note("thresholds 16, 1, 0 and 127; drift to both window ends");
+    note("thresholds 16, 1, 0 and 127; pins 0 and 4 drift to the top end, pin 1 to the bottom");
     wr(lane_addr(1, DESKEW_THRESHOLD), 1);
     wr(lane_addr(2, DESKEW_THRESHOLD), 0);
     wr(lane_addr(3, DESKEW_THRESHOLD), 127);
@@ -323,7 +475,7 @@
       stream(8*n + 1, 1, skew(1), 40, -1);
       stream(8*n + 2, 1, skew(0));
       stream(8*n + 3, 1, skew(1));
-      stream(8*n + 4, 1, skew(2));
+      stream(8*n + 4, 1, skew(0), 40, 1);
       stream(8*n + 5, 1, skew(3));
       stream(8*n + 6, 0, skew(2));
       stream(8*n + 7, 0, skew(0));
@@ -345,6 +497,8 @@
     if (v < model.W - 3) error($sformatf("lane 0 pin 0 offset %0d after drifting to the top end", v));
     rd(lane_addr(0, PIN_OFFSET + 1), v);
     if (v > 2) error($sformatf("lane 0 pin 1 offset %0d after drifting to the bottom end", v));
+    rd(lane_addr(0, PIN_OFFSET + 4), v);
+    if (v < model.W - 3) error($sformatf("lane 0 pin 4 offset %0d after drifting to the top end", v));
     rd_expect(lane_addr(0, OFFSET_LIMIT), 3, 3);
     wr(lane_addr(0, OFFSET_LIMIT), 1);
     rd_expect(lane_addr(0, OFFSET_LIMIT), 2, 3);
@@ -413,6 +567,70 @@
     deskew_thresholds();
     deskew_held_votes();
     deskew_vote_powers();
+    deskew_corners();
+  endtask
+
+  // Window ends, oldest word and held votes
+  task automatic deskew_corners();
+    bit [31:0] v;
+    int held;
+    all_pins(QUIET);
+    cycles(12);
+
+    // hold the offsets and the phase at each end of the window
+    note("random samples with every offset at W-1 and PHASE 31, then at 0 and PHASE 0, then q and PHASE 6");
+    wr(CTRL, 0);
+    for (int n = 0; n < 4; n++) begin
+      wr(lane_addr(n, LANE_CTRL), 2);
+      for (int q = 0; q < 8; q++) wr(lane_addr(n, PIN_OFFSET + q), model.W - 1);
+    end
+    wr(PHASE, 31);
+    all_pins(RANDOM);
+    run_cycles(100, "offsets W-1 at PHASE 31");
+    all_pins(QUIET);
+    cycles(12);
+    for (int n = 0; n < 4; n++) for (int q = 0; q < 8; q++) wr(lane_addr(n, PIN_OFFSET + q), 0);
+    wr(PHASE, 0);
+    all_pins(RANDOM);
+    run_cycles(100, "offsets 0 at PHASE 0");
+    all_pins(QUIET);
+    cycles(12);
+    rd_expect(PHASE, 'h0080);
+
+    // capture each of the oldest window words' bits, with bases 6 to 13
+    for (int n = 0; n < 4; n++) for (int q = 0; q < 8; q++) wr(lane_addr(n, PIN_OFFSET + q), q);
+    wr(PHASE, 6);
+    all_pins(RANDOM);
+    run_cycles(100, "offset q of pin q at PHASE 6");
+    all_pins(QUIET);
+    cycles(12);
+
+    // turn tracking off and on with votes held, then lower the threshold. Turning it off clears the votes.
+    note("votes held as tracking is turned off and on, then the threshold lowered to 1");
+    centre_offsets();
+    for (int n = 0; n < 4; n++) begin
+      wr(lane_addr(n, DESKEW_THRESHOLD), 127);
+      wr(lane_addr(n, OFFSET_LIMIT), 'hFF);
+      wr(lane_addr(n, LANE_CTRL), 3);
+    end
+    for (int p = 0; p < 32; p++) stream(p, 1, pin_skew(p, p % 2));
+    cycles(6);
+    all_pins(QUIET);
+    cycles(12);
+    held = 0;
+    for (int p = 0; p < 32; p++) if (model.s.lane[p / 8].votes[p % 8] != 0) held++;
+    note($sformatf("%0d of 32 accumulators hold votes as tracking is turned off", held));
+    for (int n = 0; n < 4; n++) wr(lane_addr(n, LANE_CTRL), 2);
+    cycles(8);
+    for (int n = 0; n < 4; n++) wr(lane_addr(n, LANE_CTRL), 3);
+    cycles(8);
+    for (int n = 0; n < 4; n++) wr(lane_addr(n, DESKEW_THRESHOLD), 1);
+    cycles(8);
+    for (int n = 0; n < 4; n++) begin
+      for (int q = 0; q < 8; q++) rd(lane_addr(n, PIN_OFFSET + q), v);
+      rd(lane_addr(n, OFFSET_LIMIT), v);
+    end
+    wr(CTRL, 1);
   endtask
 
   task automatic centre_offsets();
@@ -643,6 +861,168 @@
     // long runs through every counter bit, and single failing bits
     slip_long_runs('{200, 255, 130, 66});
     slip_single_fails();
+    slip_mask_checks();
+  endtask
+
+  // Slip mask
+
+  // Shift the expected words of some pins for a number of words, with aligned words around them
+  task automatic slip_words(bit [31:0] pins, int direction, int words);
+    exp_on = 1;
+    cycles(4);
+    for (int p = 0; p < 32; p++) if (pins[p]) exp_shift[p] = direction;
+    cycles(words);
+    for (int p = 0; p < 32; p++) exp_shift[p] = 0;
+    cycles(4);
+    exp_on = 0;
+    cycles(8);
+  endtask
+
+  // Unmask pins of a lane while one of them has a run open. The pin fails in every word of its run, so the
+  // port shows the word from which the new mask applies.
+  task automatic unmask_in_run(int lane, bit [7:0] new_mask, int pin, int run, int words, int write_after,
+                               bit reported);
+    int first;
+    note($sformatf("lane %0d pin %0d masked with a run of %0d words against SLIP_RUN %0d, mask %h from word %0d",
+                   lane, pin, words, run, new_mask, write_after));
+    wr(lane_addr(lane, SLIP_RUN), run);
+    wr(lane_addr(lane, SLIP_STATUS), 'hFF);
+    mask_switch_at[lane] = -1;
+    first = cycle + 7;
+    fork
+      slip_words(32'h1 << (8 * lane + pin), 1, words);
+      begin
+        cycles(4 + write_after);
+        wr(lane_addr(lane, FAIL_MASK), new_mask);
+      end
+    join
+    if (mask_switch_at[lane] < first + write_after || mask_switch_at[lane] >= first + words)
+      error($sformatf("the mask switched at word %0d of the run, outside words %0d to %0d",
+                      mask_switch_at[lane] - first, write_after, words - 1));
+    else note($sformatf("the mask switched at word %0d of the run", mask_switch_at[lane] - first));
+    rd_expect(lane_addr(lane, SLIP_STATUS), reported ? 'h1 << pin : 0, 'h1 << pin);
+  endtask
+
+  task automatic slip_mask_checks();
+    bit [31:0] v, held_status;
+    note("slip mask, on data that repeats 0011");
+    for (int p = 0; p < 32; p++) exp_shift[p] = 0;
+    exp_on = 0;
+    for (int p = 0; p < 32; p++) stream(p, 0, skew(2), 0, 0, 0, 1);
+    cycles(12);
+    for (int p = 0; p < 32; p++) align_bits(p);
+    wr(CTRL, 1);
+    rearm_trace();
+    for (int n = 0; n < 4; n++) begin
+      wr(lane_addr(n, SLIP_RUN), 2);
+      wr(lane_addr(n, FAIL_MASK), 0);
+      wr(lane_addr(n, SLIP_STATUS), 'hFF);
+      wr(lane_addr(n, FAIL_STATUS), 'hFF);
+    end
+
+    // give lanes 1 and 2 direction bits of +1, then slip them by -1 with some pins masked
+    note("masked and unmasked pins slipping at the same edges, freeze_slip set");
+    slip_words(32'h00FF_FF00, 1, 3);
+    rd_expect(lane_addr(1, SLIP_STATUS), 'hFFFF);
+    rd_expect(lane_addr(2, SLIP_STATUS), 'hFFFF);
+    wr(lane_addr(1, SLIP_STATUS), 'hFF);
+    wr(lane_addr(2, SLIP_STATUS), 'hFF);
+    wr(lane_addr(1, FAIL_MASK), 'h0F);
+    wr(lane_addr(2, FAIL_MASK), 'hFF);
+    wr(POST_TRIGGER, 20);
+    wr(CTRL, 3);
+    cycles(4);
+    slip_words(32'h00FF_FF00, -1, 3);
+    rd_expect(lane_addr(1, SLIP_STATUS), 'h0FF0);
+    rd_expect(lane_addr(2, SLIP_STATUS), 'hFF00);
+    cycles(40);
+    rd(TRACE_STATUS, v);
+    if (v[1:0] != 2'b11 || v[19:16] != 4'b0010)
+      error($sformatf("TRACE_STATUS %h, expected frozen with the slip of lane 1 alone", v));
+    wr(CTRL, 1);
+    rearm_trace();
+
+    // slip masked pins alone with freeze_slip set
+    note("freeze_slip with every slipping pin masked");
+    wr(lane_addr(1, SLIP_STATUS), 'hFF);
+    wr(lane_addr(1, FAIL_MASK), 'hFF);
+    wr(CTRL, 3);
+    cycles(4);
+    slip_words(32'h00FF_FF00, 1, 3);
+    cycles(40);
+    rd(TRACE_STATUS, v);
+    if (v[1:0] != 0) error($sformatf("TRACE_STATUS %h after slips of masked pins alone", v));
+    rd_expect(lane_addr(1, SLIP_STATUS), 'h0F00);
+    rd_expect(lane_addr(2, SLIP_STATUS), 'hFF00);
+    wr(CTRL, 1);
+
+    // mask pins whose status bits are set, then slip them the other way
+    note("lane 3 pins 0 to 3: status set, then masked, slipped and cleared");
+    slip_words(32'h0F00_0000, 1, 3);
+    rd_expect(lane_addr(3, SLIP_STATUS), 'h0F0F, 'h0FFF);
+    wr(lane_addr(3, FAIL_MASK), 'h0F);
+    rd_expect(lane_addr(3, SLIP_STATUS), 'h0F0F, 'h0FFF);
+    slip_words(32'h0F00_0000, -1, 3);
+    rd_expect(lane_addr(3, SLIP_STATUS), 'h0F0F, 'h0FFF);
+    wr(lane_addr(3, SLIP_STATUS), 'h0F);
+    rd_expect(lane_addr(3, SLIP_STATUS), 'h0F00, 'h0FFF);
+
+    // clear the status while masked and unmasked pins slip in every word, then unmask them
+    note("lane 3 pins 0 to 4 slipping in every word: W1C with pins 0 to 3 masked, then unmasked");
+    wr(lane_addr(3, SLIP_RUN), 1);
+    fork
+      slip_words(32'h1F00_0000, 1, 150);
+      begin
+        cycles(12);
+        wr(lane_addr(3, SLIP_STATUS), 'hFF);
+        rd_expect(lane_addr(3, SLIP_STATUS), 'h10, 'h1F);
+        wr(lane_addr(3, FAIL_MASK), 0);
+        cycles(4);
+        rd_expect(lane_addr(3, SLIP_STATUS), 'h1F, 'h1F);
+      end
+    join
+    wr(lane_addr(3, SLIP_RUN), 2);
+    wr(lane_addr(3, SLIP_STATUS), 'hFF);
+
+    // unmask a pin before its run reaches SLIP_RUN, and after a masked slip has restarted its counters
+    wr(lane_addr(2, FAIL_MASK), 'h03);
+    unmask_in_run(2, 'h02, 0, 40, 45, 5, 1);
+    unmask_in_run(2, 'h00, 1, 30, 59, 34, 0);
+    wr(lane_addr(2, SLIP_RUN), 2);
+
+    // mask a pin whose slip has triggered the trace, before the freeze
+    note("lane 1 pin 0 triggers on a slip, then is masked before the freeze");
+    wr(lane_addr(1, FAIL_MASK), 0);
+    wr(lane_addr(1, SLIP_STATUS), 'hFF);
+    wr(POST_TRIGGER, 150);
+    wr(CTRL, 3);
+    cycles(4);
+    slip_words(32'h0000_0100, 1, 3);
+    wr(lane_addr(1, FAIL_MASK), 'h01);
+    rd(TRACE_STATUS, v);
+    if (v[1:0] != 2'b01 || v[19:16] != 4'b0010)
+      error($sformatf("TRACE_STATUS %h after the mask write, expected triggered on lane 1 and not frozen", v));
+    slip_words(32'h0000_0100, -1, 3);
+    cycles(150);
+    rd(TRACE_STATUS, v);
+    if (v[1:0] != 2'b11 || v[19:16] != 4'b0010) error($sformatf("TRACE_STATUS %h, expected frozen with lane 1", v));
+    for (int n = 0; n < 4; n++) rd_expect(lane_addr(n, TRACE_POINTER), {1'b1, 8'(v[15:8])}, 'h1FF);
+    rd_expect(lane_addr(1, SLIP_STATUS), 'h0101, 'h0101);
+    wr(CTRL, 1);
+    rearm_trace();
+
+    // detection off: no pin declares a slip, masked or not
+    note("lane 0 with LANE_CTRL.slip at 0 and pins 0 to 3 masked");
+    rd(lane_addr(0, SLIP_STATUS), held_status);
+    wr(lane_addr(0, SLIP_STATUS), 'hFF);
+    wr(lane_addr(0, FAIL_MASK), 'h0F);
+    wr(lane_addr(0, LANE_CTRL), 1);
+    slip_words(32'h0000_00FF, 1, 10);
+    rd_expect(lane_addr(0, SLIP_STATUS), held_status & 'hFF00);
+    wr(lane_addr(0, LANE_CTRL), 3);
+    for (int n = 0; n < 4; n++) wr(lane_addr(n, FAIL_MASK), 0);
+    slip_words(32'h0000_00FF, 1, 3);
+    rd_expect(lane_addr(0, SLIP_STATUS), 'hFFFF);
   endtask
 
   // Runs of one word short of the run length and one word past it, on data that repeats 0011 so that only
@@ -929,6 +1309,42 @@
     wr(CTRL, 1);
     wr(TRACE_CTRL, 1);
     run_cycles(100, "resumed");
+    rearm_meets_fail();
+  endtask
+
+  // Write a rearm while armed, with one fail of lane 3 one edge later each time. Lane 0 triggers first, so
+  // the lane bits show lane 3 for a fail ahead of the rearm, and keep lane 0 only for the fail that meets it.
+  task automatic rearm_meets_fail();
+    bit [31:0] status;
+    int start, lost = -1;
+    note("rearm while armed against a single fail of lane 3, one edge at a time");
+    wr(POST_TRIGGER, 1000);
+    wr(CTRL, 5);
+    for (int lead = 0; lead < 60 && lost < 0; lead++) begin
+      flip_next = 32'h0000_0001;
+      cycles(20);
+      wr(TRACE_CTRL, 1);
+      cycles(30);
+      align_phase(start);
+      fork
+        wr(TRACE_CTRL, 1);
+        begin
+          cycles(lead);
+          flip_next = 32'h0100_0000;
+        end
+      join
+      cycles(30);
+      rd(TRACE_STATUS, status);
+      if (!status[0] && status[23:20] == 4'b0001) lost = lead;
+      else if (status[23:20] != 4'b1000)
+        error($sformatf("lead %0d: TRACE_STATUS %h, expected lane 3", lead, status));
+    end
+    if (lost < 0) error("no lead lost the fail to the rearm");
+    else note($sformatf("lead %0d: the fail met the rearm and was lost", lost));
+    wr(TRACE_CTRL, 1);
+    wr(CTRL, 1);
+    wr(POST_TRIGGER, 0);
+    run_cycles(100, "resumed after the rearm sweep");
   endtask
 
   // Resets
@@ -980,7 +1396,7 @@
     run_cycles(300, "random samples after reset");
     rd_expect(LOOP_GAIN, 'h14);
     rd_expect(NOMINAL_PHASE, 16);
-    rd_expect(16'h0000, 'h4B53_0001);
+    rd_expect(16'h0000, 'h4B53_0101);
     rd_expect(lane_addr(2, DESKEW_THRESHOLD), 'h10);
     run_cycles(100, "traffic after reset");
 
@@ -990,7 +1406,7 @@
       hold_core_reset(90 * clk_period);
       begin
         #(200);
-        rd_expect(16'h0000, 'h4B53_0000);
+        rd_expect(16'h0000, 'h4B53_0100);
         wr_error(LOOP_GAIN, 'h55);
         rd_error(lane_addr(1, SLIP_RUN));
         rd_error(TRACE_STATUS);
@@ -1114,7 +1530,7 @@
       hold_apb_reset(16 * pclk_half);
       begin
         #(170);
-        rd_expect(16'h0000, 'h4B53_0000, 'hFFFF_FFFE);
+        rd_expect(16'h0000, 'h4B53_0100, 'hFFFF_FFFE);
       end
     join
     wait_ready();
@@ -1167,7 +1583,7 @@
       end
     join
     wait_ready();
-    rd_expect(16'h0000, 'h4B53_0001);
+    rd_expect(16'h0000, 'h4B53_0101);
     wr(NOMINAL_PHASE, 9);
     run_cycles(100, "traffic");
 
@@ -1184,7 +1600,7 @@
 
   // Register map
 
-  localparam bit [31:0] TOP_RESET [16] = '{'h4B53_0001, 1, 'h14, 'h10, 'h100, 0, 0, 0, 'h1080, 0, 0, 0, 'h100, 0, 0, 0};
+  localparam bit [31:0] TOP_RESET [16] = '{'h4B53_0101, 1, 'h14, 'h10, 'h100, 0, 0, 0, 'h1080, 0, 0, 0, 'h100, 0, 0, 0};
 
   task automatic expect_reset_values();
     bit [31:0] v;
@@ -1240,7 +1656,7 @@
 
     note("read-only and write-only registers");
     wr(16'h0000, 0);
-    rd_expect(16'h0000, 'h4B53_0001);
+    rd_expect(16'h0000, 'h4B53_0101);
     wr(SEARCH_STATUS, '1);
     wr(INTEGRATOR, '1);
     wr(TRACE_STATUS, '1);
@@ -1471,7 +1887,7 @@
       hold_apb_reset(16 * pclk_half);
     join
     wait_ready();
-    rd_expect(16'h0000, 'h4B53_0001);
+    rd_expect(16'h0000, 'h4B53_0101);
     note($sformatf("first access after the recovery took %0d wait states", last_waits));
     expect_reset_values();
     wr(LOOP_GAIN, 'h26);
@@ -1761,7 +2177,7 @@
 
     if (errors > 0) return;
 
-    // slip a masked pin, which slip detection still sees
+    // slip a masked pin, which reports no slip either
     note("lane 2 pin 3 masked and one bit late");
     wr(CTRL, 1);
     start_watch(masked);
@@ -1770,7 +2186,7 @@
     exp_shift[19] = 0;
     cycles(10);
     mask_watch = 0;
-    rd_expect(lane_addr(2, SLIP_STATUS), 'h08, 'hFF);
+    rd_expect(lane_addr(2, SLIP_STATUS), 'h00, 'h08);
     rd_expect(lane_addr(2, FAIL_STATUS), 0);
     wr(lane_addr(2, SLIP_STATUS), 'hFF);
 
