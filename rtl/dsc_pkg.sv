package dsc_pkg;

  // equalizer size
  localparam int TAPS = 10;

  // extra error fan-out stages beyond the planned one (0 to 2)
  localparam int FANOUT_EXTRA = 0;

  // cycles from a coefficient's use to the first use of its update
  localparam int ADAPT_DELAY = 6 + FANOUT_EXTRA;

  // pipeline stage of the error fan-out registers, counted from the sample register
  localparam int FANOUT_STAGE = 4 + FANOUT_EXTRA;

  // sample history per reader: the FIR taps plus two samples per cycle of update lag
  localparam int LINE_LEN = TAPS + 1 + 2 * FANOUT_STAGE;

  localparam int SAMPLE_W = 6;
  localparam int COEF_W = 8;
  localparam int ACC_W = 18;
  localparam int SUM_W = 19;
  localparam int TGT_W = 9;
  localparam int CORR_SQ_W = 23;
  localparam int CORR_X_W = 24;

  localparam logic [31:0] ID_VALUE = 32'h0D5C_0100;

  // word-access request kinds
  typedef enum logic [1:0] {
    ACC_COEF_RD = 2'd0,
    ACC_COEF_WR = 2'd1,
    ACC_DROP_RD = 2'd2,
    ACC_RECORD_RD = 2'd3
  } acc_kind_t;

  // settings copied into the word domain at run start
  typedef struct packed {
    logic [3:0] mu;
    logic [2:0] eshift;
    logic [8:0] sync_offset;
    logic [30:0] seed_main;
    logic [30:0] seed_adj;
    logic [2:0][5:0] g_mm;
    logic [2:0][5:0] g_ma;
    logic [2:0][5:0] g_aa;
    logic [2:0][5:0] g_am;
    logic [23:0] t_cross;
    logic [23:0] t_main;
    logic [23:0] t_adj;
    logic [3:0] n_offset;
    logic adapt;
  } settings_t;

  // result of one classified window
  typedef struct packed {
    logic [1:0] code;
    logic [8:0] wedge;
    logic [6:0] index;
    logic [22:0] s_mm;
    logic [22:0] s_aa;
    logic signed [23:0] s_ma;
  } window_t;

endpackage
