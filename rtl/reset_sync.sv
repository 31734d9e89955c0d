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
  logic              mission_mode;

  // Shift the raw reset through plain flops, so that assertion and
  // release both reach the domain on a clock edge.
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n_in};
  end

  // Bypass in test mode
  // The select is built from cells, because a mapped multiplexer kept a
  // consensus term through which the raw reset reached the whole domain
  // in mission mode.
  INVx1_ASAP7_75t_R mode_invert (
    .A(test_mode),
    .Y(mission_mode)
  );

  AO22x1_ASAP7_75t_R bypass_select (
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(mission_mode),
    .B2(stage[STAGES-1]),
    .Y (rst_n_out)
  );

endmodule
