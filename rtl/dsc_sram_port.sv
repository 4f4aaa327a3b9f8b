module dsc_sram_port (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              st_req,
  output logic              st_gnt,
  input  logic              st_ce,
  input  logic              st_we,
  input  logic [10:0]       st_addr,
  input  logic [63:0]       st_wdata,
  output logic [63:0]       st_rdata,
  output logic              st_rvalid,

  input  logic              dm_req,
  output logic              dm_gnt,
  input  logic              dm_ce,
  input  logic              dm_we,
  input  logic [10:0]       dm_addr,
  input  logic [63:0]       dm_wdata,

  input  logic              rec_req,
  input  logic              rec_group,
  input  logic [8:0]        rec_wedge,
  output logic              rec_qvalid,
  output logic [1:0]        rec_qidx,
  output logic [63:0]       rec_qdata,
  output logic              rec_done,

  input  logic              clear_start,
  output logic              clear_busy,

  output logic [7:0]        stat_ce,
  output logic              stat_we,
  output logic [7:0]        stat_addr,
  output logic [63:0]       stat_wdata,
  input  logic [7:0][63:0]  stat_rdata,

  output logic [7:0]        dmap_ce,
  output logic              dmap_we,
  output logic [7:0]        dmap_addr,
  output logic [63:0]       dmap_wdata,
  input  logic [7:0][63:0]  dmap_rdata
);

  localparam int READ_LATENCY = 3;

  localparam int STAT = 0;
  localparam int DMAP = 1;

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_SCAN,
    OWNER_RECORD
  } owner_t;

  // arbitration per group
  owner_t      owner [2];
  owner_t      owner_next [2];
  logic [1:0]  scan_req;
  logic [1:0]  scan_ce;
  logic [1:0]  scan_we;
  logic [10:0] scan_addr [2];
  logic [63:0] scan_wdata [2];
  logic [1:0]  record_take;

  // record read
  logic        record_armed;
  logic        record_group;
  logic [1:0]  record_quarter;
  logic        record_start;

  // clear engine
  logic        clear_pending;
  logic        clear_active;
  logic        clear_go;
  logic [7:0]  clear_addr;

  // commands of the current cycle
  logic [7:0]  cmd_ce [2];
  logic [1:0]  cmd_we;
  logic [7:0]  cmd_addr [2];
  logic [63:0] cmd_wdata [2];
  logic        cmd_scan_read;
  logic        cmd_record_read;

  // rising-edge command stage
  logic [7:0]  bus_ce [2];
  logic [1:0]  bus_we;
  logic [7:0]  bus_addr [2];
  logic [63:0] bus_wdata [2];

  // falling-edge launch registers
  logic [7:0]  launch_ce [2];
  logic [1:0]  launch_we;
  logic [7:0]  launch_addr [2];
  logic [63:0] launch_wdata [2];

  // read return
  logic [7:0]        read_sel [2];
  logic [63:0]       read_mux [2];
  logic [63:0]       read_data [2];
  logic [7:0][63:0]  group_rdata [2];
  logic [READ_LATENCY-1:0] scan_read_pipe;
  logic [READ_LATENCY-1:0] record_read_pipe;
  logic [1:0]        record_quarter_pipe [READ_LATENCY];

  assign scan_req = {dm_req, st_req};
  assign scan_ce = {dm_ce, st_ce};
  assign scan_we = {dm_we, st_we};
  assign scan_addr[STAT] = st_addr;
  assign scan_addr[DMAP] = dm_addr;
  assign scan_wdata[STAT] = st_wdata;
  assign scan_wdata[DMAP] = dm_wdata;
  assign group_rdata[STAT] = stat_rdata;
  assign group_rdata[DMAP] = dmap_rdata;

  assign st_gnt = owner[STAT] == OWNER_SCAN;
  assign dm_gnt = owner[DMAP] == OWNER_SCAN;

  // the scanner comes first. a record read is taken once per rise of rec_req and
  // keeps its grant for four consecutive cycles, so it never splits a scanner sequence
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      record_take[g] = rec_req & record_armed & (rec_group == g[0]) & (owner[g] == OWNER_NONE) & ~scan_req[g] & ~clear_busy;
      owner_next[g] = owner[g];
      case (owner[g])
        OWNER_NONE: begin
          if (scan_req[g]) begin
            owner_next[g] = OWNER_SCAN;
          end else if (record_take[g]) begin
            owner_next[g] = OWNER_RECORD;
          end
        end
        OWNER_SCAN: begin
          if (!scan_req[g]) begin
            owner_next[g] = OWNER_NONE;
          end
        end
        OWNER_RECORD: begin
          if (record_quarter == 2'd3) begin
            owner_next[g] = OWNER_NONE;
          end
        end
        default: begin
          owner_next[g] = OWNER_NONE;
        end
      endcase
    end
  end

  assign record_start = |record_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner[STAT] <= OWNER_NONE;
      owner[DMAP] <= OWNER_NONE;
      record_armed <= 1'b0;
      record_quarter <= '0;
    end else begin
      owner[STAT] <= owner_next[STAT];
      owner[DMAP] <= owner_next[DMAP];
      if (!rec_req) begin
        record_armed <= 1'b1;
      end else if (record_start) begin
        record_armed <= 1'b0;
      end
      if (record_start) begin
        record_quarter <= '0;
      end else if (owner[STAT] == OWNER_RECORD || owner[DMAP] == OWNER_RECORD) begin
        record_quarter <= record_quarter + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_start) begin
      record_group <= rec_group;
    end
  end

  // clear engine, started once both groups are free
  assign clear_go = clear_pending & (owner[STAT] == OWNER_NONE) & (owner[DMAP] == OWNER_NONE);
  assign clear_busy = clear_pending | clear_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      clear_active <= 1'b0;
      clear_addr <= '0;
    end else begin
      if (clear_start) begin
        clear_pending <= 1'b1;
      end else if (clear_go) begin
        clear_pending <= 1'b0;
      end
      if (clear_go) begin
        clear_active <= 1'b1;
        clear_addr <= '0;
      end else if (clear_active) begin
        clear_addr <= clear_addr + 8'd1;
        if (clear_addr == 8'hFF) begin
          clear_active <= 1'b0;
        end
      end
    end
  end

  // command selection
  always_comb begin
    cmd_scan_read = 1'b0;
    cmd_record_read = 1'b0;
    for (int g = 0; g < 2; g++) begin
      cmd_ce[g] = '0;
      cmd_we[g] = 1'b0;
      cmd_addr[g] = scan_addr[g][7:0];
      cmd_wdata[g] = scan_wdata[g];
      if (clear_active) begin
        cmd_ce[g] = '1;
        cmd_we[g] = 1'b1;
        cmd_addr[g] = clear_addr;
        cmd_wdata[g] = (g == DMAP) ? '1 : '0;
      end else if (owner[g] == OWNER_SCAN) begin
        cmd_ce[g] = scan_ce[g] ? 8'(1 << scan_addr[g][10:8]) : 8'd0;
        cmd_we[g] = scan_we[g];
        if (g == STAT) begin
          cmd_scan_read = scan_ce[g] & ~scan_we[g];
        end
      end else if (owner[g] == OWNER_RECORD) begin
        cmd_ce[g] = 8'(1 << rec_wedge[8:6]);
        cmd_addr[g] = {rec_wedge[5:0], record_quarter};
        cmd_record_read = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_ce[STAT] <= '0;
      bus_ce[DMAP] <= '0;
      bus_we <= '0;
      read_sel[STAT] <= '0;
      read_sel[DMAP] <= '0;
    end else begin
      bus_ce[STAT] <= cmd_ce[STAT];
      bus_ce[DMAP] <= cmd_ce[DMAP];
      bus_we <= cmd_we;
      read_sel[STAT] <= bus_ce[STAT] & {8{~bus_we[STAT]}};
      read_sel[DMAP] <= bus_ce[DMAP] & {8{~bus_we[DMAP]}};
    end
  end

  always_ff @(posedge clk) begin
    bus_addr[STAT] <= cmd_addr[STAT];
    bus_addr[DMAP] <= cmd_addr[DMAP];
    bus_wdata[STAT] <= cmd_wdata[STAT];
    bus_wdata[DMAP] <= cmd_wdata[DMAP];
  end

  // launch registers in the row channels; the memories' hold needs the half period.
  // the chip enables are gated by the asynchronous reset so that no write follows a stopped clock
  always_ff @(negedge clk) begin
    launch_ce[STAT] <= bus_ce[STAT];
    launch_ce[DMAP] <= bus_ce[DMAP];
    launch_we <= bus_we;
    launch_addr[STAT] <= bus_addr[STAT];
    launch_addr[DMAP] <= bus_addr[DMAP];
    launch_wdata[STAT] <= bus_wdata[STAT];
    launch_wdata[DMAP] <= bus_wdata[DMAP];
  end

  assign stat_ce = launch_ce[STAT] & {8{rst_n}};
  assign stat_we = launch_we[STAT];
  assign stat_addr = launch_addr[STAT];
  assign stat_wdata = launch_wdata[STAT];
  assign dmap_ce = launch_ce[DMAP] & {8{rst_n}};
  assign dmap_we = launch_we[DMAP];
  assign dmap_addr = launch_addr[DMAP];
  assign dmap_wdata = launch_wdata[DMAP];

  // read data along the row, selected by the registered chip enables
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      read_mux[g] = '0;
      for (int i = 0; i < 8; i++) begin
        read_mux[g] = read_mux[g] | (group_rdata[g][i] & {64{read_sel[g][i]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|read_sel[STAT]) begin
      read_data[STAT] <= read_mux[STAT];
    end
    if (|read_sel[DMAP]) begin
      read_data[DMAP] <= read_mux[DMAP];
    end
  end

  // read tags follow the command through the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_read_pipe <= '0;
      record_read_pipe <= '0;
    end else begin
      scan_read_pipe <= {scan_read_pipe[READ_LATENCY-2:0], cmd_scan_read};
      record_read_pipe <= {record_read_pipe[READ_LATENCY-2:0], cmd_record_read};
    end
  end

  always_ff @(posedge clk) begin
    record_quarter_pipe[0] <= record_quarter;
    for (int s = 1; s < READ_LATENCY; s++) begin
      record_quarter_pipe[s] <= record_quarter_pipe[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_done <= 1'b0;
    end else begin
      rec_done <= rec_qvalid & (rec_qidx == 2'd3);
    end
  end

  assign st_rdata = read_data[STAT];
  assign st_rvalid = scan_read_pipe[READ_LATENCY-1];
  assign rec_qdata = record_group ? read_data[DMAP] : read_data[STAT];
  assign rec_qvalid = record_read_pipe[READ_LATENCY-1];
  assign rec_qidx = record_quarter_pipe[READ_LATENCY-1];

endmodule
