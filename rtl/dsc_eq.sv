module dsc_eq
  import dsc_pkg::*;
(
  input  logic                               clk,

  input  logic signed [SAMPLE_W-1:0]         x_a0,
  input  logic signed [SAMPLE_W-1:0]         x_a1,
  input  logic signed [SAMPLE_W-1:0]         x_b0,
  input  logic signed [SAMPLE_W-1:0]         x_b1,

  input  logic [TAPS-1:0][COEF_W-1:0]        coef_am,
  input  logic [TAPS-1:0][COEF_W-1:0]        coef_bm,
  input  logic [TAPS-1:0][COEF_W-1:0]        coef_aa,
  input  logic [TAPS-1:0][COEF_W-1:0]        coef_ba,

  output logic [LINE_LEN-1:0][SAMPLE_W-1:0]  line_a,
  output logic [LINE_LEN-1:0][SAMPLE_W-1:0]  line_b,

  output logic signed [SUM_W-1:0]            y_main0,
  output logic signed [SUM_W-1:0]            y_main1,
  output logic signed [SUM_W-1:0]            y_adj0,
  output logic signed [SUM_W-1:0]            y_adj1
);

  localparam int PROD_W = SAMPLE_W + COEF_W;

  logic [LINE_LEN-1:2][SAMPLE_W-1:0] history_a;
  logic [LINE_LEN-1:2][SAMPLE_W-1:0] history_b;

  logic [3:0][TAPS-1:0][COEF_W-1:0] coef;
  logic [3:0][TAPS:0][SAMPLE_W-1:0] window;

  // packed, so that every product register keeps one flat name in the RTL and
  // the netlist alike
  logic [3:0][1:0][TAPS-1:0][PROD_W-1:0] product;

  logic signed [SUM_W-1:0] sum_main [2];
  logic signed [SUM_W-1:0] sum_adj [2];

  // delay lines, newest sample at index 0
  assign line_a = {history_a, x_a0, x_a1};
  assign line_b = {history_b, x_b0, x_b1};

  always_ff @(posedge clk) begin
    history_a <= line_a[LINE_LEN-3:0];
    history_b <= line_b[LINE_LEN-3:0];
  end

  // filters in order AM, BM, AA, BA
  assign coef = {coef_ba, coef_aa, coef_bm, coef_am};
  assign window = {line_b[TAPS:0], line_a[TAPS:0], line_b[TAPS:0], line_a[TAPS:0]};

  // products, phase 0 is the earlier sample of the pair
  always_ff @(posedge clk) begin
    for (int f = 0; f < 4; f++) begin
      for (int k = 0; k < TAPS; k++) begin
        product[f][0][k] <= $signed(coef[f][k]) * $signed(window[f][k+1]);
        product[f][1][k] <= $signed(coef[f][k]) * $signed(window[f][k]);
      end
    end
  end

  // output sums
  always_comb begin
    for (int ph = 0; ph < 2; ph++) begin
      sum_main[ph] = '0;
      sum_adj[ph] = '0;
      for (int k = 0; k < TAPS; k++) begin
        sum_main[ph] = sum_main[ph] + $signed(product[0][ph][k]) + $signed(product[1][ph][k]);
        sum_adj[ph] = sum_adj[ph] + $signed(product[2][ph][k]) + $signed(product[3][ph][k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    y_main0 <= sum_main[0];
    y_main1 <= sum_main[1];
    y_adj0 <= sum_adj[0];
    y_adj1 <= sum_adj[1];
  end

endmodule
