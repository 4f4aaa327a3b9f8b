module dsc_error
  import dsc_pkg::*;
(
  input  logic                    clk,
  input  logic [2:0]              eshift,

  input  logic signed [SUM_W-1:0] y_main0,
  input  logic signed [SUM_W-1:0] y_main1,
  input  logic signed [SUM_W-1:0] y_adj0,
  input  logic signed [SUM_W-1:0] y_adj1,
  input  logic signed [TGT_W-1:0] t_main0,
  input  logic signed [TGT_W-1:0] t_main1,
  input  logic signed [TGT_W-1:0] t_adj0,
  input  logic signed [TGT_W-1:0] t_adj1,

  output logic signed [7:0]       e8_main0,
  output logic signed [7:0]       e8_main1,
  output logic signed [7:0]       e8_adj0,
  output logic signed [7:0]       e8_adj1,
  output logic [3:0][1:0][3:0]    e4_tile
);

  localparam int ERR_W = SUM_W - 4 + 1;

  logic signed [SUM_W-1:0] y [4];
  logic signed [TGT_W-1:0] t [4];
  logic signed [ERR_W-1:0] error [4];
  logic signed [ERR_W-1:0] scaled [4];
  logic signed [7:0] error8 [4];
  logic signed [3:0] error4 [4];

  logic [3:0] e4_main [2];
  logic [3:0] e4_adj [2];
  logic [3:0][1:0][3:0] fanout [FANOUT_EXTRA+1];

  // errors in order main0, main1, adj0, adj1
  assign y = '{y_main0, y_main1, y_adj0, y_adj1};
  assign t = '{t_main0, t_main1, t_adj0, t_adj1};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      error[i] = (y[i] >>> 4) - t[i];
      scaled[i] = error[i] >>> eshift;
      error8[i] = error[i] > 127 ? 8'h7f : error[i] < -128 ? 8'h80 : error[i][7:0];
      error4[i] = scaled[i] > 7 ? 4'h7 : scaled[i] < -8 ? 4'h8 : scaled[i][3:0];
    end
  end

  always_ff @(posedge clk) begin
    e8_main0 <= error8[0];
    e8_main1 <= error8[1];
    e8_adj0 <= error8[2];
    e8_adj1 <= error8[3];
    e4_main[0] <= error4[0];
    e4_main[1] <= error4[1];
    e4_adj[0] <= error4[2];
    e4_adj[1] <= error4[3];
  end

  // one copy beside each filter tile, the main error for AM and BM and the adjacent error for AA and BA
  always_ff @(posedge clk) begin
    for (int ph = 0; ph < 2; ph++) begin
      fanout[0][0][ph] <= e4_main[ph];
      fanout[0][1][ph] <= e4_main[ph];
      fanout[0][2][ph] <= e4_adj[ph];
      fanout[0][3][ph] <= e4_adj[ph];
    end
    for (int s = 1; s <= FANOUT_EXTRA; s++) begin
      fanout[s] <= fanout[s-1];
    end
  end

  assign e4_tile = fanout[FANOUT_EXTRA];

endmodule
