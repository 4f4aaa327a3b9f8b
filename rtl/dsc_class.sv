module dsc_class
  import dsc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        run_active,
  input  logic [23:0]                 t_cross,
  input  logic [23:0]                 t_main,
  input  logic [23:0]                 t_adj,
  input  logic [3:0]                  n_offset,

  input  logic                        wedge_start_s0,
  input  logic [8:0]                  wedge_num_s0,
  input  logic                        sector_sync_s0,
  input  logic                        read_gate_s0,
  input  logic                        tgt_ready_s0,

  output logic                        meas_s3,
  output logic                        win_first_s3,
  output logic                        win_last_s3,

  input  logic                        corr_valid,
  input  logic [CORR_SQ_W-1:0]        s_mm,
  input  logic [CORR_SQ_W-1:0]        s_aa,
  input  logic signed [CORR_X_W-1:0]  s_ma,

  output logic                        win_valid,
  output window_t                     win,
  output logic                        wedge_end,
  output logic [8:0]                  end_wedge,
  output logic                        busy
);

  localparam int WINDOW_CYCLES = 128;
  localparam int MAX_WINDOWS = 128;

  // servo and run state, delayed from S0 to S2
  logic       wedge_start_s1;
  logic       sector_sync_s1;
  logic       read_gate_s1;
  logic       tgt_ready_s1;
  logic       run_s1;
  logic [8:0] wedge_num_s1;
  logic       wedge_start_s2;
  logic       sector_sync_s2;
  logic       read_gate_s2;
  logic       tgt_ready_s2;
  logic       run_s2;
  logic [8:0] wedge_num_s2;

  // wedge and window state
  logic       wedge_open;
  logic [8:0] wedge_id;
  logic       win_active;
  logic [6:0] win_phase;
  logic [7:0] win_count;

  logic       start_now;
  logic       open_now;
  logic       closing;
  logic [7:0] count_now;
  logic       measured;
  logic       first;
  logic       last;
  logic [6:0] phase_now;

  // window waiting for its sums, and the wedge end behind it
  logic       window_pending;
  logic [6:0] pend_index;
  logic [8:0] pend_wedge;
  logic       end_pending;
  logic       accept;

  // classification
  logic       cross_hit;
  logic       main_hit;
  logic       adj_hit;
  logic [3:0] offset_run;
  logic [3:0] run_base;
  logic [3:0] run_step;
  logic [3:0] run_next;
  logic [1:0] code;

  always_ff @(posedge clk) begin
    wedge_num_s1 <= wedge_num_s0;
    wedge_num_s2 <= wedge_num_s1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wedge_start_s1 <= 1'b0;
      sector_sync_s1 <= 1'b0;
      read_gate_s1 <= 1'b0;
      tgt_ready_s1 <= 1'b0;
      run_s1 <= 1'b0;
      wedge_start_s2 <= 1'b0;
      sector_sync_s2 <= 1'b0;
      read_gate_s2 <= 1'b0;
      tgt_ready_s2 <= 1'b0;
      run_s2 <= 1'b0;
    end else begin
      wedge_start_s1 <= wedge_start_s0;
      sector_sync_s1 <= sector_sync_s0;
      read_gate_s1 <= read_gate_s0;
      tgt_ready_s1 <= tgt_ready_s0;
      run_s1 <= run_active;
      wedge_start_s2 <= wedge_start_s1;
      sector_sync_s2 <= sector_sync_s1;
      read_gate_s2 <= read_gate_s1;
      tgt_ready_s2 <= tgt_ready_s1;
      run_s2 <= run_s1;
    end
  end

  // measured cycles and window boundaries of the S2 pair
  assign start_now = wedge_start_s2 & run_s2;
  assign open_now = start_now | (wedge_open & run_s2);
  assign closing = wedge_open & (start_now | ~run_s2);
  assign count_now = start_now ? 8'd0 : win_count;
  assign measured = open_now & tgt_ready_s2 & read_gate_s2 & (count_now < 8'(MAX_WINDOWS));
  assign first = measured & ~(win_active & ~start_now & ~sector_sync_s2);
  assign phase_now = first ? 7'd0 : win_phase + 7'd1;
  assign last = measured & (phase_now == 7'(WINDOW_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wedge_open <= 1'b0;
      win_active <= 1'b0;
      win_phase <= '0;
      win_count <= '0;
      meas_s3 <= 1'b0;
      win_first_s3 <= 1'b0;
      win_last_s3 <= 1'b0;
    end else begin
      wedge_open <= open_now;
      win_active <= measured & ~last;
      win_count <= count_now + 8'(last);
      meas_s3 <= measured;
      win_first_s3 <= first;
      win_last_s3 <= last;
      if (measured) begin
        win_phase <= phase_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      wedge_id <= wedge_num_s2;
    end
    if (last) begin
      pend_index <= count_now[6:0];
      pend_wedge <= wedge_id;
    end
    if (closing) begin
      end_wedge <= wedge_id;
    end
  end

  // the sums follow win_last_s3 after a fixed time, and a stale pulse after a reset is ignored
  assign accept = corr_valid & window_pending;

  // the wedge end waits until its last window has been classified
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      end_pending <= 1'b0;
      wedge_end <= 1'b0;
    end else begin
      window_pending <= last | (window_pending & ~accept);
      end_pending <= closing | (end_pending & window_pending);
      wedge_end <= end_pending & ~window_pending;
    end
  end

  assign busy = wedge_open | window_pending | end_pending | wedge_end;

  // classifier rules. the offset run restarts with window 0 of every wedge, which also
  // covers a run start, and run_step is never 0, so an n_offset of 0 acts as 1
  assign cross_hit = $signed({s_ma[CORR_X_W-1], s_ma}) >= $signed({1'b0, t_cross});
  assign main_hit = {1'b0, s_mm} >= t_main;
  assign adj_hit = {1'b0, s_aa} >= t_adj;
  assign run_base = (pend_index == 7'd0) ? 4'd0 : offset_run;
  assign run_step = (run_base == 4'd15) ? 4'd15 : run_base + 4'd1;

  always_comb begin
    if (cross_hit & main_hit) begin
      code = 2'b01;
      run_next = 4'd0;
    end else if (adj_hit) begin
      code = (run_step >= n_offset) ? 2'b10 : 2'b00;
      run_next = run_step;
    end else begin
      code = 2'b00;
      run_next = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      offset_run <= '0;
    end else begin
      win_valid <= accept;
      if (accept) begin
        offset_run <= run_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      win.code <= code;
      win.wedge <= pend_wedge;
      win.index <= pend_index;
      win.s_mm <= s_mm;
      win.s_aa <= s_aa;
      win.s_ma <= s_ma;
    end
  end

endmodule
