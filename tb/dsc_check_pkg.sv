package dsc_check_pkg;
  import dsc_ref_pkg::*;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int EITHER = 2;

  localparam int STAT = 0;
  localparam int DMAP = 1;

  localparam bit [15:0] A_ID = 16'h0000;
  localparam bit [15:0] A_CTRL = 16'h0004;
  localparam bit [15:0] A_STATUS = 16'h0008;
  localparam bit [15:0] A_ADC_CTRL = 16'h000C;
  localparam bit [15:0] A_ADC_CFG = 16'h0010;
  localparam bit [15:0] A_EQ_CFG = 16'h0014;
  localparam bit [15:0] A_SYNC_OFFSET = 16'h0018;
  localparam bit [15:0] A_SEED_MAIN = 16'h001C;
  localparam bit [15:0] A_SEED_ADJ = 16'h0020;
  localparam bit [15:0] A_TGT_MM = 16'h0024;
  localparam bit [15:0] A_TGT_MA = 16'h0028;
  localparam bit [15:0] A_TGT_AA = 16'h002C;
  localparam bit [15:0] A_TGT_AM = 16'h0030;
  localparam bit [15:0] A_T_CROSS = 16'h0034;
  localparam bit [15:0] A_T_MAIN = 16'h0038;
  localparam bit [15:0] A_T_ADJ = 16'h003C;
  localparam bit [15:0] A_N_OFFSET = 16'h0040;
  localparam bit [15:0] A_EVT_DROP = 16'h0044;

  // clock-gate rules: the bench sets the flags, the watchers bound into the gate cells and memories count
  localparam int GATE_FREE = 0;
  localparam int GATE_RUN = 1;
  localparam int GATE_LMS = 2;
  localparam int GATE_SRAM = 3;
  localparam int GATE_OTHER = 4;

  bit gate_watch_on;
  bit word_reset_pin;
  bit scanner_quiet;
  int gate_count[5];
  int memory_count;
  int gate_errors;

  function automatic bit path_has(string path, string text);
    for (int i = 0; i + text.len() <= path.len(); i++)
      if (path.substr(i, i + text.len() - 1) == text)
        return 1;
    return 0;
  endfunction

  // instance names survive flattening, so the role is read off the watcher's own path
  function automatic int gate_role(string path);
    if (path_has(path, "u_gate_free"))
      return GATE_FREE;
    if (path_has(path, "u_gate_run"))
      return GATE_RUN;
    if (path_has(path, "u_gate_lms"))
      return GATE_LMS;
    if (path_has(path, "u_sram_"))
      return GATE_SRAM;
    return GATE_OTHER;
  endfunction

  function automatic void gate_fail(string text);
    gate_errors++;
    if (gate_errors <= 10)
      $display("ERROR %0.1f ns %s", $realtime, text);
  endfunction

  function automatic string resp_name(int resp);
    return (resp == OKAY) ? "OKAY" : (resp == ERROR) ? "ERROR" : (resp == EITHER) ? "either" : "none";
  endfunction

  // coefficient address of FIR f, tap k
  function automatic bit [15:0] coef_addr(int f, int k);
    return 16'h0100 + 16'(4 * (16 * f + k));
  endfunction

  function automatic bit [15:0] rec_addr(int group, int wedge, int word);
    return ((group == STAT) ? 16'h4000 : 16'h8000) + 16'(32 * wedge + 4 * word);
  endfunction

  function automatic bit is_setting(bit [15:0] addr);
    return addr >= A_EQ_CFG && addr <= A_N_OFFSET;
  endfunction

  function automatic bit is_word_state(bit [15:0] addr);
    return addr == A_EVT_DROP || (addr >= 16'h0100 && addr < 16'h0200) || (addr >= 16'h4000 && addr < 16'hC000);
  endfunction

  function automatic bit [31:0] setting_mask(bit [15:0] addr);
    case (addr)
      A_EQ_CFG: return 32'h0000_070F;
      A_SYNC_OFFSET: return 32'h0000_01FF;
      A_SEED_MAIN, A_SEED_ADJ: return 32'h7FFF_FFFF;
      A_TGT_MM, A_TGT_MA, A_TGT_AA, A_TGT_AM: return 32'h003F_3F3F;
      A_T_CROSS, A_T_MAIN, A_T_ADJ: return 32'h00FF_FFFF;
      A_N_OFFSET: return 32'h0000_000F;
      default: return 0;
    endcase
  endfunction

  // registers, memories, holding register and event stream as seen from the ports
  class dsc_bench_ref;
    string name;
    int errors;
    int checks;
    int wq;
    bit [31:0] state = 32'h1234_5679;

    dsc_scan_ref scan;
    ref_settings settings;

    // registers
    bit        r_run;
    bit        r_adapt;
    bit        r_clear;
    bit        r_en;
    bit [7:0]  r_cfg;
    bit [31:0] r_set[int];
    real       clear_start_ns;

    // word-domain state as the fabric sees it; settled values are known only after a poll
    bit w_reset_known;
    bit w_reset;
    bit w_running_known;
    bit w_running;
    bit w_seen_known;
    bit w_seen;

    // memories
    bit [255:0] mem_cur[2][WEDGES];
    bit [255:0] mem_old[2][WEDGES];
    int         mem_lo[2][WEDGES];
    int         mem_hi[2][WEDGES];
    bit         mem_unknown[2][WEDGES];

    // holding register
    bit         hold_valid;
    int         hold_group;
    int         hold_wedge;
    bit [255:0] hold_cand[$];

    // events
    bit [31:0] exp_event[$];
    int        exp_event_cycle[$];
    longint    drops;
    int        drop_cycle[$];
    int        events_posted;
    int        events_seen;
    int        metric_limits;

    // figures
    int        max_wait_fabric;
    int        max_wait_word;
    int        last_resp;
    bit [31:0] last_rdata;

    function new(string run_name, int adapt_delay);
      name = run_name;
      scan = new(adapt_delay);
      settings = new();
      regs_default();
      for (int g = 0; g < 2; g++)
        for (int w = 0; w < WEDGES; w++) begin
          mem_cur[g][w] = (g == STAT) ? '0 : '1;
          mem_old[g][w] = mem_cur[g][w];
          mem_lo[g][w] = -10;
          mem_hi[g][w] = -10;
          mem_unknown[g][w] = 1;
        end
      hold_valid = 0;
      hold_group = -1;
      hold_wedge = -1;
      w_reset_known = 0;
      w_reset = 1;
      w_running_known = 1;
      w_running = 0;
      w_seen_known = 0;
      w_seen = 0;
    endfunction

    function void seed(int value);
      state ^= 32'(value) * 32'h9E37_79B9;
      if (state == 0)
        state = 32'h1234_5679;
    endfunction

    function int unsigned draw();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int pick(int lo, int hi);
      return lo + int'(draw() % (hi - lo + 1));
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR %0.1f ns [%s] %s", $realtime, name, text);
      if (errors >= 20) begin
        $display("too many errors");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function void check(bit ok, string text);
      checks++;
      if (!ok)
        fail(text);
    endfunction

    // ------------------------------------------------------------ registers

    function void regs_default();
      r_run = 0;
      r_adapt = 0;
      r_clear = 0;
      r_en = 0;
      r_cfg = 0;
      r_set.delete();
      r_set[A_EQ_CFG] = 32'h0000_0208;
      r_set[A_SYNC_OFFSET] = 0;
      r_set[A_SEED_MAIN] = 32'h0000_0001;
      r_set[A_SEED_ADJ] = 32'h4000_0000;
      r_set[A_TGT_MM] = 0;
      r_set[A_TGT_MA] = 0;
      r_set[A_TGT_AA] = 0;
      r_set[A_TGT_AM] = 0;
      r_set[A_T_CROSS] = 32'h00FF_FFFF;
      r_set[A_T_MAIN] = 32'h00FF_FFFF;
      r_set[A_T_ADJ] = 32'h00FF_FFFF;
      r_set[A_N_OFFSET] = 32'h0000_0004;
    endfunction

    function int sync_offset();
      return int'(r_set[A_SYNC_OFFSET][8:0]);
    endfunction

    function void load_settings();
      settings.mu = r_set[A_EQ_CFG][3:0];
      settings.eshift = r_set[A_EQ_CFG][10:8];
      settings.sync_offset = r_set[A_SYNC_OFFSET][8:0];
      settings.seed_main = r_set[A_SEED_MAIN][30:0];
      settings.seed_adj = r_set[A_SEED_ADJ][30:0];
      for (int k = 0; k < 3; k++) begin
        settings.g_mm[k] = r_set[A_TGT_MM][8 * k +: 6];
        settings.g_ma[k] = r_set[A_TGT_MA][8 * k +: 6];
        settings.g_aa[k] = r_set[A_TGT_AA][8 * k +: 6];
        settings.g_am[k] = r_set[A_TGT_AM][8 * k +: 6];
      end
      settings.t_cross = r_set[A_T_CROSS][23:0];
      settings.t_main = r_set[A_T_MAIN][23:0];
      settings.t_adj = r_set[A_T_ADJ][23:0];
      settings.n_offset = r_set[A_N_OFFSET][3:0];
      settings.adapt = r_adapt;
    endfunction

    // expected response of a write
    function int predict_write(bit [15:0] addr, bit [31:0] data, bit [2:0] size);
      bit run;
      bit adapt;
      bit clear;
      if (size != 3'd2 || addr[1:0] != 0)
        return ERROR;
      if (addr < 16'h0100) begin
        if (addr == A_ID || addr == A_EVT_DROP)
          return EITHER;
        if (addr == A_STATUS || addr == A_ADC_CTRL || addr == A_ADC_CFG)
          return OKAY;
        if (is_setting(addr))
          return r_run ? ERROR : OKAY;
        if (addr != A_CTRL)
          return ERROR;
        run = data[0];
        adapt = data[1];
        clear = data[8];
        if (r_run)
          return (clear || adapt != r_adapt) ? ERROR : OKAY;
        if (!run && !clear)
          return OKAY;
        if (run && clear)
          return ERROR;
        if (!w_reset_known)
          return EITHER;
        if (w_reset)
          return ERROR;
        if (!w_running_known)
          return EITHER;
        if (w_running)
          return ERROR;
        if (run && r_clear)
          return ($realtime - clear_start_ns < 150.0) ? ERROR : EITHER;
        return OKAY;
      end
      if (addr < 16'h0200) begin
        if (addr[5:2] >= TAPS)
          return ERROR;
        if (!w_reset_known)
          return EITHER;
        if (w_reset || r_run || !w_running_known || w_running)
          return ERROR;
        return OKAY;
      end
      return ERROR;
    endfunction

    function void apply_write(bit [15:0] addr, bit [31:0] data);
      if (addr >= 16'h0100 && addr < 16'h0200) begin
        scan.set_coef(addr[7:6], addr[5:2], $signed(data[17:0]));
        return;
      end
      if (is_setting(addr)) begin
        r_set[addr] = data & setting_mask(addr);
        return;
      end
      case (addr)
        A_CTRL: begin
          if (!r_run && data[8]) begin
            r_adapt = data[1];
            if (!r_clear)
              start_clear();
          end else if (!r_run && data[0]) begin
            r_adapt = data[1];
            r_run = 1;
            load_settings();
            scan.start_run(settings);
            w_running_known = 0;
          end else if (r_run && !data[0]) begin
            r_run = 0;
            scan.stop_run(wq);
            take_results();
            w_running_known = 0;
          end else if (!r_run) begin
            r_adapt = data[1];
          end
        end
        A_STATUS: if (data[3]) w_seen_known = 0;
        A_ADC_CTRL: begin
          if (data[0] != r_en) begin
            w_reset_known = 0;
            w_seen_known = 0;
          end
          r_en = data[0];
        end
        A_ADC_CFG: r_cfg = data[7:0];
        default: ;
      endcase
    endfunction

    // every record read after a clear returns the cleared record, words from the holding register too
    function void start_clear();
      r_clear = 1;
      clear_start_ns = $realtime;
      hold_valid = 0;
      hold_cand.delete();
      for (int w = 0; w < WEDGES; w++) begin
        mem_set(STAT, w, '0, -10, -10);
        mem_set(DMAP, w, '1, -10, -10);
        mem_unknown[STAT][w] = 0;
        mem_unknown[DMAP][w] = 0;
      end
    endfunction

    // read of a fabric register: value and mask of the bits that are known
    function void predict_read(bit [15:0] addr, output int resp, output bit [31:0] value, output bit [31:0] mask);
      resp = OKAY;
      value = 0;
      mask = 32'hFFFF_FFFF;
      if (is_setting(addr)) begin
        value = r_set[addr];
        return;
      end
      case (addr)
        A_ID: value = 32'h0D5C_0100;
        A_CTRL: begin
          value = {23'd0, r_clear, 6'd0, r_adapt, r_run};
          if (r_clear)
            mask[8] = 0;
        end
        A_STATUS: begin
          value = {28'd0, w_seen, r_clear, w_running, w_reset};
          mask = {28'hFFF_FFFF, w_seen_known, 1'b0, w_running_known, w_reset_known};
          if (!r_clear && w_reset_known && !w_reset)
            mask[2] = 1;
        end
        A_ADC_CTRL: value = {31'd0, r_en};
        A_ADC_CFG: value = {24'd0, r_cfg};
        default: resp = ERROR;
      endcase
    endfunction

    function void note_waits(bit [15:0] addr, int resp, int waits);
      if (is_word_state(addr) && resp == OKAY) begin
        if (waits > max_wait_word)
          max_wait_word = waits;
      end else if (waits > max_wait_fabric) begin
        max_wait_fabric = waits;
      end
    endfunction

    function void write_done(bit [15:0] addr, bit [31:0] data, int predicted, int resp, int waits);
      last_resp = resp;
      note_waits(addr, resp, waits);
      if (predicted != EITHER)
        check(resp == predicted, $sformatf("write %h <= %h: %s, expected %s", addr, data, resp_name(resp),
                                           resp_name(predicted)));
      if (resp == ERROR && predicted == ERROR && (!is_word_state(addr) || (w_reset_known && w_reset)))
        check(waits <= 2, $sformatf("write %h: ERROR after %0d wait states", addr, waits));
      if (resp == OKAY)
        apply_write(addr, data);
    endfunction

    function void read_done(bit [15:0] addr, bit [31:0] data, int resp, int waits, int expect_resp);
      int presp;
      bit [31:0] value;
      bit [31:0] mask;
      last_resp = resp;
      last_rdata = data;
      note_waits(addr, resp, waits);
      if (addr < 16'h0100 && addr != A_EVT_DROP && addr[1:0] == 0) begin
        predict_read(addr, presp, value, mask);
        if (expect_resp >= 0)
          presp = expect_resp;
        check(resp == presp, $sformatf("read %h: %s, expected %s", addr, resp_name(resp), resp_name(presp)));
        if (resp == OKAY && presp == OKAY)
          check((data & mask) == (value & mask), $sformatf("read %h = %h, expected %h (mask %h)", addr, data, value, mask));
        if (resp == ERROR)
          check(waits <= 2, $sformatf("read %h: ERROR after %0d wait states", addr, waits));
      end else if (expect_resp >= 0 && expect_resp != EITHER) begin
        check(resp == expect_resp, $sformatf("read %h: %s, expected %s", addr, resp_name(resp), resp_name(expect_resp)));
      end
    endfunction

    // the settled value of a poll
    function void polled(bit [15:0] addr, bit [31:0] data, int resp);
      check(resp == OKAY, $sformatf("poll of %h: %s", addr, resp_name(resp)));
      if (addr == A_STATUS) begin
        w_reset_known = 1;
        w_reset = data[0];
        w_running_known = 1;
        w_running = data[1];
        w_seen_known = 1;
        w_seen = data[3];
      end
      if (addr == A_CTRL && r_clear && !data[8])
        r_clear = 0;
    endfunction

    // the write-back of every pass ends once RUNNING has cleared
    function void updates_done();
      for (int g = 0; g < 2; g++)
        for (int w = 0; w < WEDGES; w++)
          if (mem_hi[g][w] > wq)
            mem_hi[g][w] = wq;
    endfunction

    // ------------------------------------------------------------ scanner results

    function void mem_set(int group, int wedge, bit [255:0] value, int lo, int hi);
      mem_old[group][wedge] = mem_cur[group][wedge];
      mem_cur[group][wedge] = value;
      mem_lo[group][wedge] = lo;
      mem_hi[group][wedge] = hi;
    endfunction

    function void take_results();
      ref_window w;
      ref_pass p;
      while (scan.windows.size() > 0) begin
        w = scan.windows.pop_front();
        if (w.code != 0) begin
          events_posted++;
          if (exp_event.size() >= 8) begin
            drops++;
            drop_cycle.push_back(w.cycle);
          end else begin
            exp_event.push_back(event_word(w));
            exp_event_cycle.push_back(w.cycle);
          end
        end
      end
      while (scan.passes.size() > 0) begin
        p = scan.passes.pop_front();
        mem_set(STAT, p.wedge, record_update(mem_cur[STAT][p.wedge], p), p.end_cycle, p.end_cycle + 64);
        mem_set(DMAP, p.wedge, map_of(p), p.open_cycle, p.end_cycle + 64);
      end
    endfunction

    function void step(int q, bit wedge_start, int wedge_num, bit sector_sync, bit read_gate);
      wq = q;
      scan.step(q, wedge_start, wedge_num, sector_sync, read_gate);
      take_results();
    endfunction

    // a word reset, from wresetn, a macro disable or hresetn
    // the pass of an open wedge is lost: its record keeps the old value, while the map parts written so far stay
    function void word_reset();
      if (scan.wedge_open)
        mem_unknown[DMAP][scan.pass.wedge] = 1;
      for (int g = 0; g < 2; g++)
        for (int w = 0; w < WEDGES; w++)
          if (wq <= mem_hi[g][w] || r_clear)
            mem_unknown[g][w] = 1;
      scan.reset();
      exp_event.delete();
      exp_event_cycle.delete();
      drops = 0;
      drop_cycle.delete();
      r_run = 0;
      r_clear = 0;
      hold_valid = 0;
      w_reset_known = 0;
      w_running_known = 0;
      w_seen_known = 0;
    endfunction

    function void event_seen(bit [31:0] data);
      events_seen++;
      if (data[13:0] == 14'h3FFF)
        metric_limits++;
      if (exp_event.size() == 0) begin
        fail($sformatf("unexpected event %h", data));
        return;
      end
      check(data == exp_event[0], $sformatf("event %h, expected %h (window closed in cycle %0d)",
                                            data, exp_event[0], exp_event_cycle[0]));
      void'(exp_event.pop_front());
      void'(exp_event_cycle.pop_front());
    endfunction

    // ------------------------------------------------------------ word-clock state

    function void coef_done(int f, int k, int expect_resp, bit [31:0] data, int resp, int waits, int start);
      int expected;
      bit found;
      bit hit;
      note_waits(coef_addr(f, k), resp, waits);
      if (expect_resp != EITHER)
        check(resp == expect_resp, $sformatf("coefficient %0d.%0d: %s, expected %s", f, k, resp_name(resp),
                                             resp_name(expect_resp)));
      if (resp != OKAY)
        return;
      check(data[31:17] == {15{data[17]}}, $sformatf("coefficient %0d.%0d = %h not sign-extended", f, k, data));
      if (!r_run && w_running_known && !w_running) begin
        check($signed(data) == scan.acc[f][k], $sformatf("coefficient %0d.%0d = %0d, expected %0d",
                                                          f, k, $signed(data), scan.acc[f][k]));
      end else begin
        hit = 0;
        for (int c = start - 4; c <= wq + 1; c++) begin
          expected = scan.coef_at(c, f, k, found);
          if ($signed(data) == expected)
            hit = 1;
        end
        check(hit, $sformatf("coefficient %0d.%0d = %0d read during a run matches no cycle from %0d to %0d",
                             f, k, $signed(data), start, wq));
      end
    endfunction

    function void drop_done(ref int last_seen, input bit exact, input bit [31:0] data, input int resp,
                            input int waits, input int start);
      longint low;
      note_waits(A_EVT_DROP, resp, waits);
      check(resp == OKAY, $sformatf("EVT_DROP: %s", resp_name(resp)));
      if (resp != OKAY)
        return;
      check(data[31:16] == 0, $sformatf("EVT_DROP = %h has high bits", data));
      if (exact) begin
        check(data == drops, $sformatf("EVT_DROP = %0d, expected %0d", data, drops));
      end else begin
        low = 0;
        foreach (drop_cycle[i])
          if (drop_cycle[i] + 40 < start)
            low++;
        check(int'(data) >= last_seen, $sformatf("EVT_DROP went back from %0d to %0d", last_seen, data));
        check(data >= low, $sformatf("EVT_DROP = %0d, fewer than the %0d dropped 40 cycles before the read", data, low));
        check(data <= drops, $sformatf("EVT_DROP = %0d, more than the %0d dropped so far", data, drops));
      end
      last_seen = data;
    endfunction

    // candidate contents of a record for an access spanning word cycles a to b
    function void record_candidates(int group, int wedge, int a, int b, ref bit [255:0] cand[$]);
      bit [255:0] old_value;
      bit [255:0] new_value;
      bit [255:0] v;
      cand.delete();
      old_value = mem_old[group][wedge];
      new_value = mem_cur[group][wedge];
      if (a > mem_hi[group][wedge] || old_value == new_value) begin
        cand.push_back(new_value);
      end else if (b < mem_lo[group][wedge]) begin
        cand.push_back(old_value);
      end else if (group == STAT) begin
        cand.push_back(old_value);
        cand.push_back(new_value);
      end else begin
        // a map is written a 64-bit part at a time during its pass
        for (int mix = 0; mix < 16; mix++) begin
          for (int part = 0; part < 4; part++)
            v[64 * part +: 64] = mix[part] ? new_value[64 * part +: 64] : old_value[64 * part +: 64];
          cand.push_back(v);
        end
      end
    endfunction

    // checks a record word read, keeping the holding-register model
    function void record_result(int group, int wedge, int word, int resp, bit [31:0] data, int a, int b,
                                int expect_resp, int waits);
      bit [255:0] cand[$];
      bit [255:0] kept[$];
      bit refill;
      string where;
      note_waits(rec_addr(group, wedge, word), resp, waits);
      last_rdata = data;
      last_resp = resp;
      where = $sformatf("%s wedge %0d word %0d", (group == STAT) ? "statistics" : "defect map", wedge, word);
      if (expect_resp != EITHER)
        check(resp == expect_resp, $sformatf("%s: %s, expected %s", where, resp_name(resp), resp_name(expect_resp)));
      refill = (word == 0) || !hold_valid || hold_group != group || hold_wedge != wedge;
      if (resp != OKAY) begin
        if (refill) begin
          hold_valid = 0;
          hold_cand.delete();
        end
        return;
      end
      if (mem_unknown[group][wedge]) begin
        if (refill) begin
          hold_valid = 0;
          hold_cand.delete();
        end
        return;
      end
      if (refill) begin
        record_candidates(group, wedge, a, b, cand);
        // a read just after a word reset may still be served from the old holding register
        if (!hold_valid && word != 0 && hold_group == group && hold_wedge == wedge)
          foreach (hold_cand[i])
            cand.push_back(hold_cand[i]);
      end else begin
        cand = hold_cand;
      end
      if (cand.size() == 0) begin
        hold_valid = 0;
        return;
      end
      foreach (cand[i])
        if (cand[i][32 * word +: 32] == data)
          kept.push_back(cand[i]);
      check(kept.size() > 0, $sformatf("%s = %h, expected %h%s", where, data, cand[cand.size() - 1][32 * word +: 32],
                                       refill ? "" : " (holding register)"));
      hold_valid = 1;
      hold_group = group;
      hold_wedge = wedge;
      hold_cand = (kept.size() > 0) ? kept : cand;
    endfunction

    function void record_adopted(int group, int wedge, bit [255:0] value);
      mem_cur[group][wedge] = value;
      mem_old[group][wedge] = value;
      mem_lo[group][wedge] = -10;
      mem_hi[group][wedge] = -10;
      mem_unknown[group][wedge] = 0;
      hold_valid = 1;
      hold_group = group;
      hold_wedge = wedge;
      hold_cand.delete();
      hold_cand.push_back(value);
    endfunction

    function int unknown_count();
      int n = 0;
      for (int g = 0; g < 2; g++)
        for (int w = 0; w < WEDGES; w++)
          n += mem_unknown[g][w];
      return n;
    endfunction

  endclass

  // one AHB transfer of a sequence
  typedef struct {
    bit        write;
    bit [15:0] addr;
    bit [31:0] wdata;
    bit [2:0]  size;
    bit        seq;
    bit [31:0] rdata;
    int        resp;
    int        waits;
  } xfer_t;

  class ahb_sequence;
    xfer_t x[$];

    function void clear();
      x.delete();
    endfunction

    function void add(bit write, bit [15:0] addr, bit [31:0] wdata = 0, bit [2:0] size = 3'd2, bit seq = 0);
      xfer_t t;
      t.write = write;
      t.addr = addr;
      t.wdata = wdata;
      t.size = size;
      t.seq = seq;
      t.rdata = 0;
      t.resp = -1;
      t.waits = 0;
      x.push_back(t);
    endfunction
  endclass

  // servo inputs, one entry per word-clock cycle
  class servo_plan;
    bit wedge_start[$];
    int wedge_num[$];
    bit sector_sync[$];
    bit read_gate[$];

    function int size();
      return wedge_start.size();
    endfunction

    function void push(bit start, int wedge, bit sync, bit gate);
      wedge_start.push_back(start);
      wedge_num.push_back(wedge);
      sector_sync.push_back(sync);
      read_gate.push_back(gate);
    endfunction

    function void pop(output bit start, output int wedge, output bit sync, output bit gate);
      start = wedge_start.pop_front();
      wedge = wedge_num.pop_front();
      sync = sector_sync.pop_front();
      gate = read_gate.pop_front();
    endfunction

    function void idle(int n);
      repeat (n)
        push(0, 0, 0, 0);
    endfunction

    // wedge start, sector sync four cycles later, then read gates once the targets are defined
    function void wedge(int number, int total, int gate_len, int gates, int gap, int offset);
      int used;
      int lead;
      lead = 4 + (offset + 3) / 2 + 2;
      push(1, number, 0, 0);
      idle(3);
      push(0, 0, 1, 0);
      idle(lead - 5);
      used = lead;
      for (int g = 0; g < gates; g++) begin
        repeat (gate_len)
          push(0, 0, 0, 1);
        used += gate_len;
        if (g + 1 < gates) begin
          idle(gap);
          used += gap;
        end
      end
      if (total > used)
        idle(total - used);
    endfunction
  endclass

endpackage
