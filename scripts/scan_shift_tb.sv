// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 96;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  mlsd dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .smp_valid     (1'b0),
    .smp_sop       (1'b0),
    .smp_eop       (1'b0),
    .smp_data      (24'd0),
    .est_valid     (1'b0),
    .est_last      (1'b0),
    .est_data      (40'd0),
    .est_ready     (),
    .dec_valid     (),
    .dec_last      (),
    .dec_data      (),
    .dec_ready     (1'b0),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .ring_in_valid (1'b0),
    .ring_in_data  (48'd0),
    .ring_out_valid(),
    .ring_out_data (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Count SRAM strobes, which test mode must prevent
  int sram_strobes;

  sram_strobe_monitor sram_monitor (
    .clk    (clk),
    .strobes(sram_strobes)
  );

  // Run both clocks at the shift period of 10 ns
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  int length [CHAINS];
  int inverted [CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int errors [CHAINS];
  int unknown [CHAINS];
  int compared [CHAINS];
  int longest;

  initial begin
    // Read the chain lengths and the output polarity
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string key;
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, length[chain])) begin
        $display("scan_shift_tb: FAIL no +length%0d", chain);
        $error("missing chain length");
        $finish;
      end
      key = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(key, inverted[chain])) begin
        $display("scan_shift_tb: FAIL no +inverted%0d", chain);
        $error("missing chain polarity");
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Draw a different pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h1357_9bdf ^ (32'h0101_0101 * (chain + 1));
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][bit_index] = state[0];
      end
      errors[chain] = 0;
      unknown[chain] = 0;
      compared[chain] = 0;
    end
    $display("scan_shift_tb: shifting %0d bits through chains of up to %0d flops", PATTERN_BITS, longest);
  end

  // Drive the scan inputs away from the rising edge
  // The bit driven at falling edge k enters the chain at the next rising
  // edge and shows at scan_out from falling edge k + length on.
  int edge_count = 0;

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int bit_index;
      bit_index = edge_count;
      scan_in[chain] <= (bit_index < PATTERN_BITS) ? pattern[chain][bit_index] : 1'b0;

      // Compare the output of the last edge
      bit_index = edge_count - length[chain];
      if (edge_count > 0 && bit_index >= 0 && bit_index < PATTERN_BITS) begin
        logic expected;
        expected = pattern[chain][bit_index] ^ inverted[chain][0];
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end else if (scan_out[chain] !== expected) begin
          if (errors[chain] < 3) begin
            $display("scan_shift_tb: chain %0d bit %0d after %0d edges is %b, %b expected",
                     chain, bit_index, edge_count, scan_out[chain], expected);
          end
          errors[chain]++;
        end
      end
    end
    edge_count++;
  end

  // Report once every pattern has come out
  initial begin
    int failed;
    wait (edge_count > longest + PATTERN_BITS + 1);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && unknown[chain] == 0 && compared[chain] == PATTERN_BITS) begin
        $display("scan_shift_tb: chain %0d pass, %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
      end else begin
        $display("scan_shift_tb: chain %0d FAIL, %0d flops, %0d of %0d bits wrong, %0d unknown",
                 chain, length[chain], errors[chain], compared[chain], unknown[chain]);
        failed++;
      end
    end
    if (sram_strobes > 0) begin
      $display("scan_shift_tb: FAIL %0d SRAM strobes in test mode", sram_strobes);
      failed++;
    end else begin
      $display("scan_shift_tb: no SRAM strobed in %0d edges", edge_count);
    end
    if (failed > 0) begin
      $display("scan_shift_tb: FAIL %0d chains or strobes", failed);
      $error("scan shift failed");
    end else begin
      $display("scan_shift_tb: PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
