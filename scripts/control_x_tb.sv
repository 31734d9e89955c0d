// Control output X testbench
`timescale 1ns/1ps

module control_x_tb;

  localparam real CLOCK_PERIOD = 1.190;
  localparam real RING_PERIOD = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic est_ready;
  logic dec_valid;
  logic dec_last;
  logic [7:0] dec_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic [7:0] scan_out;

  mlsd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (1'b0),
    .smp_sop       (1'b0),
    .smp_eop       (1'b0),
    .smp_data      (24'd0),
    .est_valid     (1'b0),
    .est_last      (1'b0),
    .est_data      (40'd0),
    .est_ready     (est_ready),
    .dec_valid     (dec_valid),
    .dec_last      (dec_last),
    .dec_data      (dec_data),
    .dec_ready     (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (1'b0),
    .ring_in_data  (48'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #(CLOCK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  int cycles;
  int core_edges = 0;
  int ring_edges = 0;
  int unknown [4];
  int first_unknown [4];
  string names [4] = '{"est_ready", "dec_valid", "dec_last", "ring_out_valid"};

  // Hold both resets for longer than their synchronizers
  // The design's assertions stay off until the synchronized resets are low,
  // because before that their disable condition is unknown.
  initial begin
    $assertoff(0, dut);
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end
    for (int output_index = 0; output_index < 4; output_index++) begin
      unknown[output_index] = 0;
      first_unknown[output_index] = -1;
    end
    repeat (4) @(posedge ring_clk);
    $asserton(0, dut);
    @(negedge clk);
    rst_n = 1'b1;
    $display("control_x_tb: core reset released at %0.3f ns, checking %0d clk cycles", $realtime, cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("control_x_tb: ring reset released at %0.3f ns", $realtime);
  end

  // Check from the first edge after each reset is released
  // The resets change on falling edges, so a rising edge sees them settled.
  always @(posedge clk) begin
    if (rst_n) begin
      core_edges++;
      check(0, est_ready, core_edges);
      check(1, dec_valid, core_edges);
      check(2, dec_last, core_edges);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      ring_edges++;
      check(3, ring_out_valid, ring_edges);
    end
  end

  function automatic void check(int output_index, logic value, int edge_number);
    if ($isunknown(value)) begin
      if (first_unknown[output_index] < 0) begin
        first_unknown[output_index] = edge_number;
        $display("control_x_tb: %s is %b at edge %0d after reset (%0.3f ns)",
                 names[output_index], value, edge_number, $realtime);
      end
      unknown[output_index]++;
    end
  endfunction

  // Report
  initial begin
    int failed;
    wait (core_edges >= cycles && ring_edges >= 2);
    failed = 0;
    for (int output_index = 0; output_index < 4; output_index++) begin
      int edges;
      edges = (output_index == 3) ? ring_edges : core_edges;
      if (unknown[output_index] == 0) begin
        $display("control_x_tb: %s known at all %0d edges", names[output_index], edges);
      end else begin
        $display("control_x_tb: %s unknown at %0d of %0d edges, first at edge %0d",
                 names[output_index], unknown[output_index], edges, first_unknown[output_index]);
        failed++;
      end
    end
    if (failed > 0) begin
      $display("control_x_tb: FAIL %0d control outputs unknown after reset", failed);
      $error("control output unknown after reset");
    end else begin
      $display("control_x_tb: PASS est_ready, dec_valid, dec_last and ring_out_valid known after reset");
    end
    $finish;
  end

endmodule
