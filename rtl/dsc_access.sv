module dsc_access
  import dsc_pkg::*;
(
  input  logic             hclk,
  input  logic             hrst_n,
  input  logic             req_start,
  input  acc_kind_t        req_kind,
  input  logic [9:0]       req_index,
  input  logic [31:0]      req_wdata,
  output logic             req_done,
  output logic             req_error,
  output logic [31:0]      rdata32,
  output logic [255:0]     hold_data,
  output logic             w_in_reset,
  output logic             w_reset_event,
  input  logic             wclk,
  input  logic             wrst_n,
  output logic             coef_wr,
  output logic [5:0]       coef_idx,
  output logic [ACC_W-1:0] coef_wdata,
  input  logic [ACC_W-1:0] coef_rdata,
  input  logic [15:0]      drop_count,
  output logic             rec_req,
  output logic             rec_group,
  output logic [8:0]       rec_wedge,
  input  logic             rec_qvalid,
  input  logic [1:0]       rec_qidx,
  input  logic [63:0]      rec_qdata,
  input  logic             rec_done
);

  // fabric cycles that the reset view is held after the notice is answered,
  // enough for a notice raised again by a second reset to arrive
  localparam int SETTLE_CYCLES = 7;

  typedef enum logic [1:0] {
    FAB_IDLE,
    FAB_WAIT_ACK_LOW,
    FAB_REQ
  } fab_state_t;

  typedef enum logic [2:0] {
    WORD_IDLE,
    WORD_ISSUE,
    WORD_COEF_WRITE,
    WORD_COEF_READ,
    WORD_RECORD,
    WORD_ACK
  } word_state_t;

  // fabric side
  fab_state_t fab_state;
  logic req;
  acc_kind_t kind_fab;
  logic [9:0] index_fab;
  logic [ACC_W-1:0] wdata_fab;
  logic ack_sync;
  logic notice_sync;
  logic wrst_n_sync;
  logic notice_ack;
  logic [2:0] settle;
  logic in_reset_now;

  // word side
  word_state_t word_state;
  logic ack_q;
  logic ack;
  logic req_sync;
  logic notice_ack_sync;
  logic notice;
  logic notice_armed;
  logic word_ready;
  logic req_armed;
  logic take;
  acc_kind_t kind_word;
  logic [9:0] index_word;
  logic [ACC_W-1:0] wdata_word;

  // word reset seen from the fabric
  // every word reset raises notice, which stays high until the fabric has
  // answered it, so a reset shorter than an hclk period is never missed
  sync_bit u_wrst_sync (
    .clk (hclk),
    .d   (wrst_n),
    .q   (wrst_n_sync)
  );

  sync_bit u_notice_sync (
    .clk (hclk),
    .d   (notice),
    .q   (notice_sync)
  );

  sync_bit u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  assign in_reset_now = !wrst_n_sync || notice_sync || notice_ack || (settle != '0);

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      notice_ack <= 1'b0;
      settle <= '0;
      w_in_reset <= 1'b1;
      w_reset_event <= 1'b0;
    end else begin
      notice_ack <= notice_sync && wrst_n_sync;
      if (!wrst_n_sync || notice_sync || notice_ack) begin
        settle <= 3'(SETTLE_CYCLES);
      end else if (settle != '0) begin
        settle <= settle - 3'd1;
      end
      w_in_reset <= in_reset_now;
      w_reset_event <= in_reset_now && !w_in_reset;
    end
  end

  // fabric request
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      fab_state <= FAB_IDLE;
      req <= 1'b0;
      req_done <= 1'b0;
      req_error <= 1'b0;
    end else begin
      req_done <= 1'b0;
      req_error <= 1'b0;
      case (fab_state)
        FAB_IDLE: begin
          if (req_start) begin
            fab_state <= FAB_WAIT_ACK_LOW;
          end
        end
        FAB_WAIT_ACK_LOW: begin
          if (in_reset_now) begin
            req_done <= 1'b1;
            req_error <= 1'b1;
            fab_state <= FAB_IDLE;
          end else if (!ack_sync) begin
            req <= 1'b1;
            fab_state <= FAB_REQ;
          end
        end
        FAB_REQ: begin
          if (in_reset_now) begin
            req <= 1'b0;
            req_done <= 1'b1;
            req_error <= 1'b1;
            fab_state <= FAB_IDLE;
          end else if (ack_sync) begin
            req <= 1'b0;
            req_done <= 1'b1;
            fab_state <= FAB_IDLE;
          end
        end
        default: begin
          req <= 1'b0;
          fab_state <= FAB_IDLE;
        end
      endcase
    end
  end

  // request contents, stable while req is high
  always_ff @(posedge hclk) begin
    if (fab_state == FAB_IDLE && req_start) begin
      kind_fab <= req_kind;
      index_fab <= req_index;
      wdata_fab <= req_wdata[ACC_W-1:0];
    end
  end

  // word side
  sync_bit u_req_sync (
    .clk (wclk),
    .d   (req),
    .q   (req_sync)
  );

  sync_bit u_notice_ack_sync (
    .clk (wclk),
    .d   (notice_ack),
    .q   (notice_ack_sync)
  );

  // reset notice
  // an answer still high from an earlier notice is not taken. notice drops
  // until the fabric has lowered that answer, then rises again
  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      notice <= 1'b1;
      notice_armed <= 1'b0;
    end else if (!notice_armed) begin
      if (!notice_ack_sync) begin
        notice_armed <= 1'b1;
        notice <= 1'b1;
      end else begin
        notice <= 1'b0;
      end
    end else if (notice_ack_sync) begin
      notice <= 1'b0;
    end
  end

  assign word_ready = notice_armed && !notice;

  // requests are taken once seen low after the notice has been answered
  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      req_armed <= 1'b0;
    end else if (!word_ready) begin
      req_armed <= 1'b0;
    end else if (!req_sync) begin
      req_armed <= 1'b1;
    end
  end

  assign take = (word_state == WORD_IDLE) && word_ready && req_armed && req_sync;

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      word_state <= WORD_IDLE;
      ack_q <= 1'b0;
      coef_wr <= 1'b0;
      rec_req <= 1'b0;
    end else begin
      coef_wr <= 1'b0;
      case (word_state)
        WORD_IDLE: begin
          if (take) begin
            word_state <= WORD_ISSUE;
          end
        end
        WORD_ISSUE: begin
          case (kind_word)
            ACC_COEF_WR: begin
              coef_wr <= 1'b1;
              word_state <= WORD_COEF_WRITE;
            end
            ACC_COEF_RD: begin
              word_state <= WORD_COEF_READ;
            end
            ACC_DROP_RD: begin
              ack_q <= 1'b1;
              word_state <= WORD_ACK;
            end
            default: begin
              rec_req <= 1'b1;
              word_state <= WORD_RECORD;
            end
          endcase
        end
        WORD_COEF_WRITE: begin
          ack_q <= 1'b1;
          word_state <= WORD_ACK;
        end
        WORD_COEF_READ: begin
          ack_q <= 1'b1;
          word_state <= WORD_ACK;
        end
        WORD_RECORD: begin
          if (rec_done) begin
            rec_req <= 1'b0;
            ack_q <= 1'b1;
            word_state <= WORD_ACK;
          end
        end
        WORD_ACK: begin
          if (!req_sync) begin
            ack_q <= 1'b0;
            word_state <= WORD_IDLE;
          end
        end
        default: begin
          word_state <= WORD_IDLE;
        end
      endcase
    end
  end

  // request copy and read data
  always_ff @(posedge wclk) begin
    if (take) begin
      kind_word <= kind_fab;
      index_word <= index_fab;
      wdata_word <= wdata_fab;
    end
    if (word_state == WORD_ISSUE && kind_word == ACC_DROP_RD) begin
      rdata32 <= {16'd0, drop_count};
    end
    if (word_state == WORD_COEF_READ) begin
      rdata32 <= {{(32 - ACC_W){coef_rdata[ACC_W-1]}}, coef_rdata};
    end
    for (int q = 0; q < 4; q++) begin
      if (word_state == WORD_RECORD && rec_qvalid && rec_qidx == 2'(q)) begin
        hold_data[64*q +: 64] <= rec_qdata;
      end
    end
  end

  // a stopped word clock must not hold the acknowledge high
  assign ack = ack_q & wrst_n;

  assign coef_idx = index_word[5:0];
  assign coef_wdata = wdata_word;
  assign rec_group = index_word[9];
  assign rec_wedge = index_word[8:0];

endmodule
