`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;

  logic        wresetn;
  logic        servo_wedge_start;
  logic [8:0]  servo_wedge_num;
  logic        servo_sector_sync;
  logic        servo_read_gate;
  logic        servo_clk;
  logic        hclk;
  logic        hresetn;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [31:0] evt_data;
  logic        evt_valid;
  logic        evt_ready;
  logic        evt_clk;
  logic        scan_clk;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  turda_dsc dut (.*);

  bit pattern [CHAINS][CYCLES];
  logic sampled [CHAINS][CYCLES];

  initial begin
    scan_clk = 1'b0;
    forever #(PERIOD / 2) scan_clk = ~scan_clk;
  end

  initial begin
    int mismatches [CHAINS];
    int unknown [CHAINS];
    int failed_chains;
    int first_wrong;

    // shift mode, every other input at rest
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 8'h00;
    wresetn = 1'b0;
    hresetn = 1'b0;
    hclk = 1'b0;
    servo_wedge_start = 1'b0;
    servo_wedge_num = 9'd0;
    servo_sector_sync = 1'b0;
    servo_read_gate = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 16'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = 32'h0;
    ahb_hready = 1'b1;
    evt_ready = 1'b0;

    foreach (pattern[chain, cycle])
      pattern[chain][cycle] = $urandom_range(0, 1);

    // scan_in changes a quarter period after each rising edge, scan_out is read just before the next
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge scan_clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(PERIOD * 0.7);
      for (int chain = 0; chain < CHAINS; chain++)
        sampled[chain][cycle] = scan_out[chain];
    end

    // each bit leaves its chain after the chain's delay, inverted where the chain inverts
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_wrong = -1;
      for (int cycle = DELAY[chain]; cycle < CYCLES; cycle++) begin
        if ($isunknown(sampled[chain][cycle])) begin
          unknown[chain]++;
        end
        if (sampled[chain][cycle] !== (pattern[chain][cycle - DELAY[chain]] ^ INVERTED[chain])) begin
          mismatches[chain]++;
          if (first_wrong < 0)
            first_wrong = cycle;
        end
      end
      if (mismatches[chain] > 0) begin
        failed_chains++;
        $error("scan_shift: chain %0d, %0d flops, %0d of %0d bits wrong (%0d unknown), first at cycle %0d",
               chain, LENGTH[chain], mismatches[chain], CYCLES - DELAY[chain], unknown[chain], first_wrong);
      end else begin
        $display("chain %0d: %0d flops, %0d bits out after %0d cycles", chain, LENGTH[chain],
                 CYCLES - DELAY[chain], DELAY[chain]);
      end
    end

    if (failed_chains == 0)
      $display("PASS scan_shift: %0d chains, %0d flops, every bit out after its chain's delay", CHAINS, FLOPS);
    else
      $display("FAIL scan_shift: %0d of %0d chains lose or alter bits", failed_chains, CHAINS);
    $finish;
  end

endmodule
