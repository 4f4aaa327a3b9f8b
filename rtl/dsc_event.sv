module dsc_event
  import dsc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         win_valid,
  input  window_t      win,

  output logic [31:0]  evt_data,
  output logic         evt_valid,
  input  logic         evt_ready,

  output logic [15:0]  drop_count
);

  localparam int ARRAY_DEPTH = 7;

  logic        post;
  logic [13:0] metric;

  logic        post_p1;
  logic [31:0] word_p1;
  logic        post_p2;
  logic [31:0] word_p2;

  logic [31:0] array_data [ARRAY_DEPTH];
  logic [2:0]  array_count;
  logic [2:0]  read_ptr;
  logic [2:0]  write_ptr;
  logic        out_valid;
  logic [31:0] out_data;

  logic        pop;
  logic        full;
  logic        push;
  logic        to_array;
  logic        from_array;

  // event word
  assign post = win_valid & (win.code == 2'b01 || win.code == 2'b10);

  always_comb begin
    if (win.code == 2'b01) begin
      metric = win.s_ma[22] ? 14'h3FFF : win.s_ma[21:8];
    end else begin
      metric = win.s_aa[22] ? 14'h3FFF : win.s_aa[21:8];
    end
  end

  // two pipeline registers towards the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_p1 <= 1'b0;
      post_p2 <= 1'b0;
    end else begin
      post_p1 <= post;
      post_p2 <= post_p1;
    end
  end

  always_ff @(posedge clk) begin
    word_p1 <= {win.code, win.wedge, win.index, metric};
    word_p2 <= word_p1;
  end

  // fifo of eight entries, the first of them the output register
  assign pop = out_valid & evt_ready;
  assign full = out_valid & (array_count == 3'(ARRAY_DEPTH));
  assign push = post_p2 & ~full;
  assign from_array = pop & (array_count != 3'd0);
  assign to_array = push & out_valid & ~(pop & (array_count == 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      array_count <= '0;
      read_ptr <= '0;
      write_ptr <= '0;
    end else begin
      if (push | pop) begin
        out_valid <= push | from_array | (out_valid & ~pop);
      end
      if (from_array) begin
        read_ptr <= (read_ptr == 3'(ARRAY_DEPTH - 1)) ? 3'd0 : read_ptr + 3'd1;
      end
      if (to_array) begin
        write_ptr <= (write_ptr == 3'(ARRAY_DEPTH - 1)) ? 3'd0 : write_ptr + 3'd1;
      end
      array_count <= array_count + 3'(to_array) - 3'(from_array);
    end
  end

  always_ff @(posedge clk) begin
    if (to_array) begin
      array_data[write_ptr] <= word_p2;
    end
    if (from_array) begin
      out_data <= array_data[read_ptr];
    end else if (push & ~to_array) begin
      out_data <= word_p2;
    end
  end

  // evt_valid falls with the asynchronous reset even while the clock is stopped
  assign evt_valid = out_valid & rst_n;
  assign evt_data = out_data;

  // drop counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (post_p2 & full & (drop_count != 16'hFFFF)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule
