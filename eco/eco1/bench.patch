--- a/tb/adc_feed_pkg.sv
+++ b/tb/adc_feed_pkg.sv
@@ -38,6 +38,10 @@
   int offset_from[$];
   int offset_to[$];
   int offset_level[$];
+  int burst_from[$];
+  int burst_to[$];
+  int burst_level_a[$];
+  int burst_level_b[$];
 
   bit [31:0] rand_state = 32'h2545_f491;
 
@@ -84,6 +88,14 @@
     offset_level.push_back(level);
   endfunction
 
+  // a disturbance of fixed level on each reader, for window sums set exactly
+  function automatic void add_burst(int q_from, int cycles, int level_a, int level_b);
+    burst_from.push_back(2 * q_from);
+    burst_to.push_back(2 * (q_from + cycles));
+    burst_level_a.push_back(level_a);
+    burst_level_b.push_back(level_b);
+  endfunction
+
   function automatic byte clip6(int v);
     if (v > 31)
       return 8'sd31;
@@ -128,6 +140,8 @@
     // a media defect disturbs both readers alike, an offset reader B alone
     a += in_span(m, defect_from, defect_to, defect_level);
     b += in_span(m, defect_from, defect_to, defect_level);
+    a += in_span(m, burst_from, burst_to, burst_level_a);
+    b += in_span(m, burst_from, burst_to, burst_level_b);
     third = in_span(m, offset_from, offset_to, offset_level);
     if (third != 0)
       b += (draw() & 1) ? third : -third;
--- a/tb/dsc_ref_pkg.sv
+++ b/tb/dsc_ref_pkg.sv
@@ -160,6 +160,10 @@
     longint measured_cycles;
     longint classified_total;
 
+    // windows at the edge of rule 1 with the energy on the adjacent track, at or one below T_CROSS
+    int adjacent_defects;
+    int adjacent_near_misses;
+
     function new(int adapt_delay = 6);
       delay = adapt_delay;
       cfg = new();
@@ -411,7 +415,13 @@
       w.s_aa = win_aa;
       w.s_ma = win_ma;
       limit = (cfg.n_offset == 0) ? 1 : cfg.n_offset;
-      if (win_ma >= 0 && win_ma >= cfg.t_cross && win_mm >= cfg.t_main) begin
+      if (win_mm < cfg.t_main && win_aa >= cfg.t_main) begin
+        if (win_ma >= cfg.t_cross)
+          adjacent_defects++;
+        if (win_ma == cfg.t_cross - 1)
+          adjacent_near_misses++;
+      end
+      if (win_ma >= 0 && win_ma >= cfg.t_cross && (win_mm >= cfg.t_main || win_aa >= cfg.t_main)) begin
         w.code = 1;
         offset_run = 0;
       end else if (win_aa >= cfg.t_adj) begin
--- a/tb/dsc_check_pkg.sv
+++ b/tb/dsc_check_pkg.sv
@@ -141,6 +141,10 @@
     int         hold_wedge;
     bit [255:0] hold_cand[$];
 
+    // windows classified so far, and events taken from the port
+    ref_window windows_taken[$];
+    bit [31:0] events_taken[$];
+
     // events
     bit [31:0] exp_event[$];
     int        exp_event_cycle[$];
@@ -472,6 +476,7 @@
       ref_pass p;
       while (scan.windows.size() > 0) begin
         w = scan.windows.pop_front();
+        windows_taken.push_back(w);
         if (w.code != 0) begin
           events_posted++;
           if (exp_event.size() >= 8) begin
@@ -520,6 +525,7 @@
 
     function void event_seen(bit [31:0] data);
       events_seen++;
