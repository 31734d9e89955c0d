# Limits of the mlsd block, from its specification
kind = "block"
kit = "asap7"

# Planned size is about 50,000 instances; the ceiling is twice that
cells = 100000

[timing]
# Longest bound on a crossing between clk and ring_clk or on an asynchronous input
max_delay_ns = 1.19

# Core clock, 840 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.190
uncertainty_ns = [0.010, 0.036]

# Register ring clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.036]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.036]

# Samples, west edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.535]

# Channel estimate, west edge
[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 0.595]
output_ns = [0.0, 0.595]

# Hard decisions to the LDPC decoder, east edge
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

# Register ring, north edge
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 5.0]

# Scan ports in shift; test_mode is static and held by case analysis
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Neighbour drive and load on every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The block's share of the 2.5% per rail that a cell may see: the drop of
# the top's grid up to the block's M7 strap ends adds to it and keeps the
# other 1.0%
[limits]
ir_drop_pct = 1.5

# M8 and M9 are removed across the die
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Static drop at the slow corner, SS 0.63 V 100 C, where every target
# stands, with the specification's power for each macro
[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeram_256x128 = 1.0

# Decoder throughput with twelve lanes, one bit per 22 cycles at 840 MHz
[[goal]]
figure = "bench_cycles_per_bit"
max = 22.01

# Outline derived at 50% utilization and 1.4:1 from the release 2.0
# synthesis: die 226.854 x 162.810 um
[[goal]]
figure = "die_area_um2"
max = 36935
