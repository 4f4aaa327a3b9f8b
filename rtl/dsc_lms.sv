module dsc_lms
  import dsc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [3:0]                        mu,
  input  logic                              lms_active,
  input  logic                              meas_s3,
  input  logic [3:0][1:0][3:0]              e4_tile,
  input  logic [LINE_LEN-1:0][SAMPLE_W-1:0] line_a,
  input  logic [LINE_LEN-1:0][SAMPLE_W-1:0] line_b,

  input  logic                              coef_wr,
  input  logic [5:0]                        coef_idx,
  input  logic [ACC_W-1:0]                  coef_wdata,
  output logic [ACC_W-1:0]                  coef_rdata,

  output logic [TAPS-1:0][COEF_W-1:0]       coef_am,
  output logic [TAPS-1:0][COEF_W-1:0]       coef_bm,
  output logic [TAPS-1:0][COEF_W-1:0]       coef_aa,
  output logic [TAPS-1:0][COEF_W-1:0]       coef_ba
);

  localparam int FRACTION_W = ACC_W - COEF_W;
  localparam int GRAD_W = 4 + SAMPLE_W + 1;
  localparam int STEP_W = GRAD_W + FRACTION_W;
  localparam int DIFF_W = STEP_W + 1;
  localparam logic signed [DIFF_W-1:0] ACC_MAX = 2 ** (ACC_W - 1) - 1;
  localparam logic signed [DIFF_W-1:0] ACC_MIN = -(2 ** (ACC_W - 1));

  // the update of pair p is formed while pair p + FANOUT_STAGE is at S0, so
  // sample x[2p+ph-k] sits at this line index for phase ph and tap k
  localparam int PHASE0_BASE = 2 * FANOUT_STAGE + 1;
  localparam int PHASE1_BASE = 2 * FANOUT_STAGE;

  // measured flags from S4 to the update stage
  localparam int MEAS_DEPTH = FANOUT_STAGE - 2;

  logic [3:0][LINE_LEN-1:0][SAMPLE_W-1:0] source;
  logic signed [GRAD_W-1:0] gradient [4][TAPS];
  // step and acc are registers: packed, so that each bit keeps one flat name in
  // the RTL and the netlist alike
  logic [3:0][TAPS-1:0][STEP_W-1:0] step;
  logic signed [DIFF_W-1:0] difference [4][TAPS];
  logic signed [ACC_W-1:0] updated [4][TAPS];
  logic [3:0][TAPS-1:0][ACC_W-1:0] acc;
  logic [MEAS_DEPTH-1:0] measured;
  logic apply;

  // filters in order AM, BM, AA, BA
  assign source = {line_b, line_a, line_b, line_a};

  // update terms
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      for (int k = 0; k < TAPS; k++) begin
        gradient[f][k] = $signed(e4_tile[f][0]) * $signed(source[f][PHASE0_BASE+k])
                       + $signed(e4_tile[f][1]) * $signed(source[f][PHASE1_BASE+k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 4; f++) begin
      for (int k = 0; k < TAPS; k++) begin
        step[f][k] <= $signed({gradient[f][k], FRACTION_W'(0)}) >>> mu;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measured <= '0;
    end else begin
      measured <= {measured[MEAS_DEPTH-2:0], meas_s3};
    end
  end

  assign apply = lms_active & measured[MEAS_DEPTH-1];

  // accumulators, a coefficient write wins over the update
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      for (int k = 0; k < TAPS; k++) begin
        difference[f][k] = $signed(acc[f][k]) - $signed(step[f][k]);
        updated[f][k] = difference[f][k] > ACC_MAX ? ACC_MAX[ACC_W-1:0]
                      : difference[f][k] < ACC_MIN ? ACC_MIN[ACC_W-1:0]
                      : difference[f][k][ACC_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 4; f++) begin
      for (int k = 0; k < TAPS; k++) begin
        if (!rst_n) begin
          acc[f][k] <= '0;
        end else if (coef_wr && coef_idx == 6'(16 * f + k)) begin
          acc[f][k] <= coef_wdata;
        end else if (apply) begin
          acc[f][k] <= updated[f][k];
        end
      end
    end
  end

  // read port without a register, because the clock of this unit stops between runs
  // (the access unit ends a read of a tap at or above TAPS with ERROR)
  assign coef_rdata = coef_idx[3:0] < 4'(TAPS) ? acc[coef_idx[5:4]][coef_idx[3:0]] : '0;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      coef_am[k] = acc[0][k][ACC_W-1-:COEF_W];
      coef_bm[k] = acc[1][k][ACC_W-1-:COEF_W];
      coef_aa[k] = acc[2][k][ACC_W-1-:COEF_W];
      coef_ba[k] = acc[3][k][ACC_W-1-:COEF_W];
    end
  end

endmodule
