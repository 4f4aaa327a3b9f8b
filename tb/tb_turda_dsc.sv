`timescale 1ns/1ps

module tb_turda_dsc;
  import dsc_ref_pkg::*;
  import dsc_check_pkg::*;

  // ports
  logic        wresetn;
  logic        servo_wedge_start;
  logic [8:0]  servo_wedge_num;
  logic        servo_sector_sync;
  logic        servo_read_gate;
  wire         servo_clk;
  logic        hclk;
  logic        hresetn;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;
  wire [31:0]  evt_data;
  wire         evt_valid;
  logic        evt_ready;
  wire         evt_clk;
  logic        scan_clk;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire [7:0]   scan_out;

  turda_dsc dut (
    .wresetn           (wresetn),
    .servo_wedge_start (servo_wedge_start),
    .servo_wedge_num   (servo_wedge_num),
    .servo_sector_sync (servo_sector_sync),
    .servo_read_gate   (servo_read_gate),
    .servo_clk         (servo_clk),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .evt_data          (evt_data),
    .evt_valid         (evt_valid),
    .evt_ready         (evt_ready),
    .evt_clk           (evt_clk),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // the only slave on its bus, so its own ready comes back as HREADY
  assign ahb_hready = ahb_hreadyout;

  string          test_name;
  real            hclk_period = 2.5;
  dsc_bench_ref   m;
  servo_plan      plan;
  ahb_sequence    xs;

  int  evt_ready_pct;
  bit  fabric_reset;
  int  word_resets;
  int  gate_cycles;
  int  hclk_edges;
  real last_xfer_end_ns;
  bit  ahb_busy;
  int  ahb_request;
  int  ahb_served;
  int  ahb_transfers;
  bit [31:0] noise_state = 32'h3C6E_F372;

  initial begin
    hclk = 1'b0;
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  task automatic cycles(int n);
    repeat (n) @(posedge servo_clk);
  endtask

  task automatic hcycles(int n);
    repeat (n) @(posedge hclk);
  endtask

  // servo

  // steps the model with the inputs of cycle q, then drives those of cycle q + 1
  initial begin
    bit start;
    int wedge;
    bit sync;
    bit gate;
    servo_wedge_start = 1'b0;
    servo_wedge_num = '0;
    servo_sector_sync = 1'b0;
    servo_read_gate = 1'b0;
    wait (m != null && plan != null);
    forever begin
      @(posedge servo_clk);
      if (servo_read_gate)
        gate_cycles++;
      m.step(adc_feed_pkg::pair_index, servo_wedge_start, int'(servo_wedge_num), servo_sector_sync, servo_read_gate);
      #0.2;
      if (plan.size() > 0) begin
        plan.pop(start, wedge, sync, gate);
        servo_wedge_start = start;
        servo_wedge_num = 9'(wedge);
        servo_sector_sync = sync;
        servo_read_gate = gate;
        if (sync)
          adc_feed_pkg::note_sync(m.wq + 1, m.sync_offset());
      end else begin
        servo_wedge_start = 1'b0;
        servo_sector_sync = 1'b0;
        servo_read_gate = 1'b0;
      end
    end
  end

  function automatic void plan_wedge(int wedge, int total, int gate_len, int gates = 1, int gap = 20);
    plan.wedge(wedge, total, gate_len, gates, gap, m.sync_offset());
  endfunction

  task automatic plan_wait();
    while (plan.size() > 0)
      @(posedge servo_clk);
    cycles(2);
  endtask

  // returns the cycle that the next planned entry will drive
  task automatic plan_sync_point(output int first);
    plan_wait();
    @(posedge servo_clk);
    first = adc_feed_pkg::pair_index + 1;
  endtask

  task automatic wait_cycle(int q);
    while (adc_feed_pkg::pair_index < q)
      @(posedge servo_clk);
  endtask

  // events

  initial begin
    bit        was_valid;
    bit        was_ready;
    bit [31:0] was_data;
    bit [31:0] held_data;
    bit        pending;
    int        resets_then;
    bit [31:0] ready_state;
    ready_state = 32'h6A09_E667;
    evt_ready = 1'b0;
    pending = 0;
    resets_then = 0;
    held_data = 0;
    wait (m != null);
    forever begin
      @(posedge evt_clk);
      was_valid = (evt_valid === 1'b1);
      was_ready = (evt_ready === 1'b1);
      was_data = evt_data;
      if (!fabric_reset)
        m.check(evt_valid === 1'b0 || evt_valid === 1'b1, "evt_valid is unknown");
      // a word offered and not taken stays until it is taken
      if (pending && resets_then == adc_feed_pkg::en_falls + word_resets)
        m.check(was_valid && was_data == held_data,
                $sformatf("evt_valid fell or evt_data changed without a transfer (%h)", held_data));
      if (was_valid && was_ready)
        m.event_seen(was_data);
      pending = was_valid && !was_ready;
      held_data = was_data;
      resets_then = adc_feed_pkg::en_falls + word_resets;
      #0.2;
      ready_state ^= ready_state << 13;
      ready_state ^= ready_state >> 17;
      ready_state ^= ready_state << 5;
      evt_ready = (int'(ready_state % 100) < evt_ready_pct);
    end
  end

  // word reset as the gate watchers see it
  always @(wresetn)
    word_reset_pin = (wresetn === 1'b0);

  // macro enable

  // the word domain enters reset when the macro's enable pin falls
  initial begin
    int seen;
    seen = 0;
    forever begin
      @(posedge hclk);
      if (adc_feed_pkg::en_falls != seen) begin
        seen = adc_feed_pkg::en_falls;
        if (m != null)
          m.word_reset();
      end
    end
  end

  // AHB master

  // AHB-Lite leaves the address and control signals of an IDLE cycle, and HWDATA outside a write's data
  // phase, to the master; this one drives them with noise
  function automatic bit [31:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  function automatic void bus_idle();
    bit [31:0] bits;
    bits = noise();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = bits[15:0];
    ahb_hwrite = bits[16];
    ahb_hsize = bits[19:17];
  endfunction

  // the only driver of the bus; ahb_run hands it the sequence in xs, pipelined as AHB-Lite allows
  initial begin : ahb_server
    int next;
    int addr_phase;
    int data_phase;
    bit ready;
    bit resp;
    bit [31:0] rdata;
    bit err_first;
    ahb_request = 0;
    ahb_served = 0;
    forever begin
      wait (ahb_request != ahb_served);
      next = 0;
      addr_phase = -1;
      data_phase = -1;
      err_first = 0;
      // callers wake on word-clock edges; the first address goes out between fabric edges
      @(negedge hclk);
      while (next < xs.x.size() || addr_phase >= 0 || data_phase >= 0) begin
        if (addr_phase < 0 && next < xs.x.size() && !err_first) begin
          addr_phase = next;
          next++;
          ahb_hsel = 1'b1;
          ahb_haddr = xs.x[addr_phase].addr;
          ahb_htrans = xs.x[addr_phase].seq ? 2'b11 : 2'b10;
          ahb_hwrite = xs.x[addr_phase].write;
          ahb_hsize = xs.x[addr_phase].size;
        end else if (addr_phase < 0) begin
          bus_idle();
        end
        if (data_phase >= 0 && xs.x[data_phase].write)
          ahb_hwdata = xs.x[data_phase].wdata;
        else
          ahb_hwdata = noise();
        @(posedge hclk);
        ready = ahb_hreadyout;
        resp = ahb_hresp;
        rdata = ahb_hrdata;
        // hresetn ends the sequence; the master is reset with the slave
        if (hresetn !== 1'b1) begin
          #0.2;
          break;
        end
        if (data_phase >= 0) begin
          if (err_first) begin
            m.check(ready === 1'b1 && resp === 1'b1, $sformatf("%h: ERROR response not two cycles", xs.x[data_phase].addr));
            xs.x[data_phase].resp = ERROR;
            data_phase = -1;
            err_first = 0;
          end else if (ready === 1'b1) begin
            m.check(resp === 1'b0, $sformatf("%h: HRESP high in a one-cycle response", xs.x[data_phase].addr));
            xs.x[data_phase].resp = OKAY;
            xs.x[data_phase].rdata = rdata;
            data_phase = -1;
          end else if (resp === 1'b1) begin
            err_first = 1;
          end else begin
            m.check(resp === 1'b0 && ready === 1'b0, $sformatf("%h: unknown HREADYOUT or HRESP", xs.x[data_phase].addr));
            xs.x[data_phase].waits++;
            if (xs.x[data_phase].waits > 2000) begin
              m.fail($sformatf("%h: no response after 2000 cycles", xs.x[data_phase].addr));
              $display("BENCH FAIL");
              $finish;
            end
          end
        end else if (!fabric_reset) begin
          m.check(ready === 1'b1 && resp === 1'b0, $sformatf("idle data phase without a zero-wait OKAY (%b %b, next %h)",
                                                             ready, resp, xs.x[next > 0 ? next - 1 : 0].addr));
        end
        if (addr_phase >= 0 && ready === 1'b1 && data_phase < 0) begin
          data_phase = addr_phase;
          addr_phase = -1;
        end
        #0.2;
        // the transfer behind an error is cancelled in its first cycle
        if (err_first && addr_phase >= 0) begin
          xs.x[addr_phase].resp = -1;
          addr_phase = -1;
        end
      end
      bus_idle();
      ahb_hwdata = noise();
      ahb_transfers += xs.x.size();
      ahb_served = ahb_request;
    end
  end

  task automatic ahb_run();
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1;
    ahb_request++;
    wait (ahb_served == ahb_request);
    ahb_busy = 0;
  endtask

  always @(posedge hclk)
    if (ahb_busy)
      last_xfer_end_ns = $realtime;

  always @(posedge hclk)
    if (!ahb_busy) begin
      #0.2;
      if (!ahb_busy) begin
        bus_idle();
        ahb_hwdata = noise();
      end
    end

  task automatic ahb_write_raw(bit [15:0] addr, bit [31:0] data, output int resp, output int waits,
                               input bit [2:0] size = 3'd2);
    xs.clear();
    xs.add(1, addr, data, size);
    ahb_run();
    resp = xs.x[0].resp;
    waits = xs.x[0].waits;
  endtask

  task automatic ahb_read_raw(bit [15:0] addr, output bit [31:0] data, output int resp, output int waits,
                              input bit [2:0] size = 3'd2);
    xs.clear();
    xs.add(0, addr, 0, size);
    ahb_run();
    data = xs.x[0].rdata;
    resp = xs.x[0].resp;
    waits = xs.x[0].waits;
  endtask

  // checked accesses

  task automatic wr(bit [15:0] addr, bit [31:0] data, input int expect_resp = -1, input bit [2:0] size = 3'd2);
    int resp;
    int waits;
    int predicted;
    predicted = (expect_resp >= 0) ? expect_resp : m.predict_write(addr, data, size);
    ahb_write_raw(addr, data, resp, waits, size);
    m.write_done(addr, data, predicted, resp, waits);
  endtask

  task automatic rd(bit [15:0] addr, output bit [31:0] data, input int expect_resp = -1);
    int resp;
    int waits;
    ahb_read_raw(addr, data, resp, waits);
    m.read_done(addr, data, resp, waits, expect_resp);
  endtask

  task automatic rd_sized(bit [15:0] addr, bit [2:0] size);
    bit [31:0] data;
    int resp;
    int waits;
    ahb_read_raw(addr, data, resp, waits, size);
    m.check(resp == ERROR, $sformatf("read %h size %0d: %s, expected ERROR", addr, size, resp_name(resp)));
  endtask

  task automatic poll(bit [15:0] addr, bit [31:0] mask, bit [31:0] value, int limit = 400);
    bit [31:0] data;
    int resp;
    int waits;
    int n;
    n = 0;
    do begin
      ahb_read_raw(addr, data, resp, waits);
      n++;
      if (n > limit || resp != OKAY) begin
        m.fail($sformatf("poll %h: %s %h & %h never became %h", addr, resp_name(resp), data, mask, value));
        return;
      end
    end while ((data & mask) != value);
    m.polled(addr, data, resp);
  endtask

  // the fabric sees a reset through synchronizers, so a poll right after one could still read the old state
  task automatic wait_word_ready();
    hcycles(8);
    poll(A_STATUS, 32'h1, 32'h0);
  endtask

  task automatic wait_stopped();
    poll(A_STATUS, 32'h2, 32'h0);
    m.updates_done();
  endtask

  // stopped, with no coefficient write: the run and LMS clocks must not run
  task automatic quiet_gates(int n);
    scanner_quiet = 1;
    cycles(n);
    scanner_quiet = 0;
  endtask

  task automatic coef_write(int f, int k, int value);
    wr(coef_addr(f, k), 32'(value));
  endtask

  // a coefficient against the model, or against its trajectory while adapting
  task automatic coef_check(int f, int k, input int expect_resp = OKAY);
    bit [31:0] data;
    int resp;
    int waits;
    int start;
    start = m.wq;
    ahb_read_raw(coef_addr(f, k), data, resp, waits);
    m.coef_done(f, k, expect_resp, data, resp, waits, start);
  endtask

  task automatic coef_check_all();
    for (int f = 0; f < 4; f++)
      for (int k = 0; k < TAPS; k++)
        coef_check(f, k);
  endtask

  task automatic drop_check(ref int last_seen, input bit exact);
    bit [31:0] data;
    int resp;
    int waits;
    int start;
    start = m.wq;
    ahb_read_raw(A_EVT_DROP, data, resp, waits);
    m.drop_done(last_seen, exact, data, resp, waits, start);
  endtask

  task automatic drop_zero();
    int last;
    last = 0;
    drop_check(last, 1);
  endtask

  task automatic record_read(int group, int wedge, int word, input int expect_resp = OKAY);
    bit [31:0] data;
    int resp;
    int waits;
    int start;
    start = m.wq;
    ahb_read_raw(rec_addr(group, wedge, word), data, resp, waits);
    m.record_result(group, wedge, word, resp, data, start, m.wq, expect_resp, waits);
  endtask

  task automatic record_check(int group, int wedge);
    for (int word = 0; word < 8; word++)
      record_read(group, wedge, word);
  endtask

  task automatic burst_check(int group, int wedge, int first);
    int start;
    xs.clear();
    for (int i = 0; i < 4; i++)
      xs.add(0, rec_addr(group, wedge, first + i), 0, 3'd2, i != 0);
    start = m.wq;
    ahb_run();
    for (int i = 0; i < 4; i++)
      m.record_result(group, wedge, first + i, xs.x[i].resp, xs.x[i].rdata, start, m.wq, OKAY, xs.x[i].waits);
  endtask

  // reads back a record whose update a reset may have cut, and takes it as the model's
  task automatic record_adopt(int group, int wedge);
    bit [255:0] value;
    bit [31:0] data;
    int resp;
    int waits;
    for (int word = 0; word < 8; word++) begin
      ahb_read_raw(rec_addr(group, wedge, word), data, resp, waits);
      m.check(resp == OKAY, $sformatf("reading back record %0d/%0d word %0d: %s", group, wedge, word, resp_name(resp)));
      value[32 * word +: 32] = data;
    end
    m.record_adopted(group, wedge, value);
  endtask

  task automatic adopt_unknown();
    for (int g = 0; g < 2; g++)
      for (int w = 0; w < WEDGES; w++)
        if (m.mem_unknown[g][w])
          record_adopt(g, w);
  endtask

  // sequences

  task automatic word_reset_pulse(real ns);
    wresetn = 1'b0;
    word_resets++;
    m.word_reset();
    #(ns);
    wresetn = 1'b1;
  endtask

  task automatic clear_all();
    wr(A_CTRL, {23'd0, 1'b1, 6'd0, m.r_adapt, 1'b0});
    poll(A_CTRL, 32'h100, 32'h0, 1000);
  endtask

  // targets match the channel's responses, in quarter steps
  task automatic program_settings(int mu = 8, int t_cross = 20000, int t_main = 20000, int t_adj = 20000,
                                  int n_offset = 2);
    wr(A_EQ_CFG, 32'h0000_0200 | 32'(mu));
    wr(A_SYNC_OFFSET, 32'd5);
    wr(A_SEED_MAIN, 32'h1234_5678);
    wr(A_SEED_ADJ, 32'h0BAD_F00D);
    wr(A_TGT_MM, {8'd0, 8'd4, 8'd12, 8'd20});
    wr(A_TGT_MA, {8'd0, 8'd0, 8'd4, 8'd4});
    wr(A_TGT_AA, {8'd0, 8'd4, 8'd12, 8'd16});
    wr(A_TGT_AM, {8'd0, 8'd0, 8'd4, 8'd8});
    wr(A_T_CROSS, 32'(t_cross));
    wr(A_T_MAIN, 32'(t_main));
    wr(A_T_ADJ, 32'(t_adj));
    wr(A_N_OFFSET, 32'(n_offset));
    adc_feed_pkg::seed_main = m.r_set[A_SEED_MAIN][30:0];
    adc_feed_pkg::seed_adj = m.r_set[A_SEED_ADJ][30:0];
  endtask

  // starting coefficients some way off the channel's inverse
  task automatic program_coefs(int spread = 10);
    int value;
    for (int f = 0; f < 4; f++)
      for (int k = 0; k < TAPS; k++) begin
        value = m.pick(-spread, spread);
        if (k == 0 && f == 0)
          value += 52;
        if (k == 0 && f == 3)
          value += 50;
        coef_write(f, k, value * 1024 + m.pick(0, 1023));
      end
  endtask

  task automatic run_start(bit adapt);
    wr(A_CTRL, {30'd0, adapt, 1'b1});
    poll(A_STATUS, 32'h2, 32'h2);
  endtask

  task automatic run_stop();
    plan_wait();
    cycles(8);
    wr(A_CTRL, {30'd0, m.r_adapt, 1'b0});
    wait_stopped();
    quiet_gates(24);
  endtask

  // hreadyout stays low for the three edges of the fabric reset
  task automatic hresetn_release_check();
    int low;
    low = 0;
    while (ahb_hreadyout !== 1'b1 && low < 20) begin
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1)
        low++;
    end
    m.check(low >= 3 && low < 20, $sformatf("hreadyout low for %0d edges after hresetn rose", low));
    fabric_reset = 0;
  endtask

  task automatic bring_up();
    wresetn = 1'b0;
    hresetn = 1'b0;
    hcycles(4);
    adc_feed_pkg::check_pins = 1;
    hcycles(2);
    #0.3;
    hresetn = 1'b1;
    hresetn_release_check();
    wresetn = 1'b1;
    wr(A_ADC_CTRL, 32'h1);
    wr(A_ADC_CFG, 32'h5A);
    wait_word_ready();
    gate_watch_on = 1;
    wr(A_STATUS, 32'h8);
    clear_all();
  endtask

  // idle bus: zero-wait OKAY outside the fabric reset, hreadyout low in it
  always @(posedge hclk) begin
    hclk_edges++;
    if (m != null) begin
      if (!ahb_busy && hresetn === 1'b1 && !fabric_reset)
        m.check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, $sformatf("idle bus without a zero-wait OKAY (%b %b)",
                                                                        ahb_hreadyout, ahb_hresp));
      if (hresetn === 1'b0 && fabric_reset && hclk_edges > 2)
        m.check(ahb_hreadyout === 1'b0, "hreadyout high while hresetn is low");
    end
  end

  real trace_from;
  real trace_to;

  always @(posedge hclk)
    if ($realtime >= trace_from && $realtime <= trace_to)
      $display("%0.1f hsel %b trans %b addr %h write %b wdata %h | ready %b resp %b rdata %h | busy %b",
               $realtime, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hwdata, ahb_hreadyout, ahb_hresp,
               ahb_hrdata, ahb_busy);

  // runs

  int classify_wedges[5] = '{7, 8, 9, 10, 7};

  // taps of MM, MA, AA and AM, near the channel's responses
  int first_taps[4][3] = '{'{21, 10, 3}, '{5, -3, 1}, '{17, 13, 2}, '{9, 6, -1}};
  bit [5:0] target_taps[4][3];

  task automatic test_workload();
    int wedges;
    int gate_total;
    longint windows_rec;
    int defects;
    int offsets;
    real figure;
    wedges = 2;
    program_settings(8, 20000, 20000, 20000, 2);
    program_coefs();
    coef_check_all();
    evt_ready_pct = 70;
    for (int i = 0; i < 40; i++) begin
      adc_feed_pkg::add_defect(m.wq + 600 + 700 * i + m.pick(0, 300), m.pick(150, 400), m.pick(5, 8));
      adc_feed_pkg::add_offset(m.wq + 900 + 700 * i + m.pick(0, 300), m.pick(300, 700), m.pick(5, 8));
    end
    run_start(1);
    gate_cycles = 0;
    for (int w = 0; w < wedges; w++)
      plan_wedge(100 + 37 * w, 0, 128 * 128);
    plan.idle(40);
    gate_total = 0;
    plan_wait();
    gate_total = gate_cycles;
    run_stop();
    coef_check_all();
    windows_rec = 0;
    defects = 0;
    offsets = 0;
    for (int w = 0; w < wedges; w++) begin
      record_check(STAT, 100 + 37 * w);
      record_check(DMAP, 100 + 37 * w);
      record_read(STAT, 100 + 37 * w, 7);
      windows_rec += m.last_rdata[7:0];
      defects += m.last_rdata[15:8];
      offsets += m.last_rdata[23:16];
    end
    m.check(defects > 0 && offsets > 0 && defects + offsets < windows_rec,
            $sformatf("workload windows not of all three codes: %0d defect, %0d offset of %0d", defects, offsets,
                      windows_rec));
    cycles(64);
    m.check(m.exp_event.size() == 0, $sformatf("%0d events not delivered", m.exp_event.size()));
    figure = (gate_total > 0) ? (256.0 * windows_rec) / gate_total : 0.0;
    $display("workload: %0d windows classified in %0d read-gate cycles, %0d media defect, %0d reader offset, %0d events seen",
             windows_rec, gate_total, defects, offsets, m.events_seen);
    $display("FIGURE samples_per_cycle %0.3f", figure);
    m.check(figure > 1.999 && figure < 2.001, $sformatf("samples per cycle %0.3f, expected 2", figure));
  endtask

  task automatic test_regs();
    bit [31:0] data;
    bit [15:0] settings_list[13];
    settings_list = '{A_EQ_CFG, A_SYNC_OFFSET, A_SEED_MAIN, A_SEED_ADJ, A_TGT_MM, A_TGT_MA, A_TGT_AA,
                      A_TGT_AM, A_T_CROSS, A_T_MAIN, A_T_ADJ, A_N_OFFSET, A_ADC_CFG};

    // reset values of every register
    for (int a = 0; a <= 16'h44; a += 4)
      if (a != A_EVT_DROP)
        rd(16'(a), data);
    drop_zero();

    // every writable bit, and the unlisted ones
    foreach (settings_list[i]) begin
      wr(settings_list[i], 32'hFFFF_FFFF);
      rd(settings_list[i], data);
      wr(settings_list[i], 32'h0000_0000);
      rd(settings_list[i], data);
      wr(settings_list[i], m.draw());
      rd(settings_list[i], data);
    end
    wr(A_ID, 32'h1234_5678);
    rd(A_ID, data);

    // unlisted offsets, sizes, alignment and the holes of the map
    for (int a = 16'h48; a < 16'h100; a += 4) begin
      wr(16'(a), 32'hFFFF_FFFF, ERROR);
      rd(16'(a), data, ERROR);
    end
    wr(A_SYNC_OFFSET, 32'h3, ERROR, 3'd1);
    wr(A_SYNC_OFFSET, 32'h3, ERROR, 3'd0);
    rd_sized(A_SYNC_OFFSET, 3'd1);
    rd_sized(A_SYNC_OFFSET, 3'd3);
    wr(A_SYNC_OFFSET + 16'h2, 32'h3, ERROR);
    rd(A_SYNC_OFFSET + 16'h1, data, ERROR);
    rd(A_SYNC_OFFSET, data);
    for (int i = 0; i < 24; i++) begin
      bit [15:0] a;
      a = 16'h0200 + 16'(m.pick(0, 16'h3DFF) & ~3);
      rd(a, data, ERROR);
      a = 16'hC000 + 16'(m.pick(0, 16'h3FFF) & ~3);
      rd(a, data, ERROR);
      wr(a, 32'h1, ERROR);
    end
    wr(rec_addr(STAT, 3, 0), 32'h1, ERROR);
    wr(rec_addr(DMAP, 3, 5), 32'h1, ERROR);
    rd_sized(rec_addr(STAT, 3, 0), 3'd1);
    rd_sized(coef_addr(1, 2), 3'd0);

    // coefficients: every tap, sign extension, taps past the last
    for (int f = 0; f < 4; f++)
      for (int k = 0; k < TAPS; k++)
        coef_write(f, k, (f * 16 + k) * 4099 - 120000);
    coef_write(2, 5, 32'hFFFC_0000);
    coef_write(3, 7, 32'h0001_FFFF);
    coef_write(0, 1, 32'h7FFE_0001);
    coef_check_all();
    for (int f = 0; f < 4; f++)
      for (int k = TAPS; k < 16; k++) begin
        wr(coef_addr(f, k), 32'h1, ERROR);
        coef_check(f, k, ERROR);
      end

    // STATUS: WRESET_SEEN set by a word reset, cleared by writing 1, the rest read only
    word_reset_pulse(3.0);
    wait_word_ready();
    rd(A_STATUS, data);
    m.check(data[3] == 1'b1, "WRESET_SEEN not set by a word reset");
    wr(A_STATUS, 32'h0000_0007);
    rd(A_STATUS, data);
    m.check(data[3] == 1'b1, "WRESET_SEEN cleared by writing 0");
    wr(A_STATUS, 32'h0000_0008);
    rd(A_STATUS, data);
    m.check(data[3] == 1'b0, "WRESET_SEEN not cleared by writing 1");
    coef_check_all();

    // run rules: settings, CTRL and coefficients while running
    program_settings();
    run_start(0);
    foreach (settings_list[i])
      if (settings_list[i] != A_ADC_CFG)
        wr(settings_list[i], 32'h0, ERROR);
    wr(coef_addr(0, 0), 32'h1, ERROR);
    wr(A_CTRL, 32'h0000_0103, ERROR);
    wr(A_CTRL, 32'h0000_0003, ERROR);
    wr(A_CTRL, 32'h0000_0101, ERROR);
    wr(A_ADC_CFG, 32'h0000_0033);
    rd(A_ADC_CFG, data);
    coef_check(1, 1);
    rd(A_CTRL, data);

    // stop, then RUN again while the run is still ending
    wr(A_CTRL, 32'h0000_0000);
    wr(A_CTRL, 32'h0000_0001, ERROR);
    wait_stopped();
    rd(A_CTRL, data);
    foreach (settings_list[i]) begin
      wr(settings_list[i], m.draw());
      rd(settings_list[i], data);
    end

    // RUN and CLEAR together, and either while the word domain is in reset
    wr(A_CTRL, 32'h0000_0101, ERROR);
    wresetn = 1'b0;
    word_resets++;
    m.word_reset();
    poll(A_STATUS, 32'h1, 32'h1);
    wr(A_CTRL, 32'h0000_0001, ERROR);
    wr(A_CTRL, 32'h0000_0100, ERROR);
    coef_check(0, 0, ERROR);
    wr(coef_addr(0, 0), 32'h1, ERROR);
    rd(A_EVT_DROP, data, ERROR);
    record_read(STAT, 9, 0, ERROR);
    record_read(DMAP, 9, 3, ERROR);
    wr(A_EQ_CFG, 32'h0000_0105);
    rd(A_EQ_CFG, data);
    wresetn = 1'b1;
    wait_word_ready();
    coef_check_all();
    record_check(STAT, 9);
  endtask

  // R1 and R10: programmed coefficients hold at run start, then follow the model cycle by cycle
  task automatic test_adapt();
    bit [31:0] data;
    program_settings(9);
    for (int pass = 0; pass < 3; pass++) begin
      word_reset_pulse(m.pick(1, 5) * 1.0);
      wait_word_ready();
      coef_check_all();
      program_coefs(pass == 0 ? 4 : 12);
      coef_check_all();
      for (int i = 0; i < 4; i++)
        adc_feed_pkg::add_defect(m.wq + 400 + 900 * i, 200, 6);
      run_start(pass != 1);
      // before the first measured cycle every coefficient is the programmed one
      for (int i = 0; i < 3; i++)
        coef_check(m.pick(0, 3), m.pick(0, TAPS - 1));
      plan_wedge(200 + pass, 0, 128 * 9, 3, 30);
      fork
        plan_wait();
        begin
          cycles(300);
          for (int i = 0; i < 12; i++)
            coef_check(m.pick(0, 3), m.pick(0, TAPS - 1));
        end
      join
      run_stop();
      coef_check_all();
      record_check(STAT, 200 + pass);
      record_check(DMAP, 200 + pass);
    end
    m.check(m.exp_event.size() == 0, $sformatf("%0d events not delivered", m.exp_event.size()));
  endtask

  // windows, wedges, the offset run count, the 128-window limit, events and drops
  task automatic test_classify();
    int first;
    int last_seen;
    bit [31:0] data;
    program_settings(8, 20000, 20000, 20000, 0);
    program_coefs(3);
    evt_ready_pct = 50;
    for (int i = 0; i < 30; i++) begin
      adc_feed_pkg::add_defect(m.wq + 500 + 800 * i + m.pick(0, 200), m.pick(100, 300), m.pick(4, 8));
      adc_feed_pkg::add_offset(m.wq + 800 + 800 * i + m.pick(0, 200), m.pick(200, 600), m.pick(4, 8));
    end
    run_start(1);
    // windows cut by the read gate, wedges cut by the next wedge start, and gates past 128 windows
    plan_wedge(7, 0, 300, 4, 9);
    plan_wedge(8, 0, 128 * 3 + 50, 2, 1);
    plan_wedge(7, 0, 128 * 2 + 10, 1);
    plan_wedge(9, 64, 0);
    plan_wedge(10, 0, 128 * 6, 1);
    plan_wait();
    run_stop();
    foreach (classify_wedges[i]) begin
      record_check(STAT, classify_wedges[i]);
      record_check(DMAP, classify_wedges[i]);
    end
    coef_check_all();

    // the 128-window limit of a wedge
    wr(A_N_OFFSET, 32'd3);
    wr(A_T_ADJ, 32'd3000);
    run_start(0);
    plan_wedge(11, 0, 128 * 130, 1);
    plan_wait();
    run_stop();
    record_check(STAT, 11);
    record_check(DMAP, 11);
    cycles(64);
    m.check(m.exp_event.size() == 0, $sformatf("%0d events not delivered", m.exp_event.size()));

    // clipped samples through the largest taps: both errors saturate and the event metric reaches its limit
    for (int f = 0; f < 4; f++)
      for (int k = 0; k < TAPS; k++)
        coef_write(f, k, (k == 0 && (f == 0 || f == 3)) ? 127 * 1024 : 0);
    run_start(0);
    plan_sync_point(first);
    adc_feed_pkg::add_defect(first + 12, 128 * 2, -60);
    adc_feed_pkg::add_defect(first + 12 + 128 * 2, 128 * 3, 60);
    plan_wedge(12, 0, 128 * 5, 1);
    plan_wait();
    run_stop();
    record_check(STAT, 12);
    record_check(DMAP, 12);
    cycles(64);
    m.check(m.metric_limits > 0, "no event metric at its limit");
    m.check(m.exp_event.size() == 0, $sformatf("%0d events not delivered", m.exp_event.size()));

    // every window posts an event with the stream stalled: eight wait, the rest are dropped and counted
    evt_ready_pct = 0;
    cycles(8);
    wr(A_T_CROSS, 0);
    wr(A_T_MAIN, 0);
    wr(A_T_ADJ, 0);
    wr(A_N_OFFSET, 1);
    run_start(0);
    for (int w = 0; w < 3; w++)
      plan_wedge(300 + w, 0, 128 * 128);
    last_seen = 0;
    while (plan.size() > 0)
      drop_check(last_seen, 0);
    run_stop();
    cycles(64);
    drop_check(last_seen, 1);
    m.check(m.drops > 256, $sformatf("only %0d events dropped", m.drops));
    m.check(m.exp_event.size() == 8, $sformatf("%0d events held, expected 8", m.exp_event.size()));
    evt_ready_pct = 100;
    cycles(64);
    m.check(m.exp_event.size() == 0, $sformatf("%0d held events not delivered", m.exp_event.size()));
    drop_check(last_seen, 1);
    for (int w = 0; w < 3; w++)
      record_check(STAT, 300 + w);

    // targets of all four groups: every tap bit at 0 and at 1 (a pass, then its complement), both signs,
    // even and odd sync offsets, each checked through the exact window sums of its records
    program_coefs(3);
    for (int pass = 0; pass < 4; pass++) begin
      int offsets[4] = '{4, 5, 0, 3};
      bit [15:0] groups[4] = '{A_TGT_MM, A_TGT_MA, A_TGT_AA, A_TGT_AM};
      program_settings();
      wr(A_SYNC_OFFSET, 32'(offsets[pass]));
      for (int g = 0; g < 4; g++) begin
        for (int k = 0; k < 3; k++) begin
          if (pass == 0)
            target_taps[g][k] = 6'(first_taps[g][k]);
          else if (pass == 2)
            target_taps[g][k] = 6'(m.pick(-32, 31));
          else
            target_taps[g][k] = ~target_taps[g][k];
        end
        wr(groups[g], {10'd0, target_taps[g][2], 2'd0, target_taps[g][1], 2'd0, target_taps[g][0]});
      end
      run_start(0);
      plan_wedge(310 + pass, 0, 128 * 3, 1);
      plan_wait();
      run_stop();
      record_check(STAT, 310 + pass);
      record_check(DMAP, 310 + pass);
    end
    cycles(64);
    m.check(m.exp_event.size() == 0, $sformatf("%0d events not delivered", m.exp_event.size()));
  endtask

  // R3: record reads around wedge-end updates, out of order and in bursts; the held-record tag across resets
  task automatic test_records();
    int first;
    int wedge_end;
    program_settings(8, 20000, 20000, 20000, 2);
    program_coefs(3);
    evt_ready_pct = 80;
    for (int i = 0; i < 60; i++)
      adc_feed_pkg::add_defect(m.wq + 300 + 500 * i, 130, 7);
    run_start(1);

    // a whole record read started at each offset from the cycle whose wedge start ends the wedge
    for (int offset = -4; offset <= 24; offset++) begin
      int wedge;
      wedge = 20 + (offset + 4);
      plan_sync_point(first);
      plan_wedge(wedge, 0, 128);
      wedge_end = first + plan.size();
      plan_wedge(wedge + 100, 128 + 60, 128);
      wait_cycle(wedge_end + offset);
      for (int word = 0; word < 8; word++)
        record_read(STAT, wedge, word);
      for (int word = 0; word < 8; word++)
        record_read(DMAP, wedge, word);
    end

    // a held record outlasts the scanner's own reads for the update of another wedge
    plan_sync_point(first);
    record_read(STAT, 20, 0);
    plan_wedge(130, 0, 128);
    plan_wedge(131, 128 + 60, 128);
    plan_wait();
    m.check(m.hold_valid && m.hold_group == STAT && m.hold_wedge == 20, "statistics wedge 20 not held");
    for (int word = 1; word < 8; word++)
      record_read(STAT, 20, word);
    run_stop();

    // out of order across wedges and groups
    for (int i = 0; i < 40; i++) begin
      int group;
      int wedge;
      group = m.pick(0, 1);
      wedge = (i % 3 == 0) ? m.pick(0, 511) : 20 + m.pick(0, 28);
      record_read(group, wedge, m.pick(0, 7));
    end
    record_read(STAT, 37, 0);
    record_read(STAT, 120, 5);
    record_read(DMAP, 120, 5);
    record_read(STAT, 120, 6);
    record_read(STAT, 37, 2);

    // INCR4 from word 4, with and without the tag matching
    burst_check(STAT, 21, 4);
    burst_check(STAT, 21, 4);
    burst_check(DMAP, 22, 4);
    record_read(DMAP, 22, 0);
    burst_check(DMAP, 22, 0);
    burst_check(STAT, 23, 4);

    // a refill cut by a word reset leaves no valid tag behind
    for (int at = 0; at < 12; at++) begin
      record_read(STAT, 25, 0);
      fork
        record_read(STAT, 29, 0, EITHER);
        begin
          hcycles(2 + at);
          word_reset_pulse(1.0 + (at % 3));
        end
      join
      wait_word_ready();
      record_read(STAT, 25, 1);
      record_read(STAT, 29, 4);
      record_read(STAT, 29, 7);
      record_read(STAT, 25, 6);
    end
    record_read(DMAP, 26, 0);
    fork
      record_read(DMAP, 28, 0, EITHER);
      begin
        hcycles(6);
        word_reset_pulse(2.0);
      end
    join
    wait_word_ready();
    record_read(DMAP, 28, 5);
    record_read(DMAP, 26, 3);
  endtask

  // R2: word resets at every phase of an access; a run cut by a reset stays stopped
  task automatic test_wreset();
    bit [31:0] data;
    int resp;
    int waits;
    int widths[3] = '{1, 2, 5};
    program_settings();
    foreach (widths[w]) begin
      for (int at = 0; at < 32; at++) begin
        int width;
        int value;
        real t_reset;
        bit in_flight;
        width = widths[w];
        value = m.pick(1, 100000);
        // the access, and a pulse that starts at/2 fabric cycles after it
        fork
          ahb_write_raw(coef_addr(at % 4, at % TAPS), 32'(value), resp, waits);
          begin
            #(0.2 + at * hclk_period / 2.0);
            t_reset = $realtime;
            word_reset_pulse(width * 1.0);
          end
        join
        // an access in flight when the reset came ends with ERROR; the fabric learns of the reset through a
        // two-flop synchronizer, a flag and the response register, so a response within four fabric edges may be OKAY
        in_flight = t_reset < last_xfer_end_ns - 4.0 * hclk_period;
        if (in_flight)
          m.check(resp == ERROR, $sformatf("coefficient write with a %0d ns reset %0d half cycles in: %s, response %0.1f ns after the reset",
                                           width, at, resp_name(resp), last_xfer_end_ns - t_reset));
        // an access in the first cycle after the pulse
        ahb_write_raw(coef_addr(3, 1), 32'h0000_2222, resp, waits);
        if (resp == OKAY)
          m.scan.set_coef(3, 1, 32'h2222);
        wait_word_ready();
        coef_check(at % 4, at % TAPS);
        coef_check(3, 1);
        ahb_read_raw(A_EVT_DROP, data, resp, waits);
        m.check(resp == OKAY && data == 0, $sformatf("EVT_DROP after a reset: %s %h", resp_name(resp), data));
      end
    end

    // a read in flight returns no stale data
    for (int at = 0; at < 16; at++) begin
      coef_write(1, 3, 5000 + at);
      fork
        begin
          ahb_read_raw(coef_addr(1, 3), data, resp, waits);
        end
        begin
          #(0.2 + at * hclk_period / 2.0);
          word_reset_pulse(2.0);
        end
      join
      if (resp == OKAY)
        m.check(data == 5000 + at || data == 0, $sformatf("coefficient read across a reset: %h", data));
      ahb_read_raw(coef_addr(1, 3), data, resp, waits);
      m.check(resp == ERROR || data == 0, $sformatf("coefficient read just after a reset: %s %h", resp_name(resp), data));
      wait_word_ready();
      coef_check(1, 3);
    end

    // a reset in a run clears RUN, and the scanner stays idle after it
    program_coefs(3);
    evt_ready_pct = 100;
    for (int i = 0; i < 3; i++)
      adc_feed_pkg::add_defect(m.wq + 300 + 500 * i, 200, 7);
    wr(A_T_CROSS, 1000);
    wr(A_T_MAIN, 1000);
    run_start(1);
    plan_wedge(40, 0, 128 * 4, 1);
    plan_wait();
    plan_wedge(41, 0, 128 * 2, 1);
    cycles(100);
    word_reset_pulse(2.0);
    plan_wait();
    wait_word_ready();
    rd(A_CTRL, data);
    rd(A_STATUS, data);
    m.check(data[1] == 0, "scanner running after a word reset");
    // wedge starts and read gates after the reset change nothing
    plan_wedge(42, 0, 128 * 3, 1);
    plan_wedge(43, 64, 0);
    plan_wait();
    rd(A_STATUS, data);
    adopt_unknown();
    record_check(STAT, 40);
    record_check(DMAP, 40);
    record_check(STAT, 41);
    record_check(STAT, 42);
    record_check(DMAP, 42);
    coef_check_all();
    wr(A_EQ_CFG, 32'h0000_0208);

    // a new run measures nothing before its first sector sync, then works as usual
    program_coefs(3);
    run_start(1);
    plan.push(1, 45, 0, 0);
    plan.idle(12);
    repeat (128 * 2)
      plan.push(0, 0, 0, 1);
    plan.idle(20);
    plan_wedge(44, 0, 128 * 3, 1);
    plan_wait();
    run_stop();
    record_check(STAT, 44);
    record_check(DMAP, 44);
    record_check(STAT, 45);
    record_check(DMAP, 45);
    record_read(STAT, 45, 0);
    m.check(m.last_rdata == 32'h0000_0001,
            $sformatf("wedge 45 without a sector sync: word 0 %h, expected one pass and no window", m.last_rdata));
    // the pass cut by the reset is lost, and no later wedge start ends it
    record_check(STAT, 41);
    coef_check_all();
    cycles(64);
    m.check(m.exp_event.size() == 0, $sformatf("%0d events not delivered", m.exp_event.size()));
  endtask

  // R2: a second word reset at every phase of the first one's reset handshake and of the accesses after it,
  // with coefficient writes presented back to back from the first fabric cycle after the first reset
  task automatic test_handshake();
    int widths[3] = '{1, 2, 5};
    program_settings();
    for (int step = 0; step < 96; step++) begin
      real second_start;
      real second_end;
      int okay_after;
      int n;
      hcycles(1);
      #(0.3 + 0.37 * (step % 7));
      word_reset_pulse(1.0 + (step % 2));
      second_start = $realtime + 0.5 + step;
      second_end = -1.0;
      okay_after = 0;
      n = 0;
      fork
        begin
          #(second_start - $realtime);
          word_reset_pulse(widths[step % 3] * 1.0);
          second_end = $realtime;
        end
        while (okay_after < 2) begin
          bit [31:0] value;
          int resp;
          int waits;
          real t_start;
          real t_end;
          value = 32'(1000 * step + n + 1);
          t_start = $realtime;
          ahb_write_raw(coef_addr(n / TAPS, n % TAPS), value, resp, waits);
          t_end = $realtime;
          if (t_end < second_start) begin
            if (resp == OKAY)
              m.scan.set_coef(n / TAPS, n % TAPS, value);
          end else if (t_start < second_start) begin
            // in flight: OKAY only just after the reset asserted, and the reset then clears the write
            if (resp == OKAY)
              m.check(last_xfer_end_ns - second_start <= 4.0 * hclk_period,
                      $sformatf("write %0d ended OKAY %0.1f ns after a second reset %0.1f ns into the first one's handshake",
                                n, last_xfer_end_ns - second_start, 0.5 + step));
          end else if (resp == OKAY) begin
            m.scan.set_coef(n / TAPS, n % TAPS, value);
            if (second_end >= 0.0 && t_start >= second_end)
              okay_after++;
          end
          n++;
          if (n >= 4 * TAPS) begin
            m.fail($sformatf("no two OKAY writes after a second reset %0d ns into the handshake", step));
            break;
          end
        end
      join
      // each write went to its own coefficient, so a write that ended with ERROR and still landed shows
      wait_word_ready();
      for (int i = 0; i < n; i++)
        coef_check(i / TAPS, i % TAPS);
    end

    // word-state accesses back to back, each request raised while the last acknowledge may still be high
    for (int i = 0; i < 8; i++) begin
      int k;
      bit [31:0] first;
      bit [31:0] second;
      k = i % TAPS;
      first = 32'(m.pick(-131072, 131071)) & 32'h0003_FFFF;
      second = 32'(m.pick(-131072, 131071)) & 32'h0003_FFFF;
      xs.clear();
      xs.add(1, coef_addr(1, k), first);
      xs.add(0, coef_addr(1, k));
      xs.add(1, coef_addr(1, k), second);
      xs.add(0, coef_addr(1, k));
      xs.add(0, A_EVT_DROP);
      ahb_run();
      for (int j = 0; j < 5; j++)
        m.check(xs.x[j].resp == OKAY, $sformatf("back-to-back access %0d of %0d: %s", j, i, resp_name(xs.x[j].resp)));
      m.check(xs.x[1].rdata == {{14{first[17]}}, first[17:0]} && xs.x[3].rdata == {{14{second[17]}}, second[17:0]},
              $sformatf("back-to-back coefficient reads %h and %h, written %h and %h", xs.x[1].rdata, xs.x[3].rdata,
                        first, second));
      m.check(xs.x[4].rdata == 0, $sformatf("EVT_DROP %h after back-to-back accesses", xs.x[4].rdata));
      m.scan.set_coef(1, k, $signed(second[17:0]));
    end
    coef_check_all();
  endtask

  // hresetn alone in mid-traffic, then a write in the first cycle
  task automatic test_hreset();
    bit [31:0] data;
    program_settings();
    program_coefs(3);
    evt_ready_pct = 60;
    for (int i = 0; i < 12; i++)
      adc_feed_pkg::add_defect(m.wq + 300 + 400 * i, 150, 7);
    wr(A_T_CROSS, 1000);
    wr(A_T_MAIN, 1000);
    for (int round = 0; round < 3; round++) begin
      run_start(1);
      plan_wedge(50 + round, 0, 128 * 6, 1);
      cycles(300 + 97 * round);
      fork
        begin
          if (round != 2)
            record_read(STAT, 5, 0, EITHER);
        end
        begin
          hcycles(3 + round);
          #0.4;
          hresetn = 1'b0;
          fabric_reset = 1;
          m.regs_default();
        end
      join
      hcycles(4);
      m.check(ahb_hreadyout === 1'b0, "hreadyout high in hresetn");
      m.check(evt_valid === 1'b0, "evt_valid high after hresetn stopped the macro");
      m.check(adc_feed_pkg::en_pin == 0, "macro still enabled in hresetn");
      #(0.3);
      hresetn = 1'b1;
      // the first transfer is presented at once and goes in when hreadyout rises
      xs.clear();
      xs.add(1, A_ADC_CTRL, 32'h1);
      xs.add(0, A_ADC_CTRL);
      xs.add(0, A_CTRL);
      xs.add(0, A_EQ_CFG);
      fork
        hresetn_release_check();
        ahb_run();
      join
      m.check(xs.x[0].resp == OKAY, $sformatf("write after hresetn: %s", resp_name(xs.x[0].resp)));
      m.check(xs.x[1].resp == OKAY && xs.x[1].rdata == 1, $sformatf("ADC_CTRL after the first write %h", xs.x[1].rdata));
      m.check(xs.x[2].resp == OKAY && xs.x[2].rdata == 0, $sformatf("CTRL after hresetn %h", xs.x[2].rdata));
      m.check(xs.x[3].resp == OKAY && xs.x[3].rdata == 32'h208, $sformatf("EQ_CFG after hresetn %h", xs.x[3].rdata));
      m.r_en = 1;
      m.w_reset_known = 0;
      m.w_seen_known = 0;
      m.w_running_known = 0;
      plan_wait();
      wait_word_ready();
      wr(A_ADC_CFG, 32'h0000_00C3);
      coef_check_all();
      drop_zero();
      adopt_unknown();
      record_check(STAT, 49 + round);
      program_settings();
      program_coefs(3);
      wr(A_T_CROSS, 1000);
      wr(A_T_MAIN, 1000);
    end
    run_start(1);
    plan_wedge(60, 0, 128 * 4, 1);
    plan_wait();
    run_stop();
    record_check(STAT, 60);
    record_check(DMAP, 60);
    coef_check_all();
    cycles(64);
    m.check(m.exp_event.size() == 0, $sformatf("%0d events not delivered", m.exp_event.size()));
  endtask

  // R4: macro disabled in mid-traffic, configuration pins static, then a new scan
  task automatic test_disable();
    bit [31:0] data;
    program_settings();
    program_coefs(3);
    evt_ready_pct = 60;
    wr(A_T_CROSS, 1000);
    wr(A_T_MAIN, 1000);
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 4; i++)
        adc_feed_pkg::add_defect(m.wq + 300 + 400 * i, 150, 7);
      wr(A_ADC_CFG, 32'(8'hA5 ^ round));
      run_start(1);
      plan_wedge(70 + round, 0, 128 * 6, 1);
      cycles(200 + 131 * round);
      wr(A_ADC_CTRL, 32'h0);
      // the word domain is in reset while the macro is off; the configuration may still be written
      poll(A_STATUS, 32'h1, 32'h1);
      wr(A_ADC_CFG, 32'(8'h3C + round));
      rd(A_ADC_CFG, data);
      coef_check(0, 0, ERROR);
      rd(A_CTRL, data);
      hcycles(40);
      m.check(adc_feed_pkg::en_pin == 0, "macro enabled after ADC_CTRL.EN was cleared");
      adc_feed_pkg::start_cycles = 1 + 21 * round;
      wr(A_ADC_CTRL, 32'h1);
      plan_wait();
      wait_word_ready();
      rd(A_STATUS, data);
      // RUN was cleared with the macro, so wedges after it leave their records and maps alone
      plan_wedge(100 + round, 0, 128 * 3, 1);
      plan_wait();
      record_check(STAT, 100 + round);
      record_check(DMAP, 100 + round);
      coef_check_all();
      drop_zero();
      adopt_unknown();
      program_coefs(3);
    end
    adc_feed_pkg::start_cycles = 64;
    wr(A_ADC_CTRL, 32'h0);
    wr(A_ADC_CTRL, 32'h1);
    wr(A_ADC_CFG, 32'h0000_0011);
    wait_word_ready();
    program_coefs(3);
    run_start(1);
    plan_wedge(75, 0, 128 * 4, 1);
    plan_wait();
    run_stop();
    record_check(STAT, 75);
    record_check(DMAP, 75);
    coef_check_all();
    cycles(64);
    m.check(m.exp_event.size() == 0, $sformatf("%0d events not delivered", m.exp_event.size()));
    m.check(adc_feed_pkg::pin_errors == 0, "configuration pins changed while the macro was disabled");
  endtask

  // R11: word reset or macro disable during a wedge-end update, neighbouring records intact
  task automatic test_update_reset();
    int first;
    int wedge_end;
    bit [31:0] data;
    program_settings();
    wr(A_T_CROSS, 1000);
    wr(A_T_MAIN, 1000);
    evt_ready_pct = 90;
    for (int round = 0; round < 16; round++) begin
      int base;
      base = 80 + 3 * round;
      program_coefs(3);
      for (int i = 0; i < 3; i++)
        adc_feed_pkg::add_defect(m.wq + 200 + 300 * i, 150, 7);
      run_start(1);
      plan_sync_point(first);
      plan_wedge(base, 0, 128 * 2, 1);
      plan_wedge(base + 1, 0, 128 * 2, 1);
      wedge_end = first + plan.size();
      plan_wedge(base + 2, 100, 0);
      // the start of base + 2 ends base + 1; the reset cuts its update
      wait_cycle(wedge_end + round / 2);
      if (round % 2 == 0) begin
        word_reset_pulse(2.0);
      end else begin
        wr(A_ADC_CTRL, 32'h0);
        poll(A_STATUS, 32'h1, 32'h1);
        wr(A_ADC_CTRL, 32'h1);
      end
      plan_wait();
      wait_word_ready();
      rd(A_CTRL, data);
      m.check(data[0] == 0, "RUN still set after the word domain was reset");
      record_check(STAT, base);
      record_check(DMAP, base);
      if (round > 0) begin
        record_check(STAT, base - 1);
        record_check(DMAP, base - 1);
      end
      record_check(STAT, base + 3);
      record_check(DMAP, base + 3);
      adopt_unknown();
    end
    program_coefs(3);
    run_start(1);
    plan_wedge(80, 0, 128 * 2, 1);
    plan_wait();
    run_stop();
    record_check(STAT, 80);
    record_check(DMAP, 80);
    record_check(STAT, 81);
    cycles(64);
    m.check(m.exp_event.size() == 0, $sformatf("%0d events not delivered", m.exp_event.size()));
  endtask

  // clear, reads while it runs, and clear against run
  task automatic test_clear();
    bit [31:0] data;
    program_settings();
    program_coefs(3);
    wr(A_T_CROSS, 1000);
    wr(A_T_MAIN, 1000);
    evt_ready_pct = 100;
    for (int i = 0; i < 4; i++)
      adc_feed_pkg::add_defect(m.wq + 200 + 300 * i, 150, 7);
    run_start(1);
    plan_wedge(90, 0, 128 * 2, 1);
    plan_wedge(300, 0, 128 * 2, 1);
    plan_wait();
    // clear while running is refused
    wr(A_CTRL, 32'h0000_0103, ERROR);
    run_stop();
    record_check(STAT, 90);
    record_check(STAT, 300);
    record_check(DMAP, 90);
    record_check(DMAP, 300);
    m.check(m.mem_cur[STAT][90] != '0 && m.mem_cur[STAT][300] != '0 && m.mem_cur[DMAP][90] != '1 &&
            m.mem_cur[DMAP][300] != '1, "wedges 90 and 300 hold only cleared records before the clear");

    // clear, then reads that wait for it and return the cleared record
    record_read(STAT, 90, 0);
    wr(A_CTRL, 32'h0000_0102);
    wr(A_CTRL, 32'h0000_0103, ERROR);
    wr(A_CTRL, 32'h0000_0101, ERROR);
    wr(A_CTRL, 32'h0000_0102);
    record_read(STAT, 90, 3);
    record_read(STAT, 300, 0);
    record_read(DMAP, 90, 7);
    rd(A_CTRL, data);
    poll(A_CTRL, 32'h100, 32'h0, 1000);
    for (int i = 0; i < 20; i++)
      record_read(m.pick(0, 1), m.pick(0, 511), m.pick(0, 7));

    // both groups of the wedges written before the clear read zero records and all-ones maps
    record_check(STAT, 90);
    record_check(DMAP, 90);
    record_check(STAT, 300);
    record_check(DMAP, 300);

    // run and clear exclude each other
    wr(A_CTRL, 32'h0000_0100);
    wr(A_CTRL, 32'h0000_0001, ERROR);
    poll(A_CTRL, 32'h100, 32'h0, 1000);
    program_coefs(3);
    run_start(1);
    wr(A_CTRL, 32'h0000_0101, ERROR);
    plan_wedge(91, 0, 128 * 2, 1);
    plan_wait();
    run_stop();
    record_check(STAT, 91);
    record_check(DMAP, 91);
    record_check(STAT, 90);

    // a clear cut by a word reset leaves the memories partly cleared; a second clear finishes it
    wr(A_CTRL, 32'h0000_0100);
    hcycles(30);
    word_reset_pulse(2.0);
    wait_word_ready();
    rd(A_CTRL, data);
    m.check(data[8] == 0, "CLEAR still set after a word reset");
    clear_all();
    for (int i = 0; i < 16; i++)
      record_read(m.pick(0, 1), m.pick(0, 511), m.pick(0, 7));
    record_check(STAT, 91);
    record_check(DMAP, 91);
  endtask

  // main

  initial begin
    real period;
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period))
      hclk_period = period;
    else
      hclk_period = 2.5;
    if (!$value$plusargs("trace_from=%f", trace_from))
      trace_from = -1.0;
    if (!$value$plusargs("trace_to=%f", trace_to))
      trace_to = -1.0;
    plan = new();
    xs = new();
    m = new(test_name, 6);
    m.seed(seed);
    adc_feed_pkg::rand_state ^= 32'(seed) * 32'h85EB_CA6B;
    adc_feed_pkg::start_cycles = 20;
    evt_ready_pct = 100;
    fabric_reset = 1;
    word_resets = 0;
    gate_cycles = 0;
    hclk_edges = 0;
    last_xfer_end_ns = 0;
    ahb_busy = 0;
    ahb_transfers = 0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    bring_up();
    case (test_name)
      "workload": test_workload();
      "regs": test_regs();
      "adapt": test_adapt();
      "classify": test_classify();
      "records": test_records();
      "wreset": test_wreset();
      "handshake": test_handshake();
      "hreset": test_hreset();
      "disable": test_disable();
      "update_reset": test_update_reset();
      "clear": test_clear();
      default: m.fail($sformatf("no run named %s", test_name));
    endcase
    cycles(4);
    m.check(adc_feed_pkg::pin_errors == 0, "macro pin rule broken");
    // +gates: the clock-gate watchers must have been bound into every gate and memory
    if ($test$plusargs("gates"))
      m.check(gate_count[GATE_FREE] == 1 && gate_count[GATE_RUN] == 1 && gate_count[GATE_LMS] == 1 &&
              gate_count[GATE_SRAM] == 16 && memory_count == 16,
              $sformatf("gate watchers bound: free %0d, run %0d, LMS %0d, memory gates %0d, memories %0d, other %0d",
                        gate_count[GATE_FREE], gate_count[GATE_RUN], gate_count[GATE_LMS], gate_count[GATE_SRAM],
                        memory_count, gate_count[GATE_OTHER]));
    m.check(gate_errors == 0, $sformatf("%0d clock-gate rule violations", gate_errors));
    $display("%s: %0d checks, %0d AHB transfers, wait states up to %0d (fabric) and %0d (word clock), %0d word cycles",
             test_name, m.checks, ahb_transfers, m.max_wait_fabric, m.max_wait_word, m.wq);
    $display("FIGURE cycles %0d", m.wq);
    if (m.errors == 0 && m.checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(3_000_000.0);
    $display("watchdog: the run did not finish in 3 ms");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
