include = ["signoff/mlsd.limits.toml", "signoff/mlsd.block.toml"]
design = "design.json"

# The compact outline: release 2.1's, a candidate that is not signed off
# Build folder under judgement (-D build=... for a trial layout) and its
# outline, which the faults' make calls pass on
[vars]
build = "build/mlsd_compact"
outline = "compact"

[files]
synth = "$build/1_synth.v"
def = "$build/8_final.def"
gds = "$build/8_final.gds"

# Targets of release 2.1: the die of its outline at 60% utilization, which
# the locked goal of 2.0's outline bounds from above, the power at SS in the
# workload no higher than release 2.0's, the grid's aim of a tenth below the
# block's share of the static drop, and the aims of release 1.1 for the clock
# tree. The die-area goal is open, in signoff/pending.
[[goal]]
figure = "die_area_um2"
max = 30850

[[goal]]
figure = "power_mw"
max = 34.66

[[goal]]
figure = "ir_drop_pct"
max = 1.35

[[goal]]
figure = "clock_skew_ns"
max = 0.064

[[goal]]
figure = "clock_latency_ns"
max = 0.350

# Candidate views of the compact outline, in a folder of their own
[[rebuilt]]
committed = "views_compact/mlsd.lef"
built = "$build/views/mlsd.lef"

[[rebuilt]]
committed = "views_compact/mlsd.pins"
built = "$build/views/mlsd.pins"

[[rebuilt]]
committed = "views_compact/mlsd_*.lib"
built = "$build/views/mlsd_*.lib"
