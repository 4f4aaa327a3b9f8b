`timescale 1ns/1ps

module dsc_adapt_tb;
  import dsc_ref_pkg::*;

  localparam int WINDOWS = 48;
  localparam int CYCLES = 128 * WINDOWS;
  localparam int RUNS = 4;

  dsc_scan_ref scan[RUNS];
  ref_settings settings;
  longint energy[RUNS][$];
  int delays[RUNS] = '{6, 7, 8, 6};
  int shifts[RUNS] = '{0, 0, 0, 2};
  int errors;

  function automatic longint mean(ref longint values[$], input int from, input int count);
    longint sum = 0;
    for (int i = from; i < from + count; i++)
      sum += values[i];
    return sum / count;
  endfunction

  initial begin
    logic [5:0] a0;
    logic [5:0] a1;
    logic [5:0] b0;
    logic [5:0] b1;
    int q_sync;
    int first;
    longint start_energy;
    longint end_energy;
    errors = 0;

    // targets equal to the channel's responses in quarter steps, as in the bench
    settings = new();
    settings.mu = 9;
    settings.eshift = 2;
    settings.sync_offset = 5;
    settings.seed_main = 31'h1234_5678;
    settings.seed_adj = 31'h0BAD_F00D;
    settings.g_mm = '{20, 12, 4};
    settings.g_ma = '{4, 4, 0};
    settings.g_aa = '{16, 12, 4};
    settings.g_am = '{8, 4, 0};
    settings.adapt = 1;
    adc_feed_pkg::seed_main = settings.seed_main;
    adc_feed_pkg::seed_adj = settings.seed_adj;

    // starting point: both main taps well short, some cross-talk taps wrong
    foreach (scan[r]) begin
      scan[r] = new(delays[r]);
      scan[r].pair_shift = shifts[r];
      scan[r].set_coef(0, 0, 36 << 10);
      scan[r].set_coef(0, 1, -12 << 10);
      scan[r].set_coef(1, 0, 14 << 10);
      scan[r].set_coef(2, 0, -10 << 10);
      scan[r].set_coef(3, 0, 34 << 10);
      scan[r].set_coef(3, 2, 9 << 10);
      scan[r].start_run(settings);
    end

    // one wedge: start, sector sync four cycles later, read gate from cycle 12
    q_sync = 4;
    first = 12;
    for (int q = 0; q < first + CYCLES + 8; q++) begin
      if (q == q_sync)
        adc_feed_pkg::note_sync(q_sync, settings.sync_offset);
      adc_feed_pkg::launch_pair(a0, a1, b0, b1);
      foreach (scan[r]) begin
        scan[r].step(q, q == 0, 17, q == q_sync, q >= first && q < first + CYCLES);
        while (scan[r].windows.size() > 0) begin
          ref_window w;
          w = scan[r].windows.pop_front();
          energy[r].push_back(w.s_mm + w.s_aa);
        end
      end
    end

    foreach (scan[r]) begin
      start_energy = mean(energy[r], 0, 2);
      end_energy = mean(energy[r], WINDOWS - 8, 8);
      $display("delay %0d, pairing shift %0d: %0d windows, error energy %0d in the first two, %0d in the last eight",
               delays[r], shifts[r], energy[r].size(), start_energy, end_energy);
      $display("  c_AM[0..3] %0d %0d %0d %0d, c_BA[0..3] %0d %0d %0d %0d", scan[r].coef(0, 0), scan[r].coef(0, 1),
               scan[r].coef(0, 2), scan[r].coef(0, 3), scan[r].coef(3, 0), scan[r].coef(3, 1), scan[r].coef(3, 2),
               scan[r].coef(3, 3));
      if (energy[r].size() != WINDOWS) begin
        $error("delay %0d: %0d windows, expected %0d", delays[r], energy[r].size(), WINDOWS);
        errors++;
      end
      if (shifts[r] == 0 && end_energy * 20 > start_energy) begin
        $error("delay %0d: error energy fell only from %0d to %0d", delays[r], start_energy, end_energy);
        errors++;
      end
    end

    // an update that pairs each error with samples two positions too old must end visibly worse
    if (mean(energy[3], WINDOWS - 8, 8) < 2 * mean(energy[0], WINDOWS - 8, 8)) begin
      $error("pairing two samples too old converges as well as the specified pairing");
      errors++;
    end

    if (errors == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL");
    $finish;
  end

endmodule
