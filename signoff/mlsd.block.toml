# mlsd: what both outlines share
# The platform, modes, SRAM models, inserted scan ports, crossings and the
# project's faults. Each configuration that includes this file gives the
# build folder (build) and the outline (outline) in its [vars].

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

# Faults of the metric array's port sets and idle units, which the bench
# alone cannot see or which must fail it
[[fault]]
patch = "tests/faults/port_set_idle_slot.patch"
command = "make --no-print-directory OUTLINE=$outline BUILD=$build check-port-sets"
says = "locations that no busy slot addresses"

[[fault]]
patch = "tests/faults/idle_unit_write_back.patch"
fails = "bench"

# Mutants of the SRAM clock gates: a dropped or an extra SRAM edge changes
# nothing at the ports, so each must fail the bench through the wrappers'
# clock assertions
[[fault]]
patch = "tests/faults/sram_gate_enable_stuck_open.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_gate_test_enable_high.patch"
fails = "bench"

# The SRAM gate check of the final layout, on a copy whose gate enable is
# moved to another SRAM's chip enable, and on one whose SRAM gate is fed by a
# unit's gate
[[fault]]
name = "sram_gate_enable_moved"
needs = ["$build/8_final.odb"]
build = "make --no-print-directory OUTLINE=$outline BUILD=$build damage-sram-gates DAMAGE=enable_moved"
command = "make --no-print-directory OUTLINE=$outline BUILD=$build check-sram-gates"
says = "the enable of sample_buffer.gen_bank[0].memory.sram_gate.gate comes from"

[[fault]]
name = "sram_gate_behind_unit_gate"
needs = ["$build/8_final.odb"]
build = "make --no-print-directory OUTLINE=$outline BUILD=$build damage-sram-gates DAMAGE=unit_gate"
command = "make --no-print-directory OUTLINE=$outline BUILD=$build check-sram-gates"
says = "the clock gate traceback.block_gate.gate"

# SRAMs that take chip enable in test mode, as mutants 13 and 14 do in the
# packet buffer and survivor wrappers: the bench's test-mode run fails on a
# strobe at the SRAM pins, and so does the scan shift check on the placed layout
[[fault]]
name = "sram_enable_in_test_mode_bench"
patch = "tests/faults/sram_enable_in_test_mode.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reference_enable_in_test_mode.patch"
fails = "bench"

[[fault]]
name = "sram_enable_in_test_mode"
patch = "tests/faults/sram_enable_in_test_mode.patch"
needs = ["$build/1_synth.v", "$build/2_floorplan.odb", "$build/3_pdn.odb", "$build/4_place.odb", "$build/4_place.def"]
build = "make --no-print-directory OUTLINE=$outline BUILD=$build place"
command = "make --no-print-directory OUTLINE=$outline BUILD=$build check-scan-shift CHECK_LAYOUT=$build/4_place.odb"
says = "SRAM strobes in test mode"

# The abstract check, on a copy of the built abstract with a hole cut into M6
[[fault]]
name = "abstract_hole"
needs = ["$build/views/mlsd.lef", "$build/views/mlsd.pins", "$build/8_final.def"]
build = "python3 tests/faults/abstract_hole.py $build/views/mlsd.lef"
command = "make --no-print-directory OUTLINE=$outline BUILD=$build check-abstract"
says = "M6 has a hole at"

# The ECO stage's port-buffer guard, on a copy of the routed layout whose
# rst_n meets its logic with no buffer between, on a net kept from repairs
# so that no buffer can go on it: the stage's script, run on that layout,
# must stop
[[fault]]
name = "eco_port_left_bare"
needs = ["$build/6_route.odb"]
build = "make --no-print-directory OUTLINE=$outline BUILD=$build damage-port-buffer"
command = "make --no-print-directory OUTLINE=$outline BUILD=$build eco-script"
says = "eco: ports still without a buffer: rst_n"
