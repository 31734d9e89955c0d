// Reset synchronizer
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  // Shift the raw reset through plain flops, so that assertion and
  // release both reach the domain on a clock edge.
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n_in};
  end

  // Bypass in test mode
  assign rst_n_out = test_mode ? rst_n_in : stage[STAGES-1];

endmodule
