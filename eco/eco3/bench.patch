--- a/design.json
+++ b/design.json
@@ -58,7 +58,9 @@
       "tb/dsc_check_pkg.sv",
       "tb/tb_turda_dsc.sv"
     ],
-    "inc": [],
+    "inc": [
+      "tb"
+    ],
     "data": [],
     "seconds": 10,
     "timescale": "1ns/1ps",
--- a/tb/tb_turda_dsc.sv
+++ b/tb/tb_turda_dsc.sv
@@ -596,6 +596,11 @@
     hresetn = 1'b1;
     hresetn_release_check();
     wresetn = 1'b1;
+    // Only this run reads STATUS before the first enable. A simulation that starts from random flop values
+    // leaves the word domain's reset synchronizer as it started, since its reset is low from time 0 and the word
+    // clock is stopped.
+    if (test_name == "running_reset")
+      status_in_reset("after power-up, before EN was written");
     wr(A_ADC_CTRL, 32'h1);
     wr(A_ADC_CFG, 32'h5A);
     wait_word_ready();
@@ -1500,6 +1505,8 @@
     record_check(DMAP, 91);
   endtask
 
+  `include "tb_turda_dsc_stop.svh"
+
   // main
 
   initial begin
@@ -1545,6 +1552,8 @@
     bring_up();
     case (test_name)
       "workload": test_workload();
+      "stop_sweep": test_stop_sweep();
+      "running_reset": test_running_reset();
       "regs": test_regs();
       "adapt": test_adapt();
       "classify": test_classify();
@@ -1552,8 +1561,15 @@
       "wreset": test_wreset();
       "handshake": test_handshake();
       "hreset": test_hreset();
-      "disable": test_disable();
-      "update_reset": test_update_reset();
+      // two cases ride on runs of their kind, since design.json holds the twelve runs that sign-off allows
+      "disable": begin
+        test_disable();
+        test_running_reset();
+      end
+      "update_reset": begin
+        test_update_reset();
+        test_stop_sweep();
+      end
       "clear": test_clear();
       default: m.fail($sformatf("no run named %s", test_name));
     endcase
--- a/tb/tb_turda_dsc_stop.svh
+++ b/tb/tb_turda_dsc_stop.svh
@@ -0,0 +1,301 @@
+  // longest time from the end of a RUN = 0 write to STATUS.RUNNING reading 0, in word cycles and hclk cycles
+  localparam int STOP_BOUND[2] = '{41, 4};
+
+  localparam int SEED_WEDGE = 330;
+
+  realtime word_edge_time;
+  int      word_edge_cycle;
+  real     word_period_seen = 1.0;
+  realtime fabric_rise_time;
+  real     stop_wait_most;
+  int      stop_cases;
+  int      near_starts;
+  int      near_opened;
+  int      reset_status_reads;
+
+  always @(posedge servo_clk) begin
+    if (word_edge_time > 0.0)
+      word_period_seen = $realtime - word_edge_time;
+    word_edge_time = $realtime;
+    word_edge_cycle = adc_feed_pkg::pair_index;
+  end
+
+  always @(posedge hclk)
+    fabric_rise_time = $realtime;
+
+  // STATUS in word reset, once the synchronizers have settled
+  task automatic status_in_reset(string where);
+    bit [31:0] data;
+    hcycles(8);
+    repeat (4) begin
+      rd(A_STATUS, data);
+      reset_status_reads++;
+      m.check(data[1:0] == 2'b01, $sformatf("STATUS %h %s: WRESET %b and RUNNING %b, expected 1 and 0", data, where,
+                                            data[0], data[1]));
+      hcycles(12);
+    end
+  endtask
+
+  // The hclk rise at which a write would end inside word cycle q, or -1. The model takes the write 0.2 ns after
+  // that rise, which must still fall inside the cycle.
+  function automatic real fabric_rise_in_cycle(int q);
+    real start;
+    real rise;
+    start = word_edge_time + (q - word_edge_cycle) * word_period_seen;
+    rise = fabric_rise_time + $ceil((start + 0.05 - fabric_rise_time) / hclk_period) * hclk_period;
+    return (rise + 0.25 < start + word_period_seen) ? rise : -1.0;
+  endfunction
+
+  // a pass of first_wedge with two windows or none, the start of second_wedge gap cycles after its read gate,
+  // and RUN = 0 written to end offset cycles after that start
+  task automatic stop_case(int first_wedge, int second_wedge, bit windows, int gap, int offset);
+    servo_plan probe;
+    ref_pass empty;
+    bit [255:0] second_before[2];
+    bit [31:0] data;
+    int resp;
+    int waits;
+    int gate;
+    int first;
+    int pad;
+    int wedge_start;
+    int stop_cycle;
+    real write_end;
+    real start_over;
+    real window_over;
+    real deadline;
+    real started;
+    bit opened;
+
+    gate = windows ? 128 * 2 : 100;
+    probe = new();
+    probe.wedge(first_wedge, 0, gate, 1, 20, m.sync_offset());
+    run_start(0);
+    plan_sync_point(first);
+
+    // a write ends only at an hclk rise, so both wedges are moved by up to 14 cycles until one falls in the cycle
+    pad = 0;
+    while (pad < 15 && fabric_rise_in_cycle(first + pad + probe.size() + gap + offset) < 0.0)
+      pad++;
+    wedge_start = first + pad + probe.size() + gap;
+    stop_cycle = wedge_start + offset;
+    write_end = fabric_rise_in_cycle(stop_cycle);
+    start_over = word_edge_time + (wedge_start + 1 - word_edge_cycle) * word_period_seen;
+    window_over = start_over - (gap + 1) * word_period_seen;
+    m.check(write_end > 0.0, $sformatf("no hclk rise inside word cycle %0d", stop_cycle));
+
+    // The slave takes HWDATA at the end of the first data-phase cycle at the earliest. The last window must have
+    // closed by then, or the stop may discard it.
+    m.check(!windows || window_over <= write_end - hclk_period,
+            $sformatf("RUN = 0 ending in cycle %0d may cut the window that closes in cycle %0d", stop_cycle,
+                      wedge_start - gap - 1));
+    if (windows && offset % 2 != 0)
+      adc_feed_pkg::add_defect(wedge_start - gap - 100, 80, 7);
+    plan.idle(pad);
+    plan_wedge(first_wedge, 0, gate, 1);
+    plan.idle(gap);
+    plan_wedge(second_wedge, 48, 0, 1);
+    second_before[STAT] = m.mem_cur[STAT][second_wedge];
+    second_before[DMAP] = m.mem_cur[DMAP][second_wedge];
+
+    // RUN = 0, launched three hclk cycles before its end
+    wait_cycle(stop_cycle - 16);
+    while ($realtime < write_end - 3.0 * hclk_period - 0.01)
+      @(posedge hclk);
+    wr(A_CTRL, {30'd0, m.r_adapt, 1'b0});
+    m.check(m.wq == stop_cycle, $sformatf("RUN = 0 ended in cycle %0d, aimed at %0d", m.wq, stop_cycle));
+
+    // RUNNING within the bound
+    deadline = write_end + STOP_BOUND[0] * word_period_seen + STOP_BOUND[1] * hclk_period;
+    do begin
+      started = $realtime;
+      ahb_read_raw(A_STATUS, data, resp, waits);
+    end while (resp == OKAY && data[1] && started <= deadline);
+    stop_cases++;
+    if (resp != OKAY || data[1]) begin
+      m.fail($sformatf("RUN = 0 %0d cycles from the start of wedge %0d after %s: STATUS %h %s %0.1f ns after the write",
+                       offset, second_wedge, windows ? "two windows" : "no window", data, resp_name(resp),
+                       $realtime - write_end));
+      word_reset_pulse(2.0);
+      plan_wait();
+      wait_word_ready();
+      adopt_unknown();
+      return;
+    end
+    if ($realtime - write_end > stop_wait_most)
+      stop_wait_most = $realtime - write_end;
+    m.polled(A_STATUS, data, resp);
+    m.updates_done();
+    plan_wait();
+
+    // The word side sees RUN = 0 through a synchronizer, so a start after the write's first data-phase cycle may
+    // open the second wedge or not. Opened, that wedge ends at once with no window.
+    if (start_over > write_end - hclk_period) begin
+      ahb_read_raw(rec_addr(STAT, second_wedge, 0), data, resp, waits);
+      m.hold_valid = 0;
+      opened = resp == OKAY && data[15:0] == second_before[STAT][15:0] + 16'd1;
+      if (opened && m.mem_cur[STAT][second_wedge] == second_before[STAT]) begin
+        empty = new();
+        empty.wedge = second_wedge;
+        m.mem_set(STAT, second_wedge, record_update(second_before[STAT], empty), m.wq - 1, m.wq - 1);
+        m.mem_set(DMAP, second_wedge, '1, m.wq - 1, m.wq - 1);
+      end
+      if (!opened && m.mem_cur[STAT][second_wedge] != second_before[STAT]) begin
+        m.mem_set(STAT, second_wedge, second_before[STAT], m.wq - 1, m.wq - 1);
+        m.mem_set(DMAP, second_wedge, second_before[DMAP], m.wq - 1, m.wq - 1);
+      end
+      near_starts++;
+      near_opened += opened;
+    end
+
+    record_check(STAT, first_wedge);
+    record_check(DMAP, first_wedge);
+    record_check(STAT, second_wedge);
+    record_check(DMAP, second_wedge);
+  endtask
+
+  // RUN = 0 around a wedge start that ends a pass, each pass read back again two stops later
+  task automatic test_stop_sweep();
+    int gaps[6] = '{0, 1, 2, 3, 4, 6};
+    int delays[4] = '{4, 5, 6, 8};
+    int later[$];
+    int wedge;
+    program_settings();
+    program_coefs(3);
+    wr(A_T_CROSS, 1000);
+    wr(A_T_MAIN, 1000);
+    evt_ready_pct = 100;
+    stop_wait_most = 0.0;
+    stop_cases = 0;
+    near_starts = 0;
+    near_opened = 0;
+
+    // one classified window in every wedge used, so that a map left unwritten still holds codes
+    run_start(0);
+    for (int i = 0; i < 33 * 3 + $size(gaps) * $size(delays) * 2; i++)
+      plan_wedge(SEED_WEDGE + i, 0, 128, 1);
+    plan_wait();
+    run_stop();
+
+    // from 8 cycles before the start to 24 after it, once after two windows and once after none
+    wedge = SEED_WEDGE;
+    for (int offset = -8; offset <= 24; offset++) begin
+      stop_case(wedge, wedge + 1, 1, 12, offset);
+      stop_case(wedge, wedge + 2, 0, 0, offset);
+      later.push_back(wedge);
+      later.push_back(wedge + 1);
+      later.push_back(wedge + 2);
+      wedge += 3;
+      while (later.size() > 6) begin
+        record_check(STAT, later[0]);
+        record_check(DMAP, later[0]);
+        void'(later.pop_front());
+      end
+    end
+
+    // The write ends 4 to 8 cycles after the second window has closed, while its sums are still on their way to
+    // the classifier, and the next wedge starts 1 to 7 cycles after that window.
+    foreach (gaps[i])
+      foreach (delays[j]) begin
+        stop_case(wedge, wedge + 1, 1, gaps[i], delays[j] - gaps[i] - 1);
+        later.push_back(wedge);
+        later.push_back(wedge + 1);
+        wedge += 2;
+        while (later.size() > 4) begin
+          record_check(STAT, later[0]);
+          record_check(DMAP, later[0]);
+          void'(later.pop_front());
+        end
+      end
+
+    // one more pass, then the rest read again
+    run_start(0);
+    plan_wedge(wedge, 0, 128 * 2, 1);
+    plan_wait();
+    run_stop();
+    record_check(STAT, wedge);
+    record_check(DMAP, wedge);
+    foreach (later[i]) begin
+      record_check(STAT, later[i]);
+      record_check(DMAP, later[i]);
+    end
+    cycles(64);
+    m.check(m.exp_event.size() == 0, $sformatf("%0d events not delivered", m.exp_event.size()));
+    m.check(stop_cases == 33 * 2 + $size(gaps) * $size(delays), $sformatf("%0d stops judged", stop_cases));
+    $display("stop_sweep: %0d stops, RUNNING read 0 at most %0.1f word cycles after RUN = 0 (bound %0d word and %0d hclk cycles), %0d of %0d starts near the write opened their wedge",
+             stop_cases, stop_wait_most / word_period_seen, STOP_BOUND[0], STOP_BOUND[1], near_opened, near_starts);
+  endtask
+
+  // STATUS.RUNNING in word reset, with the macro disabled, wresetn low or hresetn pulsed in a run
+  task automatic test_running_reset();
+    bit [31:0] data;
+    program_settings();
+    program_coefs(3);
+    wr(A_T_CROSS, 1000);
+    wr(A_T_MAIN, 1000);
+    evt_ready_pct = 100;
+
+    for (int round = 0; round < 5; round++) begin
+      run_start(1);
+      plan_wedge(480 + round, 0, 128 * 4, 1);
+      cycles(150 + 113 * round);
+      if (round < 2) begin
+        wr(A_ADC_CTRL, 32'h0);
+        status_in_reset("with ADC_CTRL.EN cleared in a run");
+        rd(A_CTRL, data);
+        m.check(data[0] == 0, "RUN still set with the macro disabled");
+        wr(A_ADC_CTRL, 32'h1);
+      end else if (round == 2) begin
+        wresetn = 1'b0;
+        word_resets++;
+        m.word_reset();
+        status_in_reset("with wresetn low in a run");
+        wresetn = 1'b1;
+      end else begin
+        // hresetn alone, then with wresetn asserted once the macro has stopped, as at power-up
+        hcycles(1);
+        #0.4;
+        hresetn = 1'b0;
+        fabric_reset = 1;
+        m.regs_default();
+        hcycles(4);
+        m.check(adc_feed_pkg::en_pin == 0, "macro still enabled in hresetn");
+        if (round == 4) begin
+          wresetn = 1'b0;
+          word_resets++;
+          m.word_reset();
+          hcycles(2);
+        end
+        #0.3;
+        hresetn = 1'b1;
+        hresetn_release_check();
+        wresetn = 1'b1;
+        status_in_reset(round == 3 ? "after hresetn in a run, before EN was written again"
+                                   : "after both resets with the macro stopped, before EN was written again");
+        wr(A_ADC_CTRL, 32'h1);
+        wr(A_ADC_CFG, 32'h5A);
+      end
+      plan_wait();
+      wait_word_ready();
+      rd(A_STATUS, data);
+      m.check(data[1] == 0, $sformatf("STATUS %h once the word reset of round %0d has ended", data, round));
+      adopt_unknown();
+      if (round >= 3) begin
+        program_settings();
+        wr(A_T_CROSS, 1000);
+        wr(A_T_MAIN, 1000);
+      end
+      program_coefs(3);
+
+      // the next run starts and stops as usual
+      run_start(1);
+      plan_wedge(490 + round, 0, 128 * 2, 1);
+      plan_wait();
+      run_stop();
+      record_check(STAT, 490 + round);
+      record_check(DMAP, 490 + round);
+    end
+    cycles(64);
+    m.check(m.exp_event.size() == 0, $sformatf("%0d events not delivered", m.exp_event.size()));
+    $display("running_reset: STATUS read %0d times with the word domain in reset", reset_status_reads);
+  endtask
