module dsc_corr
  import dsc_pkg::*;
(
  input  logic                        clk,

  input  logic signed [7:0]           e8_main0,
  input  logic signed [7:0]           e8_main1,
  input  logic signed [7:0]           e8_adj0,
  input  logic signed [7:0]           e8_adj1,

  input  logic                        meas_s3,
  input  logic                        win_first_s3,
  input  logic                        win_last_s3,

  output logic                        corr_valid,
  output logic [CORR_SQ_W-1:0]        s_mm,
  output logic [CORR_SQ_W-1:0]        s_aa,
  output logic signed [CORR_X_W-1:0]  s_ma
);

  // products of both phases
  logic [14:0]         square_main0;
  logic [14:0]         square_main1;
  logic [14:0]         square_adj0;
  logic [14:0]         square_adj1;
  logic signed [15:0]  cross0;
  logic signed [15:0]  cross1;
  logic                meas_p1;
  logic                first_p1;
  logic                last_p1;

  // phase sums
  logic [15:0]         pair_mm;
  logic [15:0]         pair_aa;
  logic signed [16:0]  pair_ma;
  logic                meas_p2;
  logic                first_p2;
  logic                last_p2;

  always_ff @(posedge clk) begin
    square_main0 <= 15'(e8_main0 * e8_main0);
    square_main1 <= 15'(e8_main1 * e8_main1);
    square_adj0 <= 15'(e8_adj0 * e8_adj0);
    square_adj1 <= 15'(e8_adj1 * e8_adj1);
    cross0 <= e8_main0 * e8_adj0;
    cross1 <= e8_main1 * e8_adj1;
    meas_p1 <= meas_s3;
    first_p1 <= win_first_s3;
    last_p1 <= win_last_s3;
  end

  always_ff @(posedge clk) begin
    pair_mm <= {1'b0, square_main0} + {1'b0, square_main1};
    pair_aa <= {1'b0, square_adj0} + {1'b0, square_adj1};
    pair_ma <= cross0 + cross1;
    meas_p2 <= meas_p1;
    first_p2 <= first_p1;
    last_p2 <= last_p1;
  end

  // window accumulators, which hold the sums through the cycle of corr_valid
  always_ff @(posedge clk) begin
    corr_valid <= last_p2;
    if (meas_p2) begin
      if (first_p2) begin
        s_mm <= CORR_SQ_W'(pair_mm);
        s_aa <= CORR_SQ_W'(pair_aa);
        s_ma <= CORR_X_W'(pair_ma);
      end else begin
        s_mm <= s_mm + CORR_SQ_W'(pair_mm);
        s_aa <= s_aa + CORR_SQ_W'(pair_aa);
        s_ma <= s_ma + CORR_X_W'(pair_ma);
      end
    end
  end

endmodule
