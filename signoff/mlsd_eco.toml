# Release 1.2: release 1.1's routed layout with the SRAM clock gates, taken
# in by a functional ECO from the patched RTL (eco/, built by make eco-rtl)
include = "signoff/mlsd_eco.limits.toml"
design = "eco/design.json"

# Build folder under judgement (-D build=... for a trial layout)
[vars]
build = "build/mlsd_eco"
base = "build/mlsd"

[files]
# The netlist that the ECO implements: release 1.1's synthesized netlist
# with the nine SRAM clock gates of the synthesized patched RTL, written by
# scripts/eco_netlist.py (make eco-netlist). The full resynthesis of the
# patched RTL ($build/1_synth.v) built two of the builder's arithmetic
# operators anew, and equivalence left 14 product registers undecided
# against the layout, which keeps release 1.1's logic (run r20).
synth = "$build/1_eco.v"
def = "$build/8_final.def"
gds = "$build/8_final.gds"

# The ECO keeps release 1.1's ports, pins, pin order and outline, every cell
# where it stood, and the clock tree, except the SRAM clock gates that it
# adds, the branch buffers that they replace or that are sized and moved to
# rebalance the branches, and the SRAM clock pins, which now hang on the gates
[frozen]
start = "$base/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["*.sram_gate", "sram_clock_buffer_*", "*.memory.memory"]
reason = "*.sram_gate: each SRAM clock gate is new and takes the place of the last buffer of its SRAM's balanced branch; sram_clock_buffer_*: of the other buffers of the branches, the first is sized and may move, so that the branch's delay stays at the mean arrival of the SRAM's registers; *.memory.memory: the nine SRAMs keep their places, and their clock pins move from the removed buffers to the gates"

# Targets of release 1.2: the power at SS in the workload, and the aims of
# release 1.1 for the static drop and the clock tree, which still hold
[[goal]]
figure = "power_mw"
max = 40.0

[[goal]]
figure = "ir_drop_pct"
max = 2.25

[[goal]]
figure = "clock_skew_ns"
max = 0.064

[[goal]]
figure = "clock_latency_ns"
max = 0.350

# Seven-layer technology derived by the stack script, then the cells
[platform]
lef = [
  "build/stack/asap7_tech_7m.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[mode]]
name = "func"
sdc = ["constraints/mlsd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlsd_shift.sdc"]

# Own overwrite models: the kit's OR each write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Clock-domain crossings of the register ring, in mission mode
[[crossing]]
scheme = "synchroniser"
from = ["ring_node.ring_request", "ring_node.ring_reset_flag"]
modes = ["func"]
stages = 3
reason = "the ring request and the ring reset flag enter clk through three-stage sync_bit chains in the register file"

[[crossing]]
scheme = "synchroniser"
from = ["register_file.core_acknowledge", "register_file.core_reset_flag"]
modes = ["func"]
stages = 2
reason = "the core acknowledge and the stretched core reset flag enter ring_clk through two-stage sync_bit chains in the ring node"

[[crossing]]
scheme = "qualified"
from = ["ring_node.ring_operation", "ring_node.ring_address", "ring_node.ring_write_data"]
modes = ["func"]
reason = "held request data, read in clk only after the synchronized request has risen and while it stays high"

[[crossing]]
scheme = "qualified"
from = ["register_file.core_read_data", "register_file.core_response_error"]
modes = ["func"]
reason = "held response, taken in ring_clk only after the synchronized acknowledge has risen"

# Resets in mission mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset reaches only its reset synchronizer, which synchronizes assertion and release"

# Shift mode
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "smp_valid", "smp_sop", "smp_eop", "smp_data", "est_valid", "est_last", "est_data", "dec_ready", "ring_node.ring_request", "ring_node.ring_reset_flag", "ring_node.ring_operation", "ring_node.ring_address", "ring_node.ring_write_data", "register_file.core_acknowledge", "register_file.core_reset_flag", "register_file.core_read_data", "register_file.core_response_error"]
modes = ["shift"]
reason = "in shift mode the tester holds the mission inputs, drives reset through the bypass of the reset synchronizers, and clocks both domains from one 10 ns source, so no data crosses while the chains shift"

# Mutants of the SRAM clock gates: a dropped or an extra SRAM edge changes
# nothing at the ports, so each must fail the bench through the wrappers'
# clock assertions
[[fault]]
patch = "tests/faults/sram_gate_enable_stuck_open.patch"
build = "make eco-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_gate_test_enable_high.patch"
build = "make eco-rtl"
fails = "bench"

# The SRAM gate check of the ECO layout, on a copy whose gate enable is
# moved to another SRAM's chip enable, and on one whose SRAM gate is fed by a
# unit's gate
[[fault]]
name = "sram_gate_enable_moved"
needs = ["$build/8_final.odb"]
build = "make --no-print-directory LEVEL=mlsd_eco BUILD=build/mlsd_eco damage-sram-gates DAMAGE=enable_moved"
command = "make --no-print-directory LEVEL=mlsd_eco BUILD=build/mlsd_eco check-sram-gates"
says = "the enable of sample_buffer.gen_bank[0].memory.sram_gate comes from"

[[fault]]
name = "sram_gate_behind_unit_gate"
needs = ["$build/8_final.odb"]
build = "make --no-print-directory LEVEL=mlsd_eco BUILD=build/mlsd_eco damage-sram-gates DAMAGE=unit_gate"
command = "make --no-print-directory LEVEL=mlsd_eco BUILD=build/mlsd_eco check-sram-gates"
says = "the clock gate traceback.block_gate.gate"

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
