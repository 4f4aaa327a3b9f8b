`timescale 1ns/1ps

module turda_adc (
  output logic       clk,
  input  logic       en,
  input  logic [7:0] cfg,
  output logic [5:0] a0,
  output logic [5:0] a1,
  output logic [5:0] b0,
  output logic [5:0] b1,
  inout  wire        rda_p,
  inout  wire        rda_n,
  inout  wire        rdb_p,
  inout  wire        rdb_n,
  inout  wire        vref
);

  logic [5:0] next_a0;
  logic [5:0] next_a1;
  logic [5:0] next_b0;
  logic [5:0] next_b1;
  realtime en_changed;
  realtime cfg_changed;
  int waited;

  // clock and samples
  initial begin
    clk = 1'b0;
    a0 = '0;
    a1 = '0;
    b0 = '0;
    b1 = '0;
    forever begin
      wait (en === 1'b1);
      waited = 0;
      while (en === 1'b1 && waited < adc_feed_pkg::start_cycles) begin
        #1.0;
        waited++;
      end
      #(adc_feed_pkg::start_phase);
      while (en === 1'b1) begin
        adc_feed_pkg::launch_pair(next_a0, next_a1, next_b0, next_b1);
        clk = 1'b1;
        #0.1;
        a0 = next_a0;
        a1 = next_a1;
        b0 = next_b0;
        b1 = next_b1;
        #0.4;
        clk = 1'b0;
        #0.5;
      end
    end
  end

  // configuration pins may change only while en is high, never together with en
  initial begin
    en_changed = -1.0;
    cfg_changed = -1.0;
  end

  always @(en) begin
    adc_feed_pkg::en_pin = (en === 1'b1);
    if (en === 1'b0)
      adc_feed_pkg::en_falls++;
    if (adc_feed_pkg::check_pins) begin
      if (cfg !== 8'h00) begin
        adc_feed_pkg::pin_errors++;
        $error("turda_adc: en changed to %b while cfg is %h", en, cfg);
      end
      if (cfg_changed == $realtime) begin
        adc_feed_pkg::pin_errors++;
        $error("turda_adc: en and cfg changed at the same time");
      end
    end
    en_changed = $realtime;
  end

  always @(cfg) begin
    if (adc_feed_pkg::check_pins) begin
      if (en !== 1'b1) begin
        adc_feed_pkg::pin_errors++;
        $error("turda_adc: cfg changed to %h while en is %b", cfg, en);
      end
      if (en_changed == $realtime) begin
        adc_feed_pkg::pin_errors++;
        $error("turda_adc: cfg and en changed at the same time");
      end
    end
    cfg_changed = $realtime;
  end

endmodule
