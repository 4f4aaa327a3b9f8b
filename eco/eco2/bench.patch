--- a/tb/dsc_check_pkg.sv
+++ b/tb/dsc_check_pkg.sv
@@ -433,7 +433,7 @@
         return;
       end
       case (addr)
-        A_ID: value = 32'h0D5C_0100;
+        A_ID: value = 32'h0D5C_0101;
         A_CTRL: begin
           value = {23'd0, r_clear, 6'd0, r_adapt, r_run};
           if (r_clear)
--- a/tb/dsc_ref_pkg.sv
+++ b/tb/dsc_ref_pkg.sv
@@ -421,9 +421,9 @@
         if (win_ma == cfg.t_cross - 1)
           adjacent_near_misses++;
       end
+      // a media defect leaves the offset run count as it was
       if (win_ma >= 0 && win_ma >= cfg.t_cross && (win_mm >= cfg.t_main || win_aa >= cfg.t_main)) begin
         w.code = 1;
-        offset_run = 0;
       end else if (win_aa >= cfg.t_adj) begin
         if (offset_run < 15)
           offset_run++;
--- a/tb/tb_turda_dsc.sv
+++ b/tb/tb_turda_dsc.sv
@@ -1042,6 +1042,86 @@
     endcase
   endfunction
 
+  // one run over wedges of windows of the kinds above, each window's code checked at the defect map, the
+  // event stream and the model against the code that the rules give (0 clean, 1 media defect, 2 offset)
+  task automatic classify_case(string name, int wedge, string kinds[$], string codes[$]);
+    int first;
+    int gate_start;
+    int windows_before;
+    int windows;
+    bit [31:0] events[$];
+
+    m.events_taken.delete();
+    windows_before = m.windows_taken.size();
+    evt_ready_pct = 100;
+    run_start(0);
+    plan_sync_point(first);
+    gate_start = first;
+    foreach (kinds[w]) begin
+      gate_start += plan.gate_lead(m.sync_offset());
+      for (int i = 0; i < kinds[w].len(); i++) begin
+        int level_a;
+        int level_b;
+        burst_levels(kinds[w][i], level_a, level_b);
+        if (level_a != 0 || level_b != 0)
+          adc_feed_pkg::add_burst(gate_start + 128 * i, 128, level_a, level_b);
+      end
+      plan_wedge(wedge + w, 0, 128 * kinds[w].len(), 1);
+      gate_start += 128 * kinds[w].len();
+    end
+    plan_wait();
+    run_stop();
+    cycles(64);
+    drop_zero();
+
+    windows = 0;
+    foreach (kinds[w]) begin
+      int count;
+      string seen;
+      bit [255:0] map;
+      count = kinds[w].len();
+      for (int word = 0; word < 8; word++) begin
+        record_read(DMAP, wedge + w, word);
+        map[32 * word +: 32] = m.last_rdata;
+      end
+      seen = "";
+      for (int i = 0; i < count; i++) begin
+        int level_a;
+        int level_b;
+        longint metric;
+        bit [1:0] code;
+        ref_window rw;
+        code = 2'(codes[w][i] - "0");
+        seen = {seen, $sformatf("%0d", map[2 * i +: 2])};
+        m.check(map[2 * i +: 2] == code, $sformatf("%s: wedge %0d window %0d (%s): code %02b, expected %02b", name,
+                                                   wedge + w, i, kinds[w].substr(i, i), map[2 * i +: 2], code));
+        if (windows_before + windows < m.windows_taken.size()) begin
+          rw = m.windows_taken[windows_before + windows];
+          m.check(rw.wedge == wedge + w && rw.index == i && rw.code == code,
+                  $sformatf("%s: wedge %0d window %0d (%s): model wedge %0d window %0d code %02b, expected %02b",
+                            name, wedge + w, i, kinds[w].substr(i, i), rw.wedge, rw.index, 2'(rw.code), code));
+        end
+        windows++;
+        burst_levels(kinds[w][i], level_a, level_b);
+        metric = (4096 * ((code == 2'b01) ? level_a : level_b) * level_b) >>> 8;
+        if (code != 2'b00)
+          events.push_back({code, 9'(wedge + w), 7'(i), 14'(metric)});
+      end
+      m.check((map >> (2 * count)) == ({256{1'b1}} >> (2 * count)),
+              $sformatf("%s: wedge %0d has codes past its %0d windows", name, wedge + w, count));
+      $display("classify_adjacent: %s, wedge %0d: codes %s, expected %s", name, wedge + w, seen, codes[w]);
+    end
+    m.check(m.windows_taken.size() - windows_before == windows,
+            $sformatf("%s: %0d windows classified, expected %0d", name, m.windows_taken.size() - windows_before,
+                      windows));
+    m.check(m.events_taken.size() == events.size(),
+            $sformatf("%s: %0d events taken, expected %0d", name, m.events_taken.size(), events.size()));
+    foreach (events[i])
+      if (i < m.events_taken.size())
+        m.check(m.events_taken[i] == events[i], $sformatf("%s: event %0d is %h, expected %h", name, i,
+                                                          m.events_taken[i], events[i]));
+  endtask
+
   // rule 1 on S_AA, with T_CROSS and then T_MAIN at the window sums and one above them
   task automatic test_classify_adjacent();
     string kinds;
@@ -1050,10 +1130,10 @@
     int t_cross[4] = '{12288, 12289, 12288, 12288};
     int t_main[4] = '{20000, 20000, 36864, 36865};
 
-    // an A window taken by rule 1 restarts the offset run count, and one refused counts like an offset
-    kinds = "OOAOOOAAOONOCOMOOO";
-    taken = "001002110022001002";
-    refused = "002222222222000002";
+    // an A window taken by rule 1 keeps the offset run count, and one refused counts like an offset
+    kinds = "OOAOCOAAOONOCOMOCO";
+    taken = "001200110222001000";
+    refused = "002200022222000000";
 
     // with noise off and the equalizer the exact inverse of the channel, a window's errors are four times
     // its burst levels, so its sums are exact (A: S_MM 4096, S_AA 36864, S_MA 12288)
@@ -1063,6 +1143,17 @@
       for (int k = 0; k < TAPS; k++)
         coef_write(f, k, (k == 0 && (f == 0 || f == 3)) ? 64 * 1024 : 0);
 
+    // offset runs that media defects interrupt, where code 10 comes exactly at the N_OFFSET-th window over
+    // T_ADJ, counting those before and after the defects. in the last case the first wedge ends on a defect
+    // inside a run, and its count must not carry into the next wedge, which opens with a defect at window 0
+    wr(A_T_CROSS, 32'd12288);
+    wr(A_T_MAIN, 32'd20000);
+    wr(A_N_OFFSET, 32'd4);
+    classify_case("one defect in an offset run", 410, '{"OOAOOO"}, '{"001022"});
+    classify_case("two defects in a row in an offset run", 411, '{"OOMAOO"}, '{"001102"});
+    classify_case("defect at window 0", 412, '{"OOOA", "AOOOAO"}, '{"0001", "100012"});
+    wr(A_N_OFFSET, 32'd3);
+
     for (int pass = 0; pass < 4; pass++) begin
       int wedge;
       int first;
