# mlsd constraints common to all modes

# Propagated clocks
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock uncertainty
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Widen the derate on the SRAMs to 10%, because their models are typical only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Register ring, north edge
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_input_delay {*}$ring_edge -max 5000 $ring_inputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs
set_output_delay {*}$ring_edge -max 5000 $ring_outputs

# Asynchronous resets
# The zero input delays only give the bounds below a start.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set reset_inputs [get_ports {rst_n ring_rst_n}]
# Bound the reset inputs in place of a setup check, because each reaches its
# domain through a reset synchronizer, or in test mode through the bypass
# that the tester drives directly.
set_max_delay 1190 -ignore_clock_latency -from $reset_inputs
# Skip hold on the reset inputs, because their edges have no clock relation.
set_false_path -hold -from $reset_inputs

# Clock domain crossings
# Signals pass between clk and ring_clk only into synchronizer first stages,
# or as handshake data that stay still until the other side has synchronized
# the request. Each such path is bounded to one core period in place of a
# setup check, and none keeps a hold check, because the clocks have no phase
# relation.

# Ring to core synchronizers
set ring_to_core_sync [get_pins {register_file.request_sync.stage[0]*/D register_file.ring_reset_sync.stage[0]*/D}]
# Bound the ring request and ring reset flag into their first clk stages.
set_max_delay 1190 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core_sync
# Skip hold into those stages, because ring_clk has no phase relation to clk.
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_sync

# Ring to core held data
set ring_held_data [get_cells {ring_node.ring_operation* ring_node.ring_address* ring_node.ring_write_data*}]
# Bound the held request data, which clk logic reads only after the
# synchronized request has risen.
set_max_delay 1190 -ignore_clock_latency -from $ring_held_data -to [get_clocks clk]
# Skip hold on the held request data, because they stay still around every
# clk edge that uses them.
set_false_path -hold -from $ring_held_data -to [get_clocks clk]

# Core to ring synchronizers
set core_to_ring_sync [get_pins {ring_node.acknowledge_sync.stage[0]*/D ring_node.core_reset_sync.stage[0]*/D}]
# Bound the acknowledge and core reset flag into their first ring_clk stages.
set_max_delay 1190 -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring_sync
# Skip hold into those stages, because clk has no phase relation to ring_clk.
set_false_path -hold -from [get_clocks clk] -to $core_to_ring_sync

# Core to ring held data
set core_held_data [get_cells {register_file.core_read_data* register_file.core_response_error*}]
# Bound the held response, which ring_clk logic reads only after the
# synchronized acknowledge has risen.
set_max_delay 1190 -ignore_clock_latency -from $core_held_data -to [get_clocks ring_clk]
# Skip hold on the held response, because it stays still around every
# ring_clk edge that uses it.
set_false_path -hold -from $core_held_data -to [get_clocks ring_clk]

# SRAM write data
set sram_cells [get_cells -hierarchical * -filter "ref_name =~ fakeram*"]
set sram_write_data [get_pins -of_objects $sram_cells -filter "direction == input && name =~ wd_in*"]
# Relax hold on the SRAM write-data pins by one cycle, because every wrapper
# loads its write-data register only in a cycle without a write strobe, and
# an assertion in each wrapper checks that the data stay still at a write.
# In test mode every wrapper holds chip enable low, so no SRAM is strobed
# while the chains shift, which the scan shift simulation checks.
set_multicycle_path -hold 1 -to $sram_write_data
