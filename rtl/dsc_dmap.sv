module dsc_dmap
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
  output logic [63:0]  wdata
);

  // codes of the part being filled, unclassified windows reading 11
  logic [63:0] part_codes;
  logic [2:0]  next_part;

  // pending writes cover parts write_part to last_part of write_wedge
  logic        write_pending;
  logic [1:0]  write_part;
  logic [1:0]  last_part;
  logic [8:0]  write_wedge;

  logic        part_full;
  logic        tail;
  logic        issue;

  assign part_full = win_valid & (win.index[4:0] == 5'd31);
  assign tail = wedge_end & (write_pending | part_full | ~next_part[2]);
  assign issue = gnt & write_pending;

  // the words of a part are written as soon as its last window closes, and the
  // rest of the map at the wedge end; both ranges always join
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_part <= '0;
      last_part <= '0;
      next_part <= '0;
    end else begin
      if (issue) begin
        write_part <= write_part + 2'd1;
        if (write_part == last_part) begin
          write_pending <= 1'b0;
        end
      end
      if (part_full) begin
        write_pending <= 1'b1;
        write_part <= win.index[6:5];
        last_part <= win.index[6:5];
        next_part <= {1'b0, win.index[6:5]} + 3'd1;
      end
      if (tail) begin
        write_pending <= 1'b1;
        last_part <= 2'd3;
        if (~write_pending & ~part_full) begin
          write_part <= next_part[1:0];
        end
      end
      if (wedge_end) begin
        next_part <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (part_full) begin
      write_wedge <= win.wedge;
    end else if (wedge_end & ~write_pending) begin
      write_wedge <= end_wedge;
    end
  end

  // code buffer, refilled with 11 after every word written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_codes <= '1;
    end else begin
      if (issue) begin
        part_codes <= '1;
      end
      for (int w = 0; w < 32; w++) begin
        if (win_valid && win.index[4:0] == 5'(w)) begin
          part_codes[2*w +: 2] <= win.code;
        end
      end
    end
  end

  assign req = write_pending;
  assign ce = issue;
  assign we = 1'b1;
  assign addr = {write_wedge, write_part};
  assign wdata = part_codes;
  assign busy = write_pending | wedge_end;

endmodule
