`timescale 1ns/1ps

module xcheck_tb;

  localparam real HCLK_HALF = 1.25;
  localparam real SAMPLE_STEP = 0.05;
  localparam real WATCHDOG_NS = 20000.0;
  localparam int MIN_WORD_CYCLES = 400;

  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] ADC_CTRL = 16'h000C;
  localparam logic [15:0] ADC_CFG = 16'h0010;
  localparam logic [15:0] COEFFICIENTS = 16'h0100;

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

  int failures;

  turda_dsc dut (.*);

  // the only slave on the bus, so HREADY is its HREADYOUT, and low while that is unknown
  assign ahb_hready = (ahb_hreadyout === 1'b1);

  initial begin
    hclk = 1'b0;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // control outputs
  bit checking;
  int samples;
  int unknown_samples;
  string first_unknown;
  realtime first_unknown_at;
  int servo_edges;
  int event_edges;

  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(ahb_hreadyout))
      names = {names, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp))
      names = {names, " ahb_hresp"};
    if ($isunknown(evt_valid))
      names = {names, " evt_valid"};
    if ($isunknown(servo_clk))
      names = {names, " servo_clk"};
    if ($isunknown(evt_clk))
      names = {names, " evt_clk"};
    if ($isunknown(xcheck_pkg::adc_en))
      names = {names, " u_adc/en"};
    if ($isunknown(xcheck_pkg::adc_cfg))
      names = {names, " u_adc/cfg"};
    return names;
  endfunction

  initial begin
    string names;
    forever begin
      #(SAMPLE_STEP);
      if (checking) begin
        names = unknown_outputs();
        samples++;
        if (names != "") begin
          if (unknown_samples == 0) begin
            first_unknown = names;
            first_unknown_at = $realtime;
            $error("xcheck: unknown at %0.2f ns:%s", $realtime, names);
          end
          unknown_samples++;
        end
      end
    end
  end

  always @(posedge servo_clk) begin
    if (checking)
      servo_edges++;
  end

  always @(posedge evt_clk) begin
    if (checking)
      event_edges++;
  end

  // ahb master
  task automatic wait_ready(input int cycles);
    int waited;
    waited = 0;
    while (ahb_hreadyout !== 1'b1) begin
      if (waited == cycles) begin
        $error("xcheck: ahb_hreadyout not high after %0d hclk cycles", cycles);
        failures++;
        return;
      end
      @(posedge hclk);
      #0.2;
      waited++;
    end
  endtask

  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(posedge hclk);
    #0.2;
    wait_ready(64);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    @(posedge hclk);
    #0.2;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1)
        break;
    end
    rdata = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      $error("xcheck: %s of 0x%04h ended with hreadyout %b hresp %b", write ? "write" : "read", address,
             ahb_hreadyout, ahb_hresp);
      failures++;
    end
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int reads);
    logic [31:0] status;
    for (int read = 0; read < reads; read++) begin
      ahb_transfer(1'b0, STATUS, 32'h0, status);
      if (status[bit_index] === value)
        return;
    end
    $error("xcheck: STATUS bit %0d not %b after %0d reads", bit_index, value, reads);
    failures++;
  endtask

  task automatic check_coefficients(input string after);
    logic [31:0] word;
    for (int fir = 0; fir < 4; fir++) begin
      for (int tap = 0; tap < dsc_pkg::TAPS; tap++) begin
        ahb_transfer(1'b0, COEFFICIENTS + 16'(4 * (16 * fir + tap)), 32'h0, word);
        if (word !== 32'h0) begin
          $error("xcheck: coefficient %0d of FIR %0d reads %h after %s", tap, fir, word, after);
          failures++;
        end
      end
    end
  endtask

  // servo stimulus, driven between servo_clk edges
  task automatic servo_pulse(ref logic pin);
    @(negedge servo_clk);
    pin = 1'b1;
    @(negedge servo_clk);
    pin = 1'b0;
  endtask

  initial begin
    #(WATCHDOG_NS);
    $error("xcheck: watchdog after %0.0f ns", WATCHDOG_NS);
    $display("FAIL xcheck: watchdog after %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  initial begin
    wresetn = 1'b0;
    hresetn = 1'b0;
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
    evt_ready = 1'b1;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    adc_feed_pkg::start_cycles = 20 + $urandom_range(0, 20);

    // fabric reset ends first, the word reset stays asserted
    repeat (4 + $urandom_range(0, 12)) @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    checking = 1'b1;
    wait_ready(8);

    // macro enabled through the bus, then the word reset ends
    ahb_write(ADC_CFG, 32'h0000_005A);
    ahb_write(ADC_CTRL, 32'h0000_0001);
    repeat ($urandom_range(2, 10)) @(posedge hclk);
    #0.3;
    wresetn = 1'b1;
    wait_status(0, 1'b0, 100);

    check_coefficients("the first word reset");

    // The coefficients sit behind the adaptation gate, which is closed outside a run, so a
    // word reset with the clock running reaches them only through a gate that the reset opens.
    for (int fir = 0; fir < 4; fir++)
      ahb_write(COEFFICIENTS + 16'(4 * (16 * fir + fir)), 32'h0001_5A00 + fir);
    @(posedge servo_clk);
    #0.3;
    wresetn = 1'b0;
    repeat (5) @(posedge hclk);
    #0.3;
    wresetn = 1'b1;
    wait_status(0, 1'b1, 4);
    wait_status(0, 1'b0, 100);
    check_coefficients("a word reset with the gates closed");

    // idle with the run and adaptation gates closed
    repeat (100) @(posedge servo_clk);

    // a run over one wedge
    ahb_write(CTRL, 32'h0000_0003);
    wait_status(1, 1'b1, 50);
    servo_pulse(servo_sector_sync);
    repeat (4) @(posedge servo_clk);
    servo_wedge_num = 9'd65;
    servo_pulse(servo_wedge_start);
    servo_read_gate = 1'b1;
    repeat (300) @(posedge servo_clk);
    servo_read_gate = 1'b0;
    ahb_write(CTRL, 32'h0000_0002);
    wait_status(1, 1'b0, 50);
    repeat (50) @(posedge servo_clk);
    checking = 1'b0;

    if (servo_edges < MIN_WORD_CYCLES || event_edges < MIN_WORD_CYCLES) begin
      $error("xcheck: the word clock ran only %0d servo_clk and %0d evt_clk cycles", servo_edges, event_edges);
      failures++;
    end
    if (unknown_samples == 0 && failures == 0) begin
      $display("PASS xcheck: no control output unknown in %0d samples over %0d word cycles after both resets, %s",
               samples, servo_edges, "coefficients zero after each word reset");
    end else if (unknown_samples > 0) begin
      $display("FAIL xcheck: %0d of %0d samples unknown, first at %0.2f ns:%s", unknown_samples, samples,
               first_unknown_at, first_unknown);
    end else begin
      $display("FAIL xcheck: %0d failed checks of the bus, the word clock or the coefficients, %s %0d samples",
               failures, "no unknown output in", samples);
    end
    $finish;
  end

endmodule
