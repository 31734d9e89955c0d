// Reference store SRAM model
`include "tb/macros/sram_watch.svh"

module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output logic [255:0] rd_out;
  input  logic [5:0] addr_in;
  input  logic we_in;
  input  logic [255:0] wd_in;
  input  logic clk;
  input  logic ce_in;

  logic [255:0] mem [64];

  // Replace the word on a write and return the old word in that cycle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

  // The write-data pins are timed with a hold relaxation of one cycle, which
  // holds only if the data never change at a write strobe. Check it from the
  // eighth edge on, once the reset has cleared the strobe registers.
  logic [255:0] data_before;
  logic strobe_coming = 1'b0;
  int edges = 0;

  always @(posedge clk) begin
    edges <= edges < 8 ? edges + 1 : edges;
  end

  always @(negedge clk) begin
    if (strobe_coming && wd_in !== data_before) begin
      $error("%m: write data changed at a write strobe");
    end
    strobe_coming = edges >= 8 && ce_in === 1'b1 && we_in === 1'b1;
    data_before = wd_in;
  end

  // Flag a strobe while the testbench holds test_mode high. An unknown chip
  // enable at the edge counts as a strobe.
  always @(posedge clk) begin
    if (sram_watch::test_mode_high && ce_in !== 1'b0) begin
      sram_watch::strobes++;
      $error("%m: strobe in test mode (ce_in %b)", ce_in);
    end
  end

  // Flag every clock edge, rising or falling, while the flag is set
  always @(clk) begin
    if (sram_watch::test_mode_high) begin
      sram_watch::clock_edges++;
      $error("%m: clock edge in test mode (clk %b)", clk);
    end
  end

endmodule
