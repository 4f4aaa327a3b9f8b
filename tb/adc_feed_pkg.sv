package adc_feed_pkg;

  // macro behaviour
  int start_cycles = 20;

  // keeps the word-clock edges off the fabric-clock edges, which come in steps of 1.25 ns
  real start_phase = 0.3;
  bit check_pins = 0;
  int pin_errors = 0;
  bit en_pin = 0;
  int en_falls = 0;

  // launched pairs: pair q holds samples 2q and 2q+1 of each reader
  int pair_index = -1;
  byte sample_a[$];
  byte sample_b[$];

  // written pattern of both tracks
  bit [30:0] seed_main = 31'h0000_0001;
  bit [30:0] seed_adj = 31'h4000_0000;
  bit [30:0] gen_main = 31'h1357_9bdf;
  bit [30:0] gen_adj = 31'h2468_ace0;
  int sync_starts[$];
  bit track_main[$];
  bit track_adj[$];

  // reader responses in ADC steps, tap k applies to bit m-k
  int resp_a_main[3] = '{5, 3, 1};
  int resp_a_adj[3] = '{1, 1, 0};
  int resp_b_adj[3] = '{4, 3, 1};
  int resp_b_main[3] = '{2, 1, 0};

  // impairments, in sample indices
  int noise_permille = 150;
  int defect_from[$];
  int defect_to[$];
  int defect_level[$];
  int offset_from[$];
  int offset_to[$];
  int offset_level[$];

  bit [31:0] rand_state = 32'h2545_f491;

  function automatic int unsigned draw();
    rand_state ^= rand_state << 13;
    rand_state ^= rand_state >> 17;
    rand_state ^= rand_state << 5;
    return rand_state;
  endfunction

  function automatic bit prbs_step(ref bit [30:0] state);
    bit b;
    b = state[30] ^ state[27];
    state = {state[29:0], b};
    return b;
  endfunction

  function automatic int symbol(bit b);
    return b ? 1 : -1;
  endfunction

  function automatic int in_span(int m, ref int from[$], ref int to[$], ref int level[$]);
    int sum = 0;
    foreach (from[i])
      if (m >= from[i] && m < to[i])
        sum += level[i];
    return sum;
  endfunction

  // a sector sync in cycle q_s restarts both tracks at sample 2*q_s + offset
  function automatic void note_sync(int q_sync, int offset);
    sync_starts.push_back(2 * q_sync + offset);
  endfunction

  function automatic void add_defect(int q_from, int cycles, int level);
    defect_from.push_back(2 * q_from);
    defect_to.push_back(2 * (q_from + cycles));
    defect_level.push_back(level);
  endfunction

  function automatic void add_offset(int q_from, int cycles, int level);
    offset_from.push_back(2 * q_from);
    offset_to.push_back(2 * (q_from + cycles));
    offset_level.push_back(level);
  endfunction

  function automatic byte clip6(int v);
    if (v > 31)
      return 8'sd31;
    if (v < -32)
      return -8'sd32;
    return byte'(v);
  endfunction

  function automatic int noise();
    int unsigned r;
    r = draw() % 2000;
    if (r < noise_permille)
      return -1;
    if (r < 2 * noise_permille)
      return 1;
    return 0;
  endfunction

  function automatic void write_sample(int m);
    int a;
    int b;
    int third;
    while (sync_starts.size() > 0 && sync_starts[0] <= m) begin
      if (sync_starts[0] == m) begin
        gen_main = seed_main;
        gen_adj = seed_adj;
      end
      void'(sync_starts.pop_front());
    end
    track_main.push_back(prbs_step(gen_main));
    track_adj.push_back(prbs_step(gen_adj));

    a = 0;
    b = 0;
    for (int k = 0; k < 3; k++) begin
      if (m - k >= 0) begin
        a += resp_a_main[k] * symbol(track_main[m - k]) + resp_a_adj[k] * symbol(track_adj[m - k]);
        b += resp_b_adj[k] * symbol(track_adj[m - k]) + resp_b_main[k] * symbol(track_main[m - k]);
      end
    end

    // a media defect disturbs both readers alike, an offset reader B alone
    a += in_span(m, defect_from, defect_to, defect_level);
    b += in_span(m, defect_from, defect_to, defect_level);
    third = in_span(m, offset_from, offset_to, offset_level);
    if (third != 0)
      b += (draw() & 1) ? third : -third;

    sample_a.push_back(clip6(a + noise()));
    sample_b.push_back(clip6(b + noise()));
  endfunction

  // called by the macro model just before each rising edge of its clock
  function automatic void launch_pair(output logic [5:0] a0, output logic [5:0] a1,
                                      output logic [5:0] b0, output logic [5:0] b1);
    int m;
    pair_index++;
    m = 2 * pair_index;
    write_sample(m);
    write_sample(m + 1);
    a0 = sample_a[m][5:0];
    a1 = sample_a[m + 1][5:0];
    b0 = sample_b[m][5:0];
    b1 = sample_b[m + 1][5:0];
  endfunction

  function automatic int xa(int m);
    return (m < 0 || m >= sample_a.size()) ? 0 : int'(sample_a[m]);
  endfunction

  function automatic int xb(int m);
    return (m < 0 || m >= sample_b.size()) ? 0 : int'(sample_b[m]);
  endfunction

endpackage
