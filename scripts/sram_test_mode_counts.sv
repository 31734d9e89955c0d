// Cycles in which an SRAM wrapper's enable is high while test_mode is high
// Bound into the three wrappers for an RTL run of the bench, so that the
// SRAM check of test mode is known to have had something to catch at each of
// the nine SRAMs. The netlists have no wrappers, so this runs on the RTL only.
module sram_test_mode_counts (
  input logic clk,
  input logic test_mode,
  input logic enable
);

  int capture = 0;
  int shift = 0;

  // Counted at the rising edge of clk, with scan_en taken from the bench
  always @(posedge clk) begin
    if (test_mode === 1'b1 && enable === 1'b1) begin
      if ($root.mlsd_tb.scan_en === 1'b1) begin
        shift++;
      end else begin
        capture++;
      end
    end
  end

  final begin
    $display("sram_test_mode_counts: %m capture %0d shift %0d", capture, shift);
  end

endmodule

bind sram_256x64 sram_test_mode_counts test_mode_counts (.clk(clk), .test_mode(test_mode), .enable(enable));
bind sram_64x256 sram_test_mode_counts test_mode_counts (.clk(clk), .test_mode(test_mode), .enable(enable));
bind sram_256x128 sram_test_mode_counts test_mode_counts (.clk(clk), .test_mode(test_mode), .enable(enable));
