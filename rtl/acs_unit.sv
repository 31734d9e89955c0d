// Add-compare-select unit
module acs_unit (
  input  logic        clk,
  input  logic        first_bit,
  input  logic [15:0] old_metric_0,
  input  logic [15:0] old_metric_1,
  input  logic [11:0] branch_metric_0,
  input  logic [11:0] branch_metric_1,
  output logic [15:0] new_metric,
  output logic [15:0] metric_out,
  output logic        decision_out
);

  logic [15:0] base_0;
  logic [15:0] base_1;
  logic [15:0] candidate_0;
  logic [15:0] candidate_1;
  logic        decision;

  // Take every old metric as 0 on a packet's first bit
  assign base_0 = first_bit ? 16'd0 : old_metric_0;
  assign base_1 = first_bit ? 16'd0 : old_metric_1;

  // Add branch metrics
  always_ff @(posedge clk) begin
    candidate_0 <= base_0 + {4'd0, branch_metric_0};
    candidate_1 <= base_1 + {4'd0, branch_metric_1};
  end

  // Compare modulo 2^16, a tie keeps candidate 0
  assign decision = 16'(candidate_1 - candidate_0) >= 16'h8000;

  // Select the survivor
  assign new_metric = decision ? candidate_1 : candidate_0;

  // Register the results
  always_ff @(posedge clk) begin
    metric_out <= new_metric;
    decision_out <= decision;
  end

endmodule
