// Reference store SRAM
module sram_64x256 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic chip_enable;

  // Hold the SRAM idle in test mode, so that scan shift never strobes it
  assign chip_enable = enable & !test_mode;

  fakeram7_64x256 memory (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (chip_enable)
  );

  // Write data must not change at an edge that samples a write strobe,
  // because the write-data pins are timed with a one-cycle hold relaxation.
  write_data_stable: assert property (@(posedge clk) (chip_enable && write) |=> $stable(write_data));

endmodule
