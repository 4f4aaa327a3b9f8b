module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic [2:0] stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[1:0], 1'b1};
    end
  end

  assign rst_n = stage[2];

endmodule
