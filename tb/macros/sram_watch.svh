// SRAM watch in test mode
`ifndef SRAM_WATCH_SVH
`define SRAM_WATCH_SVH

package sram_watch;

  // Set by the testbench while test_mode is high
  bit test_mode_high = 1'b0;

  // Activity seen at the SRAM pins while the flag is set
  int strobes = 0;
  int clock_edges = 0;

endpackage

`endif
