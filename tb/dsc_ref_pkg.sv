package dsc_ref_pkg;

  localparam int TAPS = 10;
  localparam int WEDGES = 512;

  // settings as copied at run start
  class ref_settings;
    int mu = 8;
    int eshift = 2;
    int sync_offset = 0;
    bit [30:0] seed_main = 31'h0000_0001;
    bit [30:0] seed_adj = 31'h4000_0000;
    int g_mm[3] = '{0, 0, 0};
    int g_ma[3] = '{0, 0, 0};
    int g_aa[3] = '{0, 0, 0};
    int g_am[3] = '{0, 0, 0};
    longint t_cross = 24'hFF_FFFF;
    longint t_main = 24'hFF_FFFF;
    longint t_adj = 24'hFF_FFFF;
    int n_offset = 4;
    bit adapt = 0;

    function ref_settings copy();
      ref_settings other = new();
      other.mu = mu;
      other.eshift = eshift;
      other.sync_offset = sync_offset;
      other.seed_main = seed_main;
      other.seed_adj = seed_adj;
      other.g_mm = g_mm;
      other.g_ma = g_ma;
      other.g_aa = g_aa;
      other.g_am = g_am;
      other.t_cross = t_cross;
      other.t_main = t_main;
      other.t_adj = t_adj;
      other.n_offset = n_offset;
      other.adapt = adapt;
      return other;
    endfunction
  endclass

  // one classified window
  class ref_window;
    int cycle;
    int wedge;
    int index;
    int code;
    longint s_mm;
    longint s_aa;
    longint s_ma;
  endclass

  // one pass over a wedge, closed at wedge end
  class ref_pass;
    int wedge;
    int end_cycle;
    int open_cycle;
    int classified;
    int defects;
    int offsets;
    longint sum_mm;
    longint sum_aa;
    longint sum_ma;
    longint max_mm;
    longint max_aa;
    bit [1:0] codes[128];
  endclass

  function automatic int sat(longint v, int bits);
    longint hi = (longint'(1) <<< (bits - 1)) - 1;
    longint lo = -(longint'(1) <<< (bits - 1));
    if (v > hi)
      return int'(hi);
    if (v < lo)
      return int'(lo);
    return int'(v);
  endfunction

  function automatic longint usat(longint v, int bits);
    longint hi = (longint'(1) <<< bits) - 1;
    return (v > hi) ? hi : v;
  endfunction

  function automatic int field6(int v);
    return (v & 32) ? (v | ~63) : (v & 63);
  endfunction

  // statistics record after a pass, from the old record
  function automatic bit [255:0] record_update(bit [255:0] old, ref_pass pass);
    bit [255:0] rec;
    longint v;
    rec = '0;
    rec[15:0] = 16'(usat(longint'(old[15:0]) + 1, 16));
    rec[31:16] = 16'(usat(longint'(old[31:16]) + pass.classified, 16));
    rec[47:32] = 16'(usat(longint'(old[47:32]) + pass.defects, 16));
    rec[63:48] = 16'(usat(longint'(old[63:48]) + pass.offsets, 16));
    rec[95:64] = 32'(usat(longint'(old[95:64]) + pass.sum_mm, 32));
    rec[127:96] = 32'(usat(longint'(old[127:96]) + pass.sum_aa, 32));
    v = longint'($signed(old[159:128])) + pass.sum_ma;
    rec[159:128] = 32'(sat(v, 32));
    rec[191:160] = (longint'(old[191:160]) > pass.max_mm) ? old[191:160] : 32'(pass.max_mm);
    rec[223:192] = (longint'(old[223:192]) > pass.max_aa) ? old[223:192] : 32'(pass.max_aa);
    rec[231:224] = 8'(pass.classified);
    rec[239:232] = 8'(pass.defects);
    rec[247:240] = 8'(pass.offsets);
    return rec;
  endfunction

  function automatic bit [255:0] map_of(ref_pass pass);
    bit [255:0] map;
    map = '1;
    for (int i = 0; i < pass.classified; i++)
      map[2 * i +: 2] = pass.codes[i];
    return map;
  endfunction

  // signal processing, windows, classification and passes, one call per word-clock cycle
  class dsc_scan_ref;
    int delay;

    // samples the update pairs with an error lie pair_shift samples further back; 0 is the specification
    int pair_shift = 0;

    // accumulators, f = 0 AM, 1 BM, 2 AA, 3 BA
    int acc[4][TAPS];
    int upd[$][4][TAPS];
    int upd_cycle[$];

    // history of the coefficients in effect, for reads during a run
    int hist_cycle[$];
    int hist_acc[$][4][TAPS];

    int last_cycle;
    ref_settings cfg;
    bit running;
    bit adapt;

    // pattern alignment
    bit aligned;
    int pat_start;
    int pat_next;
    bit [30:0] gen_main;
    bit [30:0] gen_adj;
    int bit_main[3];
    int bit_adj[3];

    // wedge and window
    bit wedge_open;
    ref_pass pass;
    int win_cycles;
    longint win_mm;
    longint win_aa;
    longint win_ma;
    int offset_run;

    // results
    ref_window windows[$];
    ref_pass passes[$];
    longint measured_cycles;
    longint classified_total;

    function new(int adapt_delay = 6);
      delay = adapt_delay;
      cfg = new();
      reset();
    endfunction

    function void reset();
      foreach (acc[f, k])
        acc[f][k] = 0;
      upd.delete();
      upd_cycle.delete();
      hist_cycle.delete();
      hist_acc.delete();
      running = 0;
      adapt = 0;
      aligned = 0;
      wedge_open = 0;
      win_cycles = 0;
      offset_run = 0;
      pass = null;
    endfunction

    function void start_run(ref_settings settings);
      cfg = settings.copy();
      adapt = cfg.adapt;
      running = 1;
      aligned = 0;
      wedge_open = 0;
      win_cycles = 0;
      offset_run = 0;
    endfunction

    // the open wedge ends and is written back
    function void stop_run(int cycle);
      running = 0;
      aligned = 0;
      win_cycles = 0;
      close_wedge(cycle);
    endfunction

    function void close_wedge(int cycle);
      if (wedge_open) begin
        pass.end_cycle = cycle;
        passes.push_back(pass);
      end
      wedge_open = 0;
      pass = null;
    endfunction

    function void set_coef(int f, int k, int value);
      acc[f][k] = sat(longint'(value), 18);
      hist_cycle.push_back(last_cycle);
      hist_acc.push_back(acc);
    endfunction

    function int coef_at(int cycle, int f, int k, output bit found);
      found = 0;
      for (int i = hist_cycle.size() - 1; i >= 0; i--)
        if (hist_cycle[i] <= cycle) begin
          found = 1;
          return hist_acc[i][f][k];
        end
      return acc[f][k];
    endfunction

    function int coef(int f, int k);
      return acc[f][k] >>> 10;
    endfunction

    function int target_bit(ref bit [30:0] state);
      bit b;
      b = state[30] ^ state[27];
      state = {state[29:0], b};
      return b ? 1 : -1;
    endfunction

    // pattern bits up to sample m, returns whether t[m] is defined
    function bit advance_pattern(int m);
      if (!aligned || m < pat_start)
        return 0;
      while (pat_next <= m) begin
        bit_main[2] = bit_main[1];
        bit_main[1] = bit_main[0];
        bit_main[0] = target_bit(gen_main);
        bit_adj[2] = bit_adj[1];
        bit_adj[1] = bit_adj[0];
        bit_adj[0] = target_bit(gen_adj);
        pat_next++;
      end
      return m >= pat_start + 2;
    endfunction

    function void step(int q, bit wedge_start, int wedge_num, bit sector_sync, bit read_gate);
      int y_main[2];
      int y_adj[2];
      int t_main[2];
      int t_adj[2];
      int e_main[2];
      int e_adj[2];
      int e8_main[2];
      int e8_adj[2];
      int e4_main[2];
      int e4_adj[2];
      bit defined[2];
      bit measured;
      int d[4][TAPS];
      bit changed;

      last_cycle = q;

      // updates that take effect in this cycle
      changed = 0;
      while (upd_cycle.size() > 0 && upd_cycle[0] + delay <= q) begin
        if (upd_cycle[0] + delay == q) begin
          foreach (acc[f, k])
            acc[f][k] = sat(longint'(acc[f][k]) - upd[0][f][k], 18);
          changed = 1;
        end
        void'(upd_cycle.pop_front());
        void'(upd.pop_front());
      end
      if (changed || hist_cycle.size() == 0) begin
        hist_cycle.push_back(q);
        hist_acc.push_back(acc);
        if (hist_cycle.size() > 256) begin
          void'(hist_cycle.pop_front());
          void'(hist_acc.pop_front());
        end
      end

      // wedge start and sector sync discard the window in progress
      if (running && wedge_start) begin
        close_wedge(q);
        wedge_open = 1;
        pass = new();
        pass.wedge = wedge_num;
        pass.open_cycle = q;
        pass.classified = 0;
        pass.defects = 0;
        pass.offsets = 0;
        pass.sum_mm = 0;
        pass.sum_aa = 0;
        pass.sum_ma = 0;
        pass.max_mm = 0;
        pass.max_aa = 0;
        offset_run = 0;
        win_cycles = 0;
      end
      if (running && sector_sync) begin
        aligned = 1;
        pat_start = 2 * q + cfg.sync_offset;
        pat_next = pat_start;
        gen_main = cfg.seed_main;
        gen_adj = cfg.seed_adj;
        win_cycles = 0;
      end

      // equalizer, target and errors of both samples
      for (int ph = 0; ph < 2; ph++) begin
        int m;
        int sum_m;
        int sum_a;
        m = 2 * q + ph;
        sum_m = 0;
        sum_a = 0;
        for (int k = 0; k < TAPS; k++) begin
          int xa;
          int xb;
          xa = adc_feed_pkg::xa(m - k);
          xb = adc_feed_pkg::xb(m - k);
          sum_m += (acc[0][k] >>> 10) * xa + (acc[1][k] >>> 10) * xb;
          sum_a += (acc[2][k] >>> 10) * xa + (acc[3][k] >>> 10) * xb;
        end
        y_main[ph] = sum_m >>> 4;
        y_adj[ph] = sum_a >>> 4;
        defined[ph] = advance_pattern(m);
        t_main[ph] = 0;
        t_adj[ph] = 0;
        if (defined[ph])
          for (int k = 0; k < 3; k++) begin
            t_main[ph] += field6(cfg.g_mm[k]) * bit_main[k] + field6(cfg.g_ma[k]) * bit_adj[k];
            t_adj[ph] += field6(cfg.g_aa[k]) * bit_adj[k] + field6(cfg.g_am[k]) * bit_main[k];
          end
        e_main[ph] = y_main[ph] - t_main[ph];
        e_adj[ph] = y_adj[ph] - t_adj[ph];
        e8_main[ph] = sat(e_main[ph], 8);
        e8_adj[ph] = sat(e_adj[ph], 8);
        e4_main[ph] = sat(e_main[ph] >>> cfg.eshift, 4);
        e4_adj[ph] = sat(e_adj[ph] >>> cfg.eshift, 4);
      end

      measured = running && wedge_open && aligned && defined[0] && defined[1] && read_gate;
      if (measured) begin
        if (pass.classified >= 128)
          measured = 0;
      end

      if (!measured) begin
        win_cycles = 0;
        return;
      end
      measured_cycles++;

      // update terms, each error with the samples that produced it
      if (adapt) begin
        for (int k = 0; k < TAPS; k++) begin
          int xa0;
          int xa1;
          int xb0;
          int xb1;
          xa0 = adc_feed_pkg::xa(2 * q - k - pair_shift);
          xa1 = adc_feed_pkg::xa(2 * q + 1 - k - pair_shift);
          xb0 = adc_feed_pkg::xb(2 * q - k - pair_shift);
          xb1 = adc_feed_pkg::xb(2 * q + 1 - k - pair_shift);
          d[0][k] = ((e4_main[0] * xa0 + e4_main[1] * xa1) <<< 10) >>> cfg.mu;
          d[1][k] = ((e4_main[0] * xb0 + e4_main[1] * xb1) <<< 10) >>> cfg.mu;
          d[2][k] = ((e4_adj[0] * xa0 + e4_adj[1] * xa1) <<< 10) >>> cfg.mu;
          d[3][k] = ((e4_adj[0] * xb0 + e4_adj[1] * xb1) <<< 10) >>> cfg.mu;
        end
        upd.push_back(d);
        upd_cycle.push_back(q);
      end

      // window sums
      if (win_cycles == 0) begin
        win_mm = 0;
        win_aa = 0;
        win_ma = 0;
      end
      for (int ph = 0; ph < 2; ph++) begin
        win_mm += e8_main[ph] * e8_main[ph];
        win_aa += e8_adj[ph] * e8_adj[ph];
        win_ma += e8_main[ph] * e8_adj[ph];
      end
      win_cycles++;
      if (win_cycles == 128) begin
        classify(q);
        win_cycles = 0;
      end
    endfunction

    function void classify(int q);
      ref_window w = new();
      int limit;
      w.cycle = q;
      w.wedge = pass.wedge;
      w.index = pass.classified;
      w.s_mm = win_mm;
      w.s_aa = win_aa;
      w.s_ma = win_ma;
      limit = (cfg.n_offset == 0) ? 1 : cfg.n_offset;
      if (win_ma >= 0 && win_ma >= cfg.t_cross && win_mm >= cfg.t_main) begin
        w.code = 1;
        offset_run = 0;
      end else if (win_aa >= cfg.t_adj) begin
        if (offset_run < 15)
          offset_run++;
        w.code = (offset_run >= limit) ? 2 : 0;
      end else begin
        offset_run = 0;
        w.code = 0;
      end
      windows.push_back(w);
      classified_total++;
      pass.codes[pass.classified] = 2'(w.code);
      pass.classified++;
      if (w.code == 1)
        pass.defects++;
      if (w.code == 2)
        pass.offsets++;
      pass.sum_mm += win_mm;
      pass.sum_aa += win_aa;
      pass.sum_ma += win_ma;
      if (win_mm > pass.max_mm)
        pass.max_mm = win_mm;
      if (win_aa > pass.max_aa)
        pass.max_aa = win_aa;
    endfunction

  endclass

  function automatic bit [31:0] event_word(ref_window w);
    longint metric;
    metric = (w.code == 1) ? (w.s_ma >>> 8) : (w.s_aa >>> 8);
    if (metric > 16383)
      metric = 16383;
    return {2'(w.code), 9'(w.wedge), 7'(w.index), 14'(metric)};
  endfunction

endpackage
