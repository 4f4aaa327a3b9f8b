`timescale 1ns/1ps

// clock-gate cells
module dsc_gate_watch (
  input logic CLK,
  input logic GCLK
);
  import dsc_check_pkg::*;

  string path;
  int role;
  bit reset_at_fall;

  initial begin
    path = $sformatf("%m");
    role = gate_role(path);
    gate_count[role]++;
  end

  always @(negedge CLK)
    reset_at_fall = word_reset_pin;

  // the gate's output is read just after the edge that it passes or holds back
  always @(posedge CLK) begin
    bit expect_open;
    expect_open = gate_watch_on && reset_at_fall && word_reset_pin && role <= GATE_LMS;
    #0.05;
    if (expect_open && GCLK !== 1'b1)
      gate_fail($sformatf("%s held the clock while the word reset was asserted", path));
  end

  always @(posedge GCLK)
    if (gate_watch_on && scanner_quiet && (role == GATE_RUN || role == GATE_LMS))
      gate_fail($sformatf("%s passed a clock edge while the scanner was stopped", path));

endmodule

// a memory is clocked only in cycles with an access
module dsc_memory_watch (
  input logic clk,
  input logic ce_in
);
  import dsc_check_pkg::*;

  string path;

  initial begin
    path = $sformatf("%m");
    memory_count++;
  end

  always @(posedge clk)
    if (gate_watch_on && ce_in !== 1'b1)
      gate_fail($sformatf("%s clocked with its chip enable low", path));

endmodule

bind ICGx2_ASAP7_75t_SL dsc_gate_watch u_gate_watch (
  .CLK  (CLK),
  .GCLK (GCLK)
);

bind fakeram_256x64 dsc_memory_watch u_memory_watch (
  .clk   (clk),
  .ce_in (ce_in)
);