+      events_taken.push_back(data);
       if (data[13:0] == 14'h3FFF)
         metric_limits++;
       if (exp_event.size() == 0) begin
@@ -745,11 +751,16 @@
         push(0, 0, 0, 0);
     endfunction
 
+    // cycles from the wedge start to the first read gate
+    function int gate_lead(int offset);
+      return 4 + (offset + 3) / 2 + 2;
+    endfunction
+
     // wedge start, sector sync four cycles later, then read gates once the targets are defined
     function void wedge(int number, int total, int gate_len, int gates, int gap, int offset);
       int used;
       int lead;
-      lead = 4 + (offset + 3) / 2 + 2;
+      lead = gate_lead(offset);
       push(1, number, 0, 0);
       idle(3);
       push(0, 0, 1, 0);
--- a/tb/dsc_gate_watch.sv
+++ b/tb/dsc_gate_watch.sv
@@ -64,3 +64,25 @@
   .clk   (clk),
   .ce_in (ce_in)
 );
+
+// synthesis warns that the read of the event FIFO's seven entries can pass the last one
+module dsc_event_watch (
+  input logic       clk,
+  input logic       rst_n,
+  input logic [2:0] read_ptr
+);
+  import dsc_check_pkg::*;
+
+  always @(posedge clk)
+    if (rst_n === 1'b1 && (read_ptr >= 3'd7 || $isunknown(read_ptr))) begin
+      gate_errors++;
+      $error("%m: event FIFO read pointer %0d past entry 6", read_ptr);
+    end
+
+endmodule
+
+bind dsc_event dsc_event_watch u_event_watch (
+  .clk      (clk),
+  .rst_n    (rst_n),
+  .read_ptr (read_ptr)
+);
--- a/tb/tb_turda_dsc.sv
+++ b/tb/tb_turda_dsc.sv
@@ -948,6 +948,198 @@
     m.check(m.exp_event.size() == 0, $sformatf("%0d events not delivered", m.exp_event.size()));
   endtask
 
