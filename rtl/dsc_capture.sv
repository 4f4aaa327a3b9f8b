module dsc_capture
  import dsc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [SAMPLE_W-1:0]        adc_a0,
  input  logic [SAMPLE_W-1:0]        adc_a1,
  input  logic [SAMPLE_W-1:0]        adc_b0,
  input  logic [SAMPLE_W-1:0]        adc_b1,

  input  logic                       servo_wedge_start,
  input  logic [8:0]                 servo_wedge_num,
  input  logic                       servo_sector_sync,
  input  logic                       servo_read_gate,

  output logic signed [SAMPLE_W-1:0] x_a0,
  output logic signed [SAMPLE_W-1:0] x_a1,
  output logic signed [SAMPLE_W-1:0] x_b0,
  output logic signed [SAMPLE_W-1:0] x_b1,

  output logic                       wedge_start_s0,
  output logic [8:0]                 wedge_num_s0,
  output logic                       sector_sync_s0,
  output logic                       read_gate_s0
);

  logic [SAMPLE_W-1:0] adc_a0_fall;
  logic [SAMPLE_W-1:0] adc_a1_fall;
  logic [SAMPLE_W-1:0] adc_b0_fall;
  logic [SAMPLE_W-1:0] adc_b1_fall;

  logic       wedge_start_in;
  logic [8:0] wedge_num_in;
  logic       sector_sync_in;
  logic       read_gate_in;

  // the macro launches from the root of the clock tree, so the samples are
  // taken on the falling edge to leave half a period for hold
  always_ff @(negedge clk) begin
    adc_a0_fall <= adc_a0;
    adc_a1_fall <= adc_a1;
    adc_b0_fall <= adc_b0;
    adc_b1_fall <= adc_b1;
  end

  // sample register
  always_ff @(posedge clk) begin
    x_a0 <= adc_a0_fall;
    x_a1 <= adc_a1_fall;
    x_b0 <= adc_b0_fall;
    x_b1 <= adc_b1_fall;
  end

  // servo inputs, one cycle behind their port to meet the samples of the same cycle
  always_ff @(posedge clk) begin
    wedge_num_in <= servo_wedge_num;
    wedge_num_s0 <= wedge_num_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wedge_start_in <= 1'b0;
      sector_sync_in <= 1'b0;
      read_gate_in <= 1'b0;
      wedge_start_s0 <= 1'b0;
      sector_sync_s0 <= 1'b0;
      read_gate_s0 <= 1'b0;
    end else begin
      wedge_start_in <= servo_wedge_start;
      sector_sync_in <= servo_sector_sync;
      read_gate_in <= servo_read_gate;
      wedge_start_s0 <= wedge_start_in;
      sector_sync_s0 <= sector_sync_in;
      read_gate_s0 <= read_gate_in;
    end
  end

endmodule
