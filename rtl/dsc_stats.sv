module dsc_stats
  import dsc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         win_valid,
  input  window_t      win,
  input  logic         wedge_end,
  input  logic [8:0]   end_wedge,
  output logic         busy,

  output logic         req,
  input  logic         gnt,
  output logic         ce,
  output logic         we,
  output logic [10:0]  addr,
  output logic [63:0]  wdata,
  input  logic [63:0]  rdata,
  input  logic         rvalid
);

  // current pass
  logic [7:0]                  acc_count;
  logic [7:0]                  acc_media;
  logic [7:0]                  acc_offset;
  logic [29:0]                 acc_mm;
  logic [29:0]                 acc_aa;
  logic signed [30:0]          acc_ma;
  logic [CORR_SQ_W-1:0]        acc_max_mm;
  logic [CORR_SQ_W-1:0]        acc_max_aa;

  // pass being written back
  logic [8:0]                  pass_wedge;
  logic [7:0]                  pass_count;
  logic [7:0]                  pass_media;
  logic [7:0]                  pass_offset;
  logic [29:0]                 pass_mm;
  logic [29:0]                 pass_aa;
  logic signed [30:0]          pass_ma;
  logic [CORR_SQ_W-1:0]        pass_max_mm;
  logic [CORR_SQ_W-1:0]        pass_max_aa;

  // read-modify-write sequence
  logic                        active;
  logic [2:0]                  read_step;
  logic [1:0]                  return_quarter;
  logic                        write_now;
  logic [1:0]                  write_quarter;
  logic                        read_now;

  // record update
  logic [31:0]                 old_low;
  logic [31:0]                 old_high;
  logic [16:0]                 passes_sum;
  logic [16:0]                 windows_sum;
  logic [16:0]                 media_sum;
  logic [16:0]                 offset_sum;
  logic [32:0]                 mm_sum;
  logic [32:0]                 aa_sum;
  logic signed [32:0]          ma_sum;
  logic [15:0]                 passes_new;
  logic [15:0]                 windows_new;
  logic [15:0]                 media_new;
  logic [15:0]                 offset_new;
  logic [31:0]                 mm_new;
  logic [31:0]                 aa_new;
  logic [31:0]                 ma_new;
  logic [31:0]                 max_mm_new;
  logic [31:0]                 max_aa_new;
  logic [63:0]                 quarter_new;

  // current pass, restarted at every wedge end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_count <= '0;
      acc_media <= '0;
      acc_offset <= '0;
      acc_mm <= '0;
      acc_aa <= '0;
      acc_ma <= '0;
      acc_max_mm <= '0;
      acc_max_aa <= '0;
    end else if (wedge_end) begin
      acc_count <= '0;
      acc_media <= '0;
      acc_offset <= '0;
      acc_mm <= '0;
      acc_aa <= '0;
      acc_ma <= '0;
      acc_max_mm <= '0;
      acc_max_aa <= '0;
    end else if (win_valid) begin
      acc_count <= acc_count + 8'd1;
      acc_media <= acc_media + 8'(win.code == 2'b01);
      acc_offset <= acc_offset + 8'(win.code == 2'b10);
      acc_mm <= acc_mm + 30'(win.s_mm);
      acc_aa <= acc_aa + 30'(win.s_aa);
      acc_ma <= acc_ma + 31'($signed(win.s_ma));
      acc_max_mm <= (win.s_mm > acc_max_mm) ? win.s_mm : acc_max_mm;
      acc_max_aa <= (win.s_aa > acc_max_aa) ? win.s_aa : acc_max_aa;
    end
  end

  always_ff @(posedge clk) begin
    if (wedge_end) begin
      pass_wedge <= end_wedge;
      pass_count <= acc_count;
      pass_media <= acc_media;
      pass_offset <= acc_offset;
      pass_mm <= acc_mm;
      pass_aa <= acc_aa;
      pass_ma <= acc_ma;
      pass_max_mm <= acc_max_mm;
      pass_max_aa <= acc_max_aa;
    end
  end

  // four reads, then each quarter written back in the cycle after its data returns.
  // a read latency of at least three keeps the writes clear of the reads
  assign read_now = active & ~read_step[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_step <= '0;
      return_quarter <= '0;
      write_now <= 1'b0;
    end else begin
      if (wedge_end) begin
        active <= 1'b1;
        read_step <= '0;
        return_quarter <= '0;
      end else begin
        if (gnt & read_now) begin
          read_step <= read_step + 3'd1;
        end
        if (rvalid) begin
          return_quarter <= return_quarter + 2'd1;
        end
        if (gnt & write_now & (write_quarter == 2'd3)) begin
          active <= 1'b0;
        end
      end
      write_now <= rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (rvalid) begin
      write_quarter <= return_quarter;
      wdata <= quarter_new;
    end
  end

  assign req = active;
  assign ce = gnt & (read_now | write_now);
  assign we = write_now;
  assign addr = {pass_wedge, write_now ? write_quarter : read_step[1:0]};
  assign busy = active | wedge_end;

  // new record quarter from the old one
  assign old_low = rdata[31:0];
  assign old_high = rdata[63:32];

  assign passes_sum = {1'b0, old_low[15:0]} + 17'd1;
  assign windows_sum = {1'b0, old_low[31:16]} + 17'(pass_count);
  assign media_sum = {1'b0, old_high[15:0]} + 17'(pass_media);
  assign offset_sum = {1'b0, old_high[31:16]} + 17'(pass_offset);
  assign mm_sum = {1'b0, old_low} + 33'(pass_mm);
  assign aa_sum = {1'b0, old_high} + 33'(pass_aa);
  assign ma_sum = $signed({old_low[31], old_low}) + 33'(pass_ma);

  assign passes_new = passes_sum[16] ? 16'hFFFF : passes_sum[15:0];
  assign windows_new = windows_sum[16] ? 16'hFFFF : windows_sum[15:0];
  assign media_new = media_sum[16] ? 16'hFFFF : media_sum[15:0];
  assign offset_new = offset_sum[16] ? 16'hFFFF : offset_sum[15:0];
  assign mm_new = mm_sum[32] ? 32'hFFFF_FFFF : mm_sum[31:0];
  assign aa_new = aa_sum[32] ? 32'hFFFF_FFFF : aa_sum[31:0];
  assign max_mm_new = (old_high > 32'(pass_max_mm)) ? old_high : 32'(pass_max_mm);
  assign max_aa_new = (old_low > 32'(pass_max_aa)) ? old_low : 32'(pass_max_aa);

  always_comb begin
    if (ma_sum[32] != ma_sum[31]) begin
      ma_new = ma_sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else begin
      ma_new = ma_sum[31:0];
    end
  end

  always_comb begin
    case (return_quarter)
      2'd0: quarter_new = {offset_new, media_new, windows_new, passes_new};
      2'd1: quarter_new = {aa_new, mm_new};
      2'd2: quarter_new = {max_mm_new, ma_new};
      default: quarter_new = {8'd0, pass_offset, pass_media, pass_count, max_aa_new};
    endcase
  end

endmodule