+  // fails the run through $error as well, for checks that keep a test from passing on nothing
+  task automatic require(bit ok, string text);
+    m.check(ok, text);
+    if (!ok)
+      $error("%s", text);
+  endtask
+
+  // reader levels of each kind of window: clean, offset (adjacent track alone), media defect mostly on the
+  // adjacent track, media defect mostly on the main track, adjacent-track burst against the main track's sign
+  function automatic void burst_levels(byte kind, output int level_a, output int level_b);
+    level_a = 0;
+    level_b = 0;
+    case (kind)
+      "O": level_b = 3;
+      "A": begin
+        level_a = 1;
+        level_b = 3;
+      end
+      "M": begin
+        level_a = 3;
+        level_b = 1;
+      end
+      "N": begin
+        level_a = -1;
+        level_b = 3;
+      end
+      default: ;
+    endcase
+  endfunction
+
+  // rule 1 on S_AA, with T_CROSS and then T_MAIN at the window sums and one above them
+  task automatic test_classify_adjacent();
+    string kinds;
+    string taken;
+    string refused;
+    int t_cross[4] = '{12288, 12289, 12288, 12288};
+    int t_main[4] = '{20000, 20000, 36864, 36865};
+
+    // an A window taken by rule 1 restarts the offset run count, and one refused counts like an offset
+    kinds = "OOAOOOAAOONOCOMOOO";
+    taken = "001002110022001002";
+    refused = "002222222222000002";
+
+    // with noise off and the equalizer the exact inverse of the channel, a window's errors are four times
+    // its burst levels, so its sums are exact (A: S_MM 4096, S_AA 36864, S_MA 12288)
+    adc_feed_pkg::noise_permille = 0;
+    program_settings(8, 20000, 20000, 20000, 3);
+    for (int f = 0; f < 4; f++)
+      for (int k = 0; k < TAPS; k++)
+        coef_write(f, k, (k == 0 && (f == 0 || f == 3)) ? 64 * 1024 : 0);
+
+    for (int pass = 0; pass < 4; pass++) begin
+      int wedge;
+      int first;
+      int gate_start;
+      int windows_before;
+      int count;
+      int defects;
+      int offsets;
+      longint sum_mm;
+      longint sum_aa;
+      longint sum_ma;
+      longint max_mm;
+      longint max_aa;
+      bit [31:0] events[$];
+      bit [255:0] record;
+      bit [255:0] map;
+      ref_window w;
+
+      wedge = 400 + pass;
+      count = kinds.len();
+      wr(A_T_CROSS, 32'(t_cross[pass]));
+      wr(A_T_MAIN, 32'(t_main[pass]));
+      m.events_taken.delete();
+      windows_before = m.windows_taken.size();
+
+      // the stream is stalled through the passes that post eight events, so the FIFO fills exactly and its
+      // read pointer wraps while it drains
+      evt_ready_pct = (pass % 2 == 0) ? 0 : 50;
+      run_start(0);
+      plan_sync_point(first);
+      gate_start = first + plan.gate_lead(m.sync_offset());
+      for (int i = 0; i < count; i++) begin
+        int level_a;
+        int level_b;
+        burst_levels(kinds[i], level_a, level_b);
+        if (level_a != 0 || level_b != 0)
+          adc_feed_pkg::add_burst(gate_start + 128 * i, 128, level_a, level_b);
+      end
+      plan_wedge(wedge, 0, 128 * count, 1);
+      plan_wait();
+      run_stop();
+      evt_ready_pct = 100;
+      cycles(64);
+      drop_zero();
+
+      // expected codes, sums, events, record and map, from the rules alone
+      defects = 0;
+      offsets = 0;
+      sum_mm = 0;
+      sum_aa = 0;
+      sum_ma = 0;
+      max_mm = 0;
+      max_aa = 0;
+      map = '1;
+      for (int i = 0; i < count; i++) begin
+        int level_a;
+        int level_b;
+        longint s_mm;
+        longint s_aa;
+        longint s_ma;
+        longint metric;
+        bit [1:0] code;
+        burst_levels(kinds[i], level_a, level_b);
+        s_mm = 4096 * level_a * level_a;
+        s_aa = 4096 * level_b * level_b;
+        s_ma = 4096 * level_a * level_b;
+        code = 2'((pass % 2 == 0) ? taken[i] - "0" : refused[i] - "0");
+        map[2 * i +: 2] = code;
+        sum_mm += s_mm;
+        sum_aa += s_aa;
+        sum_ma += s_ma;
+        if (s_mm > max_mm)
+          max_mm = s_mm;
+        if (s_aa > max_aa)
+          max_aa = s_aa;
+        if (code == 2'b01)
+          defects++;
+        if (code == 2'b10)
+          offsets++;
+        metric = ((code == 2'b01) ? s_ma : s_aa) >>> 8;
+        if (metric > 16383)
+          metric = 16383;
+        if (code != 2'b00)
+          events.push_back({code, 9'(wedge), 7'(i), 14'(metric)});
+
+        // the model's window, which the other checks compare the ports with
+        if (windows_before + i < m.windows_taken.size()) begin
+          w = m.windows_taken[windows_before + i];
+          m.check(w.wedge == wedge && w.index == i && w.s_mm == s_mm && w.s_aa == s_aa && w.s_ma == s_ma,
+                  $sformatf("pass %0d window %0d (%s): model wedge %0d index %0d sums %0d %0d %0d, expected %0d %0d %0d",
+                            pass, i, kinds.substr(i, i), w.wedge, w.index, w.s_mm, w.s_aa, w.s_ma, s_mm, s_aa, s_ma));
+          m.check(w.code == code, $sformatf("pass %0d window %0d (%s): model code %02b, expected %02b", pass, i,
+                                            kinds.substr(i, i), 2'(w.code), code));
+        end
+      end
+      m.check(m.windows_taken.size() - windows_before == count,
+              $sformatf("pass %0d: %0d windows classified, expected %0d", pass, m.windows_taken.size() - windows_before,
+                        count));
+
+      record = '0;
+      record[15:0] = 16'd1;
+      record[31:16] = 16'(count);
+      record[47:32] = 16'(defects);
+      record[63:48] = 16'(offsets);
+      record[95:64] = 32'(sum_mm);
+      record[127:96] = 32'(sum_aa);
+      record[159:128] = 32'(sum_ma);
+      record[191:160] = 32'(max_mm);
+      record[223:192] = 32'(max_aa);
+      record[231:224] = 8'(count);
+      record[239:232] = 8'(defects);
+      record[247:240] = 8'(offsets);
+
+      // the ports: events in order, then every word of the record and of the map
+      m.check(m.events_taken.size() == events.size(), $sformatf("pass %0d: %0d events taken, expected %0d", pass,
+                                                                m.events_taken.size(), events.size()));
+      foreach (events[i])
+        if (i < m.events_taken.size())
+          m.check(m.events_taken[i] == events[i], $sformatf("pass %0d: event %0d is %h, expected %h", pass, i,
+                                                            m.events_taken[i], events[i]));
+      for (int word = 0; word < 8; word++) begin
+        record_read(STAT, wedge, word);
+        m.check(m.last_resp == OKAY && m.last_rdata == record[32 * word +: 32],
+                $sformatf("pass %0d: statistics word %0d is %h, expected %h", pass, word, m.last_rdata,
+                          record[32 * word +: 32]));
+      end
+      for (int word = 0; word < 8; word++) begin
+        record_read(DMAP, wedge, word);
+        m.check(m.last_resp == OKAY && m.last_rdata == map[32 * word +: 32],
+                $sformatf("pass %0d: defect map word %0d is %h, expected %h", pass, word, m.last_rdata,
+                          map[32 * word +: 32]));
+      end
+      m.check(m.exp_event.size() == 0, $sformatf("%0d events not delivered", m.exp_event.size()));
+    end
+
+    $display("classify_adjacent: %0d windows taken by rule 1 on S_AA, %0d with S_MA one below T_CROSS",
+             m.scan.adjacent_defects, m.scan.adjacent_near_misses);
+    require(m.scan.adjacent_defects > 0, "no window with S_MM < T_MAIN <= S_AA and S_MA >= T_CROSS");
+    require(m.scan.adjacent_near_misses > 0, "no window with S_MM < T_MAIN <= S_AA and S_MA = T_CROSS - 1");
+  endtask
+
   // R3: record reads around wedge-end updates, out of order and in bursts; the held-record tag across resets
   task automatic test_records();
     int first;
@@ -1548,6 +1740,7 @@
       "regs": test_regs();
       "adapt": test_adapt();
       "classify": test_classify();
+      "classify_adjacent": test_classify_adjacent();
       "records": test_records();
       "wreset": test_wreset();
       "handshake": test_handshake();
@@ -1566,7 +1759,7 @@
               $sformatf("gate watchers bound: free %0d, run %0d, LMS %0d, memory gates %0d, memories %0d, other %0d",
                         gate_count[GATE_FREE], gate_count[GATE_RUN], gate_count[GATE_LMS], gate_count[GATE_SRAM],
                         memory_count, gate_count[GATE_OTHER]));
-    m.check(gate_errors == 0, $sformatf("%0d clock-gate rule violations", gate_errors));
+    m.check(gate_errors == 0, $sformatf("%0d clock-gate or event FIFO rule violations", gate_errors));
     $display("%s: %0d checks, %0d AHB transfers, wait states up to %0d (fabric) and %0d (word clock), %0d word cycles",
              test_name, m.checks, ahb_transfers, m.max_wait_fabric, m.max_wait_word, m.wq);
     $display("FIGURE cycles %0d", m.wq);
--- a/design.json
+++ b/design.json
@@ -67,6 +67,7 @@
       "+test=regs",
       "+test=adapt",
       "+test=classify",
+      "+test=classify_adjacent",
       "+test=records",
       "+test=wreset",
       "+test=handshake",
