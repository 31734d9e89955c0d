// Branch metric lane
module branch_metric_lane (
  input  logic        clk,
  input  logic [23:0] sample,
  input  logic [12:0] sample_energy,
  input  logic [2:0]  shift,
  input  logic [63:0] entry,
  output logic [11:0] branch_metric
);

  logic signed [5:0]  component [4];
  logic signed [9:0]  reference [4];
  logic signed [15:0] product [4];
  logic [23:0]        energy;
  logic signed [17:0] correlation;
  logic [24:0]        offset;
  logic signed [25:0] distance;
  logic signed [25:0] scaled;

  // Split into I and Q parts
  for (genvar part = 0; part < 4; part++) begin : split
    assign component[part] = sample[6*part +: 6];
    assign reference[part] = entry[10*part +: 10];
  end

  // Multiply samples and references
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      product[part] <= 16'(component[part]) * 16'(reference[part]);
    end
    energy <= entry[63:40];
  end

  // Sum correlation and energies
  always_ff @(posedge clk) begin
    correlation <= 18'(product[0]) + 18'(product[1]) + 18'(product[2]) + 18'(product[3]);
    offset <= {1'b0, energy} + {6'd0, sample_energy, 6'd0};
  end

  // Scale and saturate. A negative distance, which a table from the builder
  // never gives, saturates as well.
  assign distance = signed'({1'b0, offset}) - (26'(correlation) <<< 4);
  assign scaled = distance >>> shift;

  always_ff @(posedge clk) begin
    branch_metric <= scaled[25:12] != 14'd0 ? 12'd4095 : scaled[11:0];
  end

endmodule
