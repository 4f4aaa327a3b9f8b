module dsc_shadow
  import dsc_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      run_req,
  input  logic      clear_req,
  input  settings_t settings_in,
  input  logic      scan_busy,
  input  logic      clear_busy,
  output settings_t settings,
  output logic      run_clk_en,
  output logic      run_active,
  output logic      lms_active,
  output logic      running,
  output logic      clear_start,
  output logic      clear_ack
);

  // the equalizer clock starts this long before run_active, so that both delay
  // lines hold real samples. the wait also outlasts the fabric's reaction to a
  // word reset, so a run taken just after one is dropped before a wedge opens
  localparam int FILL_CYCLES = 16;

  // time for the classifier to raise scan_busy after run_active falls, and
  // for the updates of the last measured pairs to reach the coefficients
  localparam int STOP_CYCLES = ADAPT_DELAY + 2;

  typedef enum logic [1:0] {
    RUN_IDLE,
    RUN_FILL,
    RUN_ON,
    RUN_STOP
  } run_state_t;

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_WAIT_BUSY,
    CLEAR_WAIT_DONE,
    CLEAR_ACK
  } clear_state_t;

  logic run_sync;
  logic clear_sync;
  logic [1:0] sync_fresh;
  logic run_armed;
  logic clear_armed;
  logic run_on;
  logic clear_on;
  logic run_take;
  logic clear_take;
  run_state_t run_state;
  run_state_t run_next;
  clear_state_t clear_state;
  logic [4:0] count;
  logic [4:0] count_next;
  settings_t settings_next;
  logic clear_ack_q;

  sync_bit u_run_sync (
    .clk (clk),
    .d   (run_req),
    .q   (run_sync)
  );

  sync_bit u_clear_sync (
    .clk (clk),
    .d   (clear_req),
    .q   (clear_sync)
  );

  // a request counts only once it has been seen low since the reset ended
  // the synchronizers keep running through the reset, so their first two
  // outputs after it were sampled before it ended and are not trusted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_fresh <= '0;
      run_armed <= 1'b0;
      clear_armed <= 1'b0;
    end else begin
      sync_fresh <= {sync_fresh[0], 1'b1};
      if (sync_fresh[1] && !run_sync) begin
        run_armed <= 1'b1;
      end
      if (sync_fresh[1] && !clear_sync) begin
        clear_armed <= 1'b1;
      end
    end
  end

  assign run_on = run_sync & run_armed;
  assign clear_on = clear_sync & clear_armed;

  // run and clear exclude each other
  assign run_take = (run_state == RUN_IDLE) && (clear_state == CLEAR_IDLE) && run_on;
  assign clear_take = (run_state == RUN_IDLE) && (clear_state == CLEAR_IDLE) && clear_on && !run_on;

  // run sequence
  always_comb begin
    run_next = run_state;
    count_next = count;
    settings_next = settings;
    case (run_state)
      RUN_IDLE: begin
        if (run_take) begin
          run_next = RUN_FILL;
          count_next = 5'(FILL_CYCLES - 1);
          settings_next = settings_in;
        end
      end
      RUN_FILL: begin
        if (!run_on) begin
          run_next = RUN_STOP;
          count_next = 5'(STOP_CYCLES - 1);
        end else if (count == '0) begin
          run_next = RUN_ON;
        end else begin
          count_next = count - 5'd1;
        end
      end
      RUN_ON: begin
        if (!run_on) begin
          run_next = RUN_STOP;
          count_next = 5'(STOP_CYCLES - 1);
        end
      end
      RUN_STOP: begin
        if (count != '0) begin
          count_next = count - 5'd1;
        end else if (!scan_busy) begin
          run_next = RUN_IDLE;
        end
      end
      default: begin
        run_next = RUN_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_state <= RUN_IDLE;
      count <= '0;
      settings <= '0;
      run_active <= 1'b0;
      lms_active <= 1'b0;
      running <= 1'b0;
      run_clk_en <= 1'b0;
    end else begin
      run_state <= run_next;
      count <= count_next;
      settings <= settings_next;
      run_active <= (run_next == RUN_ON);
      lms_active <= ((run_next == RUN_ON) || (run_next == RUN_STOP && count_next != '0)) && settings_next.adapt;
      running <= (run_next == RUN_ON) || (run_next == RUN_STOP);
      run_clk_en <= (run_next != RUN_IDLE) || scan_busy;
    end
  end

  // clear handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_state <= CLEAR_IDLE;
      clear_start <= 1'b0;
      clear_ack_q <= 1'b0;
    end else begin
      clear_start <= 1'b0;
      case (clear_state)
        CLEAR_IDLE: begin
          if (clear_take) begin
            clear_start <= 1'b1;
            clear_state <= CLEAR_WAIT_BUSY;
          end
        end
        CLEAR_WAIT_BUSY: begin
          if (clear_busy) begin
            clear_state <= CLEAR_WAIT_DONE;
          end
        end
        CLEAR_WAIT_DONE: begin
          if (!clear_busy) begin
            clear_ack_q <= 1'b1;
            clear_state <= CLEAR_ACK;
          end
        end
        CLEAR_ACK: begin
          if (!clear_sync) begin
            clear_ack_q <= 1'b0;
            clear_state <= CLEAR_IDLE;
          end
        end
        default: begin
          clear_state <= CLEAR_IDLE;
        end
      endcase
    end
  end

  // a stopped word clock must not hold the acknowledge high
  assign clear_ack = clear_ack_q & rst_n;

endmodule
