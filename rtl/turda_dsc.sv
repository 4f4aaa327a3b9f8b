module turda_dsc
  import dsc_pkg::*;
(
  input  logic        wresetn,

  input  logic        servo_wedge_start,
  input  logic [8:0]  servo_wedge_num,
  input  logic        servo_sector_sync,
  input  logic        servo_read_gate,
  output logic        servo_clk,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic [31:0] evt_data,
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic        evt_clk,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic adc_clk;
  logic wclk_free;
  logic wclk_run;
  logic wclk_lms;
  logic hclk_fab;
  logic wrst_n;
  logic hrst_n;
  logic run_clk_en;
  logic lms_active;
  logic lms_clk_en;

  // macro pins
  logic       adc_en_pin;
  logic [7:0] adc_cfg_pin;
  logic [5:0] adc_a0;
  logic [5:0] adc_a1;
  logic [5:0] adc_b0;
  logic [5:0] adc_b1;

  // samples and servo, sample-register stage
  logic signed [SAMPLE_W-1:0] x_a0;
  logic signed [SAMPLE_W-1:0] x_a1;
  logic signed [SAMPLE_W-1:0] x_b0;
  logic signed [SAMPLE_W-1:0] x_b1;
  logic       wedge_start_s0;
  logic [8:0] wedge_num_s0;
  logic       sector_sync_s0;
  logic       read_gate_s0;

  // equalizer and adaptation
  logic [LINE_LEN-1:0][SAMPLE_W-1:0] line_a;
  logic [LINE_LEN-1:0][SAMPLE_W-1:0] line_b;
  logic [TAPS-1:0][COEF_W-1:0] coef_am;
  logic [TAPS-1:0][COEF_W-1:0] coef_bm;
  logic [TAPS-1:0][COEF_W-1:0] coef_aa;
  logic [TAPS-1:0][COEF_W-1:0] coef_ba;
  logic signed [SUM_W-1:0] y_main0;
  logic signed [SUM_W-1:0] y_main1;
  logic signed [SUM_W-1:0] y_adj0;
  logic signed [SUM_W-1:0] y_adj1;
  logic signed [TGT_W-1:0] t_main0;
  logic signed [TGT_W-1:0] t_main1;
  logic signed [TGT_W-1:0] t_adj0;
  logic signed [TGT_W-1:0] t_adj1;
  logic tgt_ready_s0;
  logic signed [7:0] e8_main0;
  logic signed [7:0] e8_main1;
  logic signed [7:0] e8_adj0;
  logic signed [7:0] e8_adj1;
  logic [3:0][1:0][3:0] e4_tile;

  // windows
  logic meas_s3;
  logic win_first_s3;
  logic win_last_s3;
  logic corr_valid;
  logic [CORR_SQ_W-1:0] s_mm;
  logic [CORR_SQ_W-1:0] s_aa;
  logic signed [CORR_X_W-1:0] s_ma;
  logic win_valid;
  window_t win;
  logic wedge_end;
  logic [8:0] end_wedge;
  logic class_busy;
  logic stats_busy;
  logic dmap_busy;
  logic scan_busy;
  logic [15:0] drop_count;

  // settings
  settings_t settings_fab;
  settings_t settings;
  logic run_req;
  logic clear_req;
  logic run_active;
  logic running;
  logic clear_start;
  logic clear_busy;
  logic clear_ack;

  // word access
  logic        acc_start;
  acc_kind_t   acc_kind;
  logic [9:0]  acc_index;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic        acc_error;
  logic [31:0] acc_rdata32;
  logic [255:0] hold_data;
  logic        w_in_reset;
  logic        w_reset_event;
  logic        coef_wr;
  logic [5:0]  coef_idx;
  logic [ACC_W-1:0] coef_wdata;
  logic [ACC_W-1:0] coef_rdata;
  logic        rec_req;
  logic        rec_group;
  logic [8:0]  rec_wedge;
  logic        rec_qvalid;
  logic [1:0]  rec_qidx;
  logic [63:0] rec_qdata;
  logic        rec_done;

  // SRAM clients
  logic        st_req;
  logic        st_gnt;
  logic        st_ce;
  logic        st_we;
  logic [10:0] st_addr;
  logic [63:0] st_wdata;
  logic [63:0] st_rdata;
  logic        st_rvalid;
  logic        dm_req;
  logic        dm_gnt;
  logic        dm_ce;
  logic        dm_we;
  logic [10:0] dm_addr;
  logic [63:0] dm_wdata;

  // SRAM pins
  logic [7:0]       stat_ce;
  logic             stat_we;
  logic [7:0]       stat_addr;
  logic [63:0]      stat_wdata;
  logic [7:0][63:0] stat_rdata;
  logic [7:0]       dmap_ce;
  logic             dmap_we;
  logic [7:0]       dmap_addr;
  logic [63:0]      dmap_wdata;
  logic [7:0][63:0] dmap_rdata;

  assign scan_out = '0;
  assign scan_busy = class_busy | stats_busy | dmap_busy;
  assign lms_clk_en = lms_active | coef_wr;

  turda_adc u_adc (
    .clk (adc_clk),
    .en  (adc_en_pin),
    .cfg (adc_cfg_pin),
    .a0  (adc_a0),
    .a1  (adc_a1),
    .b0  (adc_b0),
    .b1  (adc_b1)
  );

  dsc_clkrst u_clkrst (
    .adc_clk    (adc_clk),
    .hclk_in    (hclk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .wresetn    (wresetn),
    .hresetn    (hresetn),
    .adc_en     (adc_en_pin),
    .run_clk_en (run_clk_en),
    .lms_clk_en (lms_clk_en),
    .wclk_free  (wclk_free),
    .wclk_run   (wclk_run),
    .wclk_lms   (wclk_lms),
    .hclk_fab   (hclk_fab),
    .wrst_n     (wrst_n),
    .hrst_n     (hrst_n),
    .servo_clk  (servo_clk),
    .evt_clk    (evt_clk)
  );

  dsc_capture u_capture (
    .clk               (wclk_free),
    .rst_n             (wrst_n),
    .adc_a0            (adc_a0),
    .adc_a1            (adc_a1),
    .adc_b0            (adc_b0),
    .adc_b1            (adc_b1),
    .servo_wedge_start (servo_wedge_start),
    .servo_wedge_num   (servo_wedge_num),
    .servo_sector_sync (servo_sector_sync),
    .servo_read_gate   (servo_read_gate),
    .x_a0              (x_a0),
    .x_a1              (x_a1),
    .x_b0              (x_b0),
    .x_b1              (x_b1),
    .wedge_start_s0    (wedge_start_s0),
    .wedge_num_s0      (wedge_num_s0),
    .sector_sync_s0    (sector_sync_s0),
    .read_gate_s0      (read_gate_s0)
  );

  dsc_eq u_eq (
    .clk     (wclk_run),
    .x_a0    (x_a0),
    .x_a1    (x_a1),
    .x_b0    (x_b0),
    .x_b1    (x_b1),
    .coef_am (coef_am),
    .coef_bm (coef_bm),
    .coef_aa (coef_aa),
    .coef_ba (coef_ba),
    .line_a  (line_a),
    .line_b  (line_b),
    .y_main0 (y_main0),
    .y_main1 (y_main1),
    .y_adj0  (y_adj0),
    .y_adj1  (y_adj1)
  );

  dsc_target u_target (
    .clk            (wclk_run),
    .rst_n          (wrst_n),
    .run_active     (run_active),
    .sector_sync_s0 (sector_sync_s0),
    .seed_main      (settings.seed_main),
    .seed_adj       (settings.seed_adj),
    .sync_offset    (settings.sync_offset),
    .g_mm           (settings.g_mm),
    .g_ma           (settings.g_ma),
    .g_aa           (settings.g_aa),
    .g_am           (settings.g_am),
    .t_main0        (t_main0),
    .t_main1        (t_main1),
    .t_adj0         (t_adj0),
    .t_adj1         (t_adj1),
    .tgt_ready_s0   (tgt_ready_s0)
  );

  dsc_error u_error (
    .clk      (wclk_run),
    .eshift   (settings.eshift),
    .y_main0  (y_main0),
    .y_main1  (y_main1),
    .y_adj0   (y_adj0),
    .y_adj1   (y_adj1),
    .t_main0  (t_main0),
    .t_main1  (t_main1),
    .t_adj0   (t_adj0),
    .t_adj1   (t_adj1),
    .e8_main0 (e8_main0),
    .e8_main1 (e8_main1),
    .e8_adj0  (e8_adj0),
    .e8_adj1  (e8_adj1),
    .e4_tile  (e4_tile)
  );

  dsc_lms u_lms (
    .clk        (wclk_lms),
    .rst_n      (wrst_n),
    .mu         (settings.mu),
    .lms_active (lms_active),
    .meas_s3    (meas_s3),
    .e4_tile    (e4_tile),
    .line_a     (line_a),
    .line_b     (line_b),
    .coef_wr    (coef_wr),
    .coef_idx   (coef_idx),
    .coef_wdata (coef_wdata),
    .coef_rdata (coef_rdata),
    .coef_am    (coef_am),
    .coef_bm    (coef_bm),
    .coef_aa    (coef_aa),
    .coef_ba    (coef_ba)
  );

  dsc_class u_class (
    .clk            (wclk_free),
    .rst_n          (wrst_n),
    .run_active     (run_active),
    .t_cross        (settings.t_cross),
    .t_main         (settings.t_main),
    .t_adj          (settings.t_adj),
    .n_offset       (settings.n_offset),
    .wedge_start_s0 (wedge_start_s0),
    .wedge_num_s0   (wedge_num_s0),
    .sector_sync_s0 (sector_sync_s0),
    .read_gate_s0   (read_gate_s0),
    .tgt_ready_s0   (tgt_ready_s0),
    .meas_s3        (meas_s3),
    .win_first_s3   (win_first_s3),
    .win_last_s3    (win_last_s3),
    .corr_valid     (corr_valid),
    .s_mm           (s_mm),
    .s_aa           (s_aa),
    .s_ma           (s_ma),
    .win_valid      (win_valid),
    .win            (win),
    .wedge_end      (wedge_end),
    .end_wedge      (end_wedge),
    .busy           (class_busy)
  );

  dsc_corr u_corr (
    .clk          (wclk_run),
    .e8_main0     (e8_main0),
    .e8_main1     (e8_main1),
    .e8_adj0      (e8_adj0),
    .e8_adj1      (e8_adj1),
    .meas_s3      (meas_s3),
    .win_first_s3 (win_first_s3),
    .win_last_s3  (win_last_s3),
    .corr_valid   (corr_valid),
    .s_mm         (s_mm),
    .s_aa         (s_aa),
    .s_ma         (s_ma)
  );

  dsc_event u_event (
    .clk        (wclk_free),
    .rst_n      (wrst_n),
    .win_valid  (win_valid),
    .win        (win),
    .evt_data   (evt_data),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .drop_count (drop_count)
  );

  dsc_stats u_stats (
    .clk       (wclk_free),
    .rst_n     (wrst_n),
    .win_valid (win_valid),
    .win       (win),
    .wedge_end (wedge_end),
    .end_wedge (end_wedge),
    .busy      (stats_busy),
    .req       (st_req),
    .gnt       (st_gnt),
    .ce        (st_ce),
    .we        (st_we),
    .addr      (st_addr),
    .wdata     (st_wdata),
    .rdata     (st_rdata),
    .rvalid    (st_rvalid)
  );

  dsc_dmap u_dmap (
    .clk       (wclk_free),
    .rst_n     (wrst_n),
    .win_valid (win_valid),
    .win       (win),
    .wedge_end (wedge_end),
    .end_wedge (end_wedge),
    .busy      (dmap_busy),
    .req       (dm_req),
    .gnt       (dm_gnt),
    .ce        (dm_ce),
    .we        (dm_we),
    .addr      (dm_addr),
    .wdata     (dm_wdata)
  );

  dsc_sram_port u_sram_port (
    .clk         (wclk_free),
    .rst_n       (wrst_n),
    .st_req      (st_req),
    .st_gnt      (st_gnt),
    .st_ce       (st_ce),
    .st_we       (st_we),
    .st_addr     (st_addr),
    .st_wdata    (st_wdata),
    .st_rdata    (st_rdata),
    .st_rvalid   (st_rvalid),
    .dm_req      (dm_req),
    .dm_gnt      (dm_gnt),
    .dm_ce       (dm_ce),
    .dm_we       (dm_we),
    .dm_addr     (dm_addr),
    .dm_wdata    (dm_wdata),
    .rec_req     (rec_req),
    .rec_group   (rec_group),
    .rec_wedge   (rec_wedge),
    .rec_qvalid  (rec_qvalid),
    .rec_qidx    (rec_qidx),
    .rec_qdata   (rec_qdata),
    .rec_done    (rec_done),
    .clear_start (clear_start),
    .clear_busy  (clear_busy),
    .stat_ce     (stat_ce),
    .stat_we     (stat_we),
    .stat_addr   (stat_addr),
    .stat_wdata  (stat_wdata),
    .stat_rdata  (stat_rdata),
    .dmap_ce     (dmap_ce),
    .dmap_we     (dmap_we),
    .dmap_addr   (dmap_addr),
    .dmap_wdata  (dmap_wdata),
    .dmap_rdata  (dmap_rdata)
  );

  for (genvar i = 0; i < 8; i++) begin : u_sram_stat
    sram_256x64 u_mem (
      .clk     (wclk_free),
      .test_en (scan_en),
      .ce      (stat_ce[i]),
      .we      (stat_we),
      .addr    (stat_addr),
      .wdata   (stat_wdata),
      .rdata   (stat_rdata[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : u_sram_dmap
    sram_256x64 u_mem (
      .clk     (wclk_free),
      .test_en (scan_en),
      .ce      (dmap_ce[i]),
      .we      (dmap_we),
      .addr    (dmap_addr),
      .wdata   (dmap_wdata),
      .rdata   (dmap_rdata[i])
    );
  end

  dsc_access u_access (
    .hclk          (hclk_fab),
    .hrst_n        (hrst_n),
    .req_start     (acc_start),
    .req_kind      (acc_kind),
    .req_index     (acc_index),
    .req_wdata     (acc_wdata),
    .req_done      (acc_done),
    .req_error     (acc_error),
    .rdata32       (acc_rdata32),
    .hold_data     (hold_data),
    .w_in_reset    (w_in_reset),
    .w_reset_event (w_reset_event),
    .wclk          (wclk_free),
    .wrst_n        (wrst_n),
    .coef_wr       (coef_wr),
    .coef_idx      (coef_idx),
    .coef_wdata    (coef_wdata),
    .coef_rdata    (coef_rdata),
    .drop_count    (drop_count),
    .rec_req       (rec_req),
    .rec_group     (rec_group),
    .rec_wedge     (rec_wedge),
    .rec_qvalid    (rec_qvalid),
    .rec_qidx      (rec_qidx),
    .rec_qdata     (rec_qdata),
    .rec_done      (rec_done)
  );

  dsc_shadow u_shadow (
    .clk          (wclk_free),
    .rst_n        (wrst_n),
    .run_req      (run_req),
    .clear_req    (clear_req),
    .settings_in  (settings_fab),
    .scan_busy    (scan_busy),
    .clear_busy   (clear_busy),
    .settings     (settings),
    .run_clk_en   (run_clk_en),
    .run_active   (run_active),
    .lms_active   (lms_active),
    .running      (running),
    .clear_start  (clear_start),
    .clear_ack    (clear_ack)
  );

  dsc_ahb u_ahb (
    .hclk          (hclk_fab),
    .hrst_n        (hrst_n),
    .test_mode     (test_mode),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hrdata        (ahb_hrdata),
    .hresp         (ahb_hresp),
    .settings      (settings_fab),
    .run_req       (run_req),
    .clear_req     (clear_req),
    .running_w     (running),
    .clear_ack_w   (clear_ack),
    .adc_en_pin    (adc_en_pin),
    .adc_cfg_pin   (adc_cfg_pin),
    .acc_start     (acc_start),
    .acc_kind      (acc_kind),
    .acc_index     (acc_index),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_error     (acc_error),
    .acc_rdata32   (acc_rdata32),
    .hold_data     (hold_data),
    .w_in_reset    (w_in_reset),
    .w_reset_event (w_reset_event)
  );

endmodule
