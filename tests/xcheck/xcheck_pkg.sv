package xcheck_pkg;

  // macro pins as the ADC model sees them
  logic       adc_en;
  logic [7:0] adc_cfg;

endpackage
