include = ["signoff/mlsd.limits.toml", "signoff/mlsd.block.toml"]
design = "design.json"

# The standard outline: release 2.0's, the signed-off block
# Build folder under judgement (-D build=... for a trial layout) and its
# outline, which the faults' make calls pass on
[vars]
build = "build/mlsd"
outline = "standard"

[files]
synth = "$build/1_synth.v"
def = "$build/8_final.def"
gds = "$build/8_final.gds"

# Targets: the power at SS in the workload, no more than release 1.2's, the
# grid's aim of a tenth below the block's share of the static drop, and the
# aims of release 1.1 for the clock tree
[[goal]]
figure = "power_mw"
max = 35.21

[[goal]]
figure = "ir_drop_pct"
max = 1.35

[[goal]]
figure = "clock_skew_ns"
max = 0.064

[[goal]]
figure = "clock_latency_ns"
max = 0.350

# Hand-off views for the top
[[rebuilt]]
committed = "views/mlsd.lef"
built = "$build/views/mlsd.lef"

[[rebuilt]]
committed = "views/mlsd.pins"
built = "$build/views/mlsd.pins"

[[rebuilt]]
committed = "views/mlsd_*.lib"
built = "$build/views/mlsd_*.lib"
