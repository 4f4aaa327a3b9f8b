module adc_pin_probe (
  input logic       en,
  input logic [7:0] cfg
);

  always_comb begin
    xcheck_pkg::adc_en = en;
    xcheck_pkg::adc_cfg = cfg;
  end

endmodule

bind turda_adc adc_pin_probe u_pin_probe (
  .en  (en),
  .cfg (cfg)
);
