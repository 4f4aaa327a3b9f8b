// pins of the ADC macro, read as a black box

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

endmodule
