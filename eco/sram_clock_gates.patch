# SRAM clock gates of release 1.2, applied by make to a copy of the RTL (patch -p1)
# Each SRAM wrapper gates its SRAM clock with its chip enable and asserts that
# the SRAM clock rises exactly in the cycles with chip enable high.
--- a/rtl/sram_256x128.sv
+++ b/rtl/sram_256x128.sv
@@ -10,16 +10,30 @@
 );
 
   logic chip_enable;
+  logic sram_clk;
 
   // Hold the SRAM idle in test mode, so that scan shift never strobes it
   assign chip_enable = enable & !test_mode;
 
+  // Clock the SRAM only in the cycles that use it
+  // The gate's enable is exactly the chip enable. Unlike the units' gates it
+  // has no term that opens it in reset: the SRAM has no reset, and an edge
+  // with chip enable low changes neither the array nor the read data. The
+  // test enable is tied low, because chip enable is already low while
+  // test_mode is high, so no edge reaches the SRAM in scan shift.
+  ICGx1_ASAP7_75t_R sram_gate (
+    .CLK (clk),
+    .ENA (chip_enable),
+    .SE  (1'b0),
+    .GCLK(sram_clk)
+  );
+
   fakeram_256x128 memory (
     .rd_out (read_data),
     .addr_in(address),
     .we_in  (write),
     .wd_in  (write_data),
-    .clk    (clk),
+    .clk    (sram_clk),
     .ce_in  (chip_enable)
   );
 
@@ -27,4 +41,12 @@
   // because the write-data pins are timed with a one-cycle hold relaxation.
   write_data_stable: assert property (@(posedge clk) (chip_enable && write) |=> $stable(write_data));
 
+  // The SRAM's clock rises in a cycle exactly when chip enable is high, and
+  // never while test_mode is high. A dropped edge is invisible at the ports,
+  // so a gate stuck open or on another enable would otherwise pass the bench.
+  // Checked at each falling edge of clk (sampled clk high): the SRAM's clock
+  // in the high phase against chip enable at the rising edge before it.
+  sram_clock_follows_enable: assert property (@(clk) clk |-> sram_clk == $past(chip_enable));
+  sram_clock_quiet_in_test: assert property (@(clk) clk |-> !(sram_clk && test_mode));
+
 endmodule
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -10,16 +10,30 @@
 );
 
   logic chip_enable;
+  logic sram_clk;
 
   // Hold the SRAM idle in test mode, so that scan shift never strobes it
   assign chip_enable = enable & !test_mode;
 
+  // Clock the SRAM only in the cycles that use it
+  // The gate's enable is exactly the chip enable. Unlike the units' gates it
+  // has no term that opens it in reset: the SRAM has no reset, and an edge
+  // with chip enable low changes neither the array nor the read data. The
+  // test enable is tied low, because chip enable is already low while
+  // test_mode is high, so no edge reaches the SRAM in scan shift.
+  ICGx1_ASAP7_75t_R sram_gate (
+    .CLK (clk),
+    .ENA (chip_enable),
+    .SE  (1'b0),
+    .GCLK(sram_clk)
+  );
+
   fakeram_256x64 memory (
     .rd_out (read_data),
     .addr_in(address),
     .we_in  (write),
     .wd_in  (write_data),
-    .clk    (clk),
+    .clk    (sram_clk),
     .ce_in  (chip_enable)
   );
 
@@ -27,4 +41,12 @@
   // because the write-data pins are timed with a one-cycle hold relaxation.
   write_data_stable: assert property (@(posedge clk) (chip_enable && write) |=> $stable(write_data));
 
+  // The SRAM's clock rises in a cycle exactly when chip enable is high, and
+  // never while test_mode is high. A dropped edge is invisible at the ports,
+  // so a gate stuck open or on another enable would otherwise pass the bench.
+  // Checked at each falling edge of clk (sampled clk high): the SRAM's clock
+  // in the high phase against chip enable at the rising edge before it.
+  sram_clock_follows_enable: assert property (@(clk) clk |-> sram_clk == $past(chip_enable));
+  sram_clock_quiet_in_test: assert property (@(clk) clk |-> !(sram_clk && test_mode));
+
 endmodule
--- a/rtl/sram_64x256.sv
+++ b/rtl/sram_64x256.sv
@@ -10,16 +10,30 @@
 );
 
   logic chip_enable;
+  logic sram_clk;
 
   // Hold the SRAM idle in test mode, so that scan shift never strobes it
   assign chip_enable = enable & !test_mode;
 
+  // Clock the SRAM only in the cycles that use it
+  // The gate's enable is exactly the chip enable. Unlike the units' gates it
+  // has no term that opens it in reset: the SRAM has no reset, and an edge
+  // with chip enable low changes neither the array nor the read data. The
+  // test enable is tied low, because chip enable is already low while
+  // test_mode is high, so no edge reaches the SRAM in scan shift.
+  ICGx1_ASAP7_75t_R sram_gate (
+    .CLK (clk),
+    .ENA (chip_enable),
+    .SE  (1'b0),
+    .GCLK(sram_clk)
+  );
+
   fakeram7_64x256 memory (
     .rd_out (read_data),
     .addr_in(address),
     .we_in  (write),
     .wd_in  (write_data),
-    .clk    (clk),
+    .clk    (sram_clk),
     .ce_in  (chip_enable)
   );
 
@@ -27,4 +41,12 @@
   // because the write-data pins are timed with a one-cycle hold relaxation.
   write_data_stable: assert property (@(posedge clk) (chip_enable && write) |=> $stable(write_data));
 
+  // The SRAM's clock rises in a cycle exactly when chip enable is high, and
+  // never while test_mode is high. A dropped edge is invisible at the ports,
+  // so a gate stuck open or on another enable would otherwise pass the bench.
+  // Checked at each falling edge of clk (sampled clk high): the SRAM's clock
+  // in the high phase against chip enable at the rising edge before it.
+  sram_clock_follows_enable: assert property (@(clk) clk |-> sram_clk == $past(chip_enable));
+  sram_clock_quiet_in_test: assert property (@(clk) clk |-> !(sram_clk && test_mode));
+
 endmodule
