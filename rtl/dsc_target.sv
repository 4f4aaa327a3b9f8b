module dsc_target
  import dsc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    run_active,
  input  logic                    sector_sync_s0,

  input  logic [30:0]             seed_main,
  input  logic [30:0]             seed_adj,
  input  logic [8:0]              sync_offset,
  input  logic [2:0][5:0]         g_mm,
  input  logic [2:0][5:0]         g_ma,
  input  logic [2:0][5:0]         g_aa,
  input  logic [2:0][5:0]         g_am,

  output logic signed [TGT_W-1:0] t_main0,
  output logic signed [TGT_W-1:0] t_main1,
  output logic signed [TGT_W-1:0] t_adj0,
  output logic signed [TGT_W-1:0] t_adj1,
  output logic                    tgt_ready_s0
);

  logic restart;
  logic aligned;
  logic [7:0] hold;
  logic hold_done;
  logic step;
  logic stepped;

  logic [30:0] prbs_main;
  logic [30:0] prbs_adj;
  logic [1:0] fresh_main;
  logic [1:0] fresh_adj;
  logic late_main;
  logic late_adj;

  logic [3:0] symbol_main;
  logic [3:0] symbol_adj;
  logic [1:0] last_main;
  logic [1:0] last_adj;

  logic signed [TGT_W-1:0] target_main [2];
  logic signed [TGT_W-1:0] target_adj [2];

  // alignment
  assign restart = run_active & sector_sync_s0;
  assign hold_done = hold == '0;
  assign step = aligned & hold_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      hold <= '0;
      stepped <= 1'b0;
    end else if (!run_active) begin
      aligned <= 1'b0;
      hold <= '0;
      stepped <= 1'b0;
    end else if (restart) begin
      aligned <= 1'b1;
      hold <= sync_offset[8:1];
      stepped <= 1'b0;
    end else begin
      if (!hold_done) begin
        hold <= hold - 1'b1;
      end
      stepped <= step;
    end
  end

  // the pair at S0 has targets for both samples once the two samples before it
  // carry pattern bits, and with an odd offset that takes one cycle more
  assign tgt_ready_s0 = run_active & !sector_sync_s0 & aligned & (sync_offset[0] ? stepped : hold_done);

  // generators, two bits a cycle, for the pair that is at S1
  assign fresh_main = {prbs_main[29] ^ prbs_main[26], prbs_main[30] ^ prbs_main[27]};
  assign fresh_adj = {prbs_adj[29] ^ prbs_adj[26], prbs_adj[30] ^ prbs_adj[27]};

  always_ff @(posedge clk) begin
    if (restart) begin
      prbs_main <= seed_main;
      prbs_adj <= seed_adj;
    end else if (step) begin
      prbs_main <= {prbs_main[28:0], fresh_main[0], fresh_main[1]};
      prbs_adj <= {prbs_adj[28:0], fresh_adj[0], fresh_adj[1]};
    end
  end

  // symbols of samples 2n-2 to 2n+1 for the pair n at S1. With an odd offset
  // the pattern runs one sample late, so the second bit of a step goes to the
  // first sample of the next pair.
  always_ff @(posedge clk) begin
    late_main <= fresh_main[1];
    late_adj <= fresh_adj[1];
    last_main <= symbol_main[3:2];
    last_adj <= symbol_adj[3:2];
  end

  assign symbol_main[1:0] = last_main;
  assign symbol_adj[1:0] = last_adj;

  always_comb begin
    if (sync_offset[0]) begin
      symbol_main[3:2] = {fresh_main[0], late_main};
      symbol_adj[3:2] = {fresh_adj[0], late_adj};
    end else begin
      symbol_main[3:2] = fresh_main;
      symbol_adj[3:2] = fresh_adj;
    end
  end

  // 2d target, symbol 1 is +1 and 0 is -1
  function automatic logic signed [TGT_W-1:0] weighted(logic symbol, logic [5:0] tap);
    return symbol ? TGT_W'($signed(tap)) : -TGT_W'($signed(tap));
  endfunction

  always_comb begin
    for (int ph = 0; ph < 2; ph++) begin
      target_main[ph] = '0;
      target_adj[ph] = '0;
      for (int k = 0; k < 3; k++) begin
        target_main[ph] = target_main[ph] + weighted(symbol_main[ph+2-k], g_mm[k]) + weighted(symbol_adj[ph+2-k], g_ma[k]);
        target_adj[ph] = target_adj[ph] + weighted(symbol_adj[ph+2-k], g_aa[k]) + weighted(symbol_main[ph+2-k], g_am[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    t_main0 <= target_main[0];
    t_main1 <= target_main[1];
    t_adj0 <= target_adj[0];
    t_adj1 <= target_adj[1];
  end

endmodule
