module dsc_ahb
  import dsc_pkg::*;
(
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         test_mode,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  output settings_t    settings,
  output logic         run_req,
  output logic         clear_req,
  input  logic         running_w,
  input  logic         clear_ack_w,
  output logic         adc_en_pin,
  output logic [7:0]   adc_cfg_pin,
  output logic         acc_start,
  output acc_kind_t    acc_kind,
  output logic [9:0]   acc_index,
  output logic [31:0]  acc_wdata,
  input  logic         acc_done,
  input  logic         acc_error,
  input  logic [31:0]  acc_rdata32,
  input  logic [255:0] hold_data,
  input  logic         w_in_reset,
  input  logic         w_reset_event
);

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_DATA,
    BUS_ACCESS,
    BUS_ERROR
  } bus_state_t;

  // fabric register offsets
  localparam logic [7:0] OFS_ID = 8'h00;
  localparam logic [7:0] OFS_CTRL = 8'h04;
  localparam logic [7:0] OFS_STATUS = 8'h08;
  localparam logic [7:0] OFS_ADC_CTRL = 8'h0C;
  localparam logic [7:0] OFS_ADC_CFG = 8'h10;
  localparam logic [7:0] OFS_EQ_CFG = 8'h14;
  localparam logic [7:0] OFS_SYNC_OFFSET = 8'h18;
  localparam logic [7:0] OFS_SEED_MAIN = 8'h1C;
  localparam logic [7:0] OFS_SEED_ADJ = 8'h20;
  localparam logic [7:0] OFS_TGT_MM = 8'h24;
  localparam logic [7:0] OFS_TGT_MA = 8'h28;
  localparam logic [7:0] OFS_TGT_AA = 8'h2C;
  localparam logic [7:0] OFS_TGT_AM = 8'h30;
  localparam logic [7:0] OFS_T_CROSS = 8'h34;
  localparam logic [7:0] OFS_T_MAIN = 8'h38;
  localparam logic [7:0] OFS_T_ADJ = 8'h3C;
  localparam logic [7:0] OFS_N_OFFSET = 8'h40;
  localparam logic [7:0] OFS_EVT_DROP = 8'h44;

  bus_state_t state;
  logic accept;
  logic ready_q;
  logic resp_q;

  // address phase
  logic [15:0] addr_q;
  logic write_q;
  logic size_ok_q;

  // decode
  logic [7:0] offset;
  logic in_fabric;
  logic in_coef;
  logic in_stat;
  logic in_dmap;
  logic in_record;
  logic [1:0] coef_fir;
  logic [3:0] coef_tap;
  logic rec_group;
  logic [8:0] rec_wedge;
  logic [2:0] rec_word;
  logic tag_hit;
  logic [31:0] hold_word;

  // registers
  logic ctrl_run;
  logic ctrl_adapt;
  logic clear_pending;
  logic wreset_seen;
  logic adc_en;
  logic [7:0] adc_cfg;
  logic [3:0] eq_mu;
  logic [2:0] eq_eshift;
  logic [8:0] sync_offset;
  logic [30:0] seed_main;
  logic [30:0] seed_adj;
  logic [2:0][5:0] tgt_mm;
  logic [2:0][5:0] tgt_ma;
  logic [2:0][5:0] tgt_aa;
  logic [2:0][5:0] tgt_am;
  logic [23:0] t_cross;
  logic [23:0] t_main;
  logic [23:0] t_adj;
  logic [3:0] n_offset;
  logic [31:0] reg_rdata;
  logic reg_known;
  logic reg_setting;

  // held-record tag
  logic tag_valid;
  logic tag_group;
  logic [8:0] tag_wedge;

  // word-domain status
  logic running_sync;
  logic clear_ack_sync;
  logic word_reset;

  // write checks
  logic new_run;
  logic new_adapt;
  logic new_clear;
  logic ctrl_bad;

  // macro pins
  logic en_cmd;
  logic en_pin_q;
  logic cfg_on_q;
  logic [7:0] cfg_pin_q;

  sync_bit u_running_sync (
    .clk (hclk),
    .d   (running_w),
    .q   (running_sync)
  );

  sync_bit u_clear_ack_sync (
    .clk (hclk),
    .d   (clear_ack_w),
    .q   (clear_ack_sync)
  );

  assign word_reset = w_in_reset | w_reset_event;

  assign accept = (state == BUS_IDLE) && hsel && hready && htrans[1];

  always_ff @(posedge hclk) begin
    if (accept) begin
      addr_q <= haddr;
      write_q <= hwrite;
      size_ok_q <= (hsize == 3'd2) && (haddr[1:0] == 2'b00);
    end
  end

  // address map
  assign offset = addr_q[7:0];
  assign in_fabric = (addr_q[15:8] == 8'h00);
  assign in_coef = (addr_q[15:8] == 8'h01);
  assign in_stat = (addr_q[15:14] == 2'b01);
  assign in_dmap = (addr_q[15:14] == 2'b10);
  assign in_record = in_stat | in_dmap;
  assign coef_fir = addr_q[7:6];
  assign coef_tap = addr_q[5:2];
  assign rec_group = in_dmap;
  assign rec_wedge = addr_q[13:5];
  assign rec_word = addr_q[4:2];

  assign tag_hit = tag_valid && (tag_group == rec_group) && (tag_wedge == rec_wedge);
  assign hold_word = hold_data[32*rec_word +: 32];

  // register read
  always_comb begin
    reg_rdata = '0;
    reg_known = 1'b1;
    reg_setting = 1'b0;
    case (offset)
      OFS_ID: reg_rdata = ID_VALUE;
      OFS_CTRL: reg_rdata = {23'd0, clear_pending, 6'd0, ctrl_adapt, ctrl_run};
      OFS_STATUS: reg_rdata = {28'd0, wreset_seen, clear_pending, running_sync, w_in_reset};
      OFS_ADC_CTRL: reg_rdata = {31'd0, adc_en};
      OFS_ADC_CFG: reg_rdata = {24'd0, adc_cfg};
      OFS_EQ_CFG: begin
        reg_rdata = {21'd0, eq_eshift, 4'd0, eq_mu};
        reg_setting = 1'b1;
      end
      OFS_SYNC_OFFSET: begin
        reg_rdata = {23'd0, sync_offset};
        reg_setting = 1'b1;
      end
      OFS_SEED_MAIN: begin
        reg_rdata = {1'b0, seed_main};
        reg_setting = 1'b1;
      end
      OFS_SEED_ADJ: begin
        reg_rdata = {1'b0, seed_adj};
        reg_setting = 1'b1;
      end
      OFS_TGT_MM: begin
        reg_rdata = {10'd0, tgt_mm[2], 2'd0, tgt_mm[1], 2'd0, tgt_mm[0]};
        reg_setting = 1'b1;
      end
      OFS_TGT_MA: begin
        reg_rdata = {10'd0, tgt_ma[2], 2'd0, tgt_ma[1], 2'd0, tgt_ma[0]};
        reg_setting = 1'b1;
      end
      OFS_TGT_AA: begin
        reg_rdata = {10'd0, tgt_aa[2], 2'd0, tgt_aa[1], 2'd0, tgt_aa[0]};
        reg_setting = 1'b1;
      end
      OFS_TGT_AM: begin
        reg_rdata = {10'd0, tgt_am[2], 2'd0, tgt_am[1], 2'd0, tgt_am[0]};
        reg_setting = 1'b1;
      end
      OFS_T_CROSS: begin
        reg_rdata = {8'd0, t_cross};
        reg_setting = 1'b1;
      end
      OFS_T_MAIN: begin
        reg_rdata = {8'd0, t_main};
        reg_setting = 1'b1;
      end
      OFS_T_ADJ: begin
        reg_rdata = {8'd0, t_adj};
        reg_setting = 1'b1;
      end
      OFS_N_OFFSET: begin
        reg_rdata = {28'd0, n_offset};
        reg_setting = 1'b1;
      end
      OFS_EVT_DROP: reg_rdata = '0;
      default: reg_known = 1'b0;
    endcase
  end

  // CTRL write rules
  assign new_run = hwdata[0];
  assign new_adapt = hwdata[1];
  assign new_clear = hwdata[8];

  always_comb begin
    ctrl_bad = 1'b0;
    if (ctrl_run && (new_clear || (new_adapt != ctrl_adapt))) begin
      ctrl_bad = 1'b1;
    end
    if ((new_run || new_clear) && (w_in_reset || (running_sync && !ctrl_run) || (new_run && new_clear))) begin
      ctrl_bad = 1'b1;
    end
    if (new_run && clear_pending) begin
      ctrl_bad = 1'b1;
    end
  end

  // transfers
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state <= BUS_IDLE;
      ready_q <= 1'b1;
      resp_q <= 1'b0;
      hrdata <= '0;
      acc_start <= 1'b0;
      acc_kind <= ACC_COEF_RD;
      acc_index <= '0;
      acc_wdata <= '0;
      ctrl_run <= 1'b0;
      ctrl_adapt <= 1'b0;
      clear_pending <= 1'b0;
      clear_req <= 1'b0;
      wreset_seen <= 1'b0;
      adc_en <= 1'b0;
      adc_cfg <= '0;
      eq_mu <= 4'd8;
      eq_eshift <= 3'd2;
      sync_offset <= '0;
      seed_main <= 31'h0000_0001;
      seed_adj <= 31'h4000_0000;
      tgt_mm <= '0;
      tgt_ma <= '0;
      tgt_aa <= '0;
      tgt_am <= '0;
      t_cross <= 24'hFF_FFFF;
      t_main <= 24'hFF_FFFF;
      t_adj <= 24'hFF_FFFF;
      n_offset <= 4'd4;
      tag_valid <= 1'b0;
      tag_group <= 1'b0;
      tag_wedge <= '0;
    end else begin
      acc_start <= 1'b0;

      case (state)
        BUS_IDLE: begin
          resp_q <= 1'b0;
          if (accept) begin
            ready_q <= 1'b0;
            state <= BUS_DATA;
          end else begin
            ready_q <= 1'b1;
          end
        end

        BUS_DATA: begin
          if (!size_ok_q) begin
            resp_q <= 1'b1;
            state <= BUS_ERROR;
          end else if (in_fabric && !reg_known) begin
            resp_q <= 1'b1;
            state <= BUS_ERROR;
          end else if (in_fabric && offset == OFS_EVT_DROP && !write_q) begin
            if (w_in_reset) begin
              resp_q <= 1'b1;
              state <= BUS_ERROR;
            end else begin
              acc_start <= 1'b1;
              acc_kind <= ACC_DROP_RD;
              acc_index <= '0;
              state <= BUS_ACCESS;
            end
          end else if (in_fabric && !write_q) begin
            hrdata <= reg_rdata;
            ready_q <= 1'b1;
            state <= BUS_IDLE;
          end else if (in_fabric) begin
            if ((offset == OFS_CTRL && ctrl_bad) || (reg_setting && ctrl_run)) begin
              resp_q <= 1'b1;
              state <= BUS_ERROR;
            end else begin
              ready_q <= 1'b1;
              state <= BUS_IDLE;
              case (offset)
                OFS_CTRL: begin
                  ctrl_run <= new_run;
                  ctrl_adapt <= new_adapt;
                  if (new_clear) begin
                    clear_pending <= 1'b1;
                    tag_valid <= 1'b0;
                  end
                end
                OFS_STATUS: begin
                  if (hwdata[3]) begin
                    wreset_seen <= 1'b0;
                  end
                end
                OFS_ADC_CTRL: adc_en <= hwdata[0];
                OFS_ADC_CFG: adc_cfg <= hwdata[7:0];
                OFS_EQ_CFG: begin
                  eq_mu <= hwdata[3:0];
                  eq_eshift <= hwdata[10:8];
                end
                OFS_SYNC_OFFSET: sync_offset <= hwdata[8:0];
                OFS_SEED_MAIN: seed_main <= hwdata[30:0];
                OFS_SEED_ADJ: seed_adj <= hwdata[30:0];
                OFS_TGT_MM: tgt_mm <= {hwdata[21:16], hwdata[13:8], hwdata[5:0]};
                OFS_TGT_MA: tgt_ma <= {hwdata[21:16], hwdata[13:8], hwdata[5:0]};
                OFS_TGT_AA: tgt_aa <= {hwdata[21:16], hwdata[13:8], hwdata[5:0]};
                OFS_TGT_AM: tgt_am <= {hwdata[21:16], hwdata[13:8], hwdata[5:0]};
                OFS_T_CROSS: t_cross <= hwdata[23:0];
                OFS_T_MAIN: t_main <= hwdata[23:0];
                OFS_T_ADJ: t_adj <= hwdata[23:0];
                OFS_N_OFFSET: n_offset <= hwdata[3:0];
                default: begin
                end
              endcase
            end
          end else if (in_coef) begin
            if (coef_tap >= 4'(TAPS) || w_in_reset || (write_q && (ctrl_run || running_sync))) begin
              resp_q <= 1'b1;
              state <= BUS_ERROR;
            end else begin
              acc_start <= 1'b1;
              acc_kind <= write_q ? ACC_COEF_WR : ACC_COEF_RD;
              acc_index <= {4'd0, coef_fir, coef_tap};
              acc_wdata <= hwdata;
              state <= BUS_ACCESS;
            end
          end else if (in_record) begin
            if (write_q || w_in_reset) begin
              resp_q <= 1'b1;
              state <= BUS_ERROR;
            end else if (clear_pending) begin
              // a record read waits here until the clear has finished
              state <= BUS_DATA;
            end else if (rec_word != 3'd0 && tag_hit) begin
              hrdata <= hold_word;
              ready_q <= 1'b1;
              state <= BUS_IDLE;
            end else begin
              tag_valid <= 1'b0;
              acc_start <= 1'b1;
              acc_kind <= ACC_RECORD_RD;
              acc_index <= {rec_group, rec_wedge};
              state <= BUS_ACCESS;
            end
          end else begin
            resp_q <= 1'b1;
            state <= BUS_ERROR;
          end
        end

        BUS_ACCESS: begin
          if (acc_done) begin
            if (acc_error) begin
              resp_q <= 1'b1;
              state <= BUS_ERROR;
            end else begin
              if (!write_q) begin
                hrdata <= in_record ? hold_word : acc_rdata32;
              end
              ready_q <= 1'b1;
              state <= BUS_IDLE;
              if (in_record) begin
                tag_valid <= 1'b1;
                tag_group <= rec_group;
                tag_wedge <= rec_wedge;
              end
            end
          end
        end

        BUS_ERROR: begin
          ready_q <= 1'b1;
          state <= BUS_IDLE;
        end

        default: begin
          ready_q <= 1'b1;
          resp_q <= 1'b0;
          state <= BUS_IDLE;
        end
      endcase

      // clear handshake
      if (clear_req && clear_ack_sync) begin
        clear_req <= 1'b0;
        clear_pending <= 1'b0;
      end else if (clear_pending && !clear_req && !clear_ack_sync) begin
        clear_req <= 1'b1;
      end

      if (w_in_reset) begin
        wreset_seen <= 1'b1;
      end

      // a word reset stops the run, drops a pending clear and the held record
      if (word_reset) begin
        ctrl_run <= 1'b0;
        clear_pending <= 1'b0;
        clear_req <= 1'b0;
        tag_valid <= 1'b0;
      end
    end
  end

  assign hreadyout = ready_q & hrst_n;
  assign hresp = resp_q & hrst_n;

  assign run_req = ctrl_run;

  always_comb begin
    settings.mu = eq_mu;
    settings.eshift = eq_eshift;
    settings.sync_offset = sync_offset;
    settings.seed_main = seed_main;
    settings.seed_adj = seed_adj;
    settings.g_mm = tgt_mm;
    settings.g_ma = tgt_ma;
    settings.g_aa = tgt_aa;
    settings.g_am = tgt_am;
    settings.t_cross = t_cross;
    settings.t_main = t_main;
    settings.t_adj = t_adj;
    settings.n_offset = n_offset;
    settings.adapt = ctrl_adapt;
  end

  // macro enable and configuration
  // these flops have no reset, so that a fabric reset also takes the pins down
  // in order. cfg returns to zero one cycle before en falls, and en rises one
  // cycle before cfg leaves zero
  assign en_cmd = adc_en & hrst_n & ~test_mode;

  always_ff @(posedge hclk) begin
    en_pin_q <= en_cmd | cfg_on_q;
    cfg_on_q <= en_cmd & en_pin_q;
    cfg_pin_q <= (en_cmd & en_pin_q) ? adc_cfg : 8'd0;
  end

  // scan shifting must not reach the macro
  assign adc_en_pin = en_pin_q & ~test_mode;
  assign adc_cfg_pin = cfg_pin_q & {8{~test_mode}};

endmodule
