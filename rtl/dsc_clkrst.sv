module dsc_clkrst (
  input  logic adc_clk,
  input  logic hclk_in,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic wresetn,
  input  logic hresetn,
  input  logic adc_en,
  input  logic run_clk_en,
  input  logic lms_clk_en,
  output logic wclk_free,
  output logic wclk_run,
  output logic wclk_lms,
  output logic hclk_fab,
  output logic wrst_n,
  output logic hrst_n,
  output logic servo_clk,
  output logic evt_clk
);

  logic wclk_root;
  logic wrst_cause_n;
  logic run_gate_en;
  logic lms_gate_en;

  // test-clock muxes
  clock_mux u_wclk_mux (
    .a   (adc_clk),
    .b   (scan_clk),
    .sel (test_mode),
    .y   (wclk_root)
  );

  clock_mux u_hclk_mux (
    .a   (hclk_in),
    .b   (scan_clk),
    .sel (test_mode),
    .y   (hclk_fab)
  );

  // reset synchronizers
  assign wrst_cause_n = wresetn & (adc_en | test_mode);

  reset_sync u_wrst_sync (
    .clk    (wclk_root),
    .arst_n (wrst_cause_n),
    .rst_n  (wrst_n)
  );

  reset_sync u_hrst_sync (
    .clk    (hclk_fab),
    .arst_n (hresetn),
    .rst_n  (hrst_n)
  );

  // word-clock branch gates
  // every gate stays open while the word reset is asserted, so that the
  // synchronous reset reaches the gated flops
  assign run_gate_en = run_clk_en | ~wrst_n;
  assign lms_gate_en = lms_clk_en | ~wrst_n;

  clock_gate u_gate_free (
    .clk     (wclk_root),
    .en      (1'b1),
    .test_en (scan_en),
    .gclk    (wclk_free)
  );

  clock_gate u_gate_run (
    .clk     (wclk_root),
    .en      (run_gate_en),
    .test_en (scan_en),
    .gclk    (wclk_run)
  );

  clock_gate u_gate_lms (
    .clk     (wclk_root),
    .en      (lms_gate_en),
    .test_en (scan_en),
    .gclk    (wclk_lms)
  );

  // forwarded clocks
  clock_buf u_servo_clk_buf (
    .a (wclk_free),
    .y (servo_clk)
  );

  clock_buf u_evt_clk_buf (
    .a (wclk_free),
    .y (evt_clk)
  );

endmodule
