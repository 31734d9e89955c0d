# mlsd constraints, scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Hold test_mode at 1, because it is a static input that the tester sets
# before it shifts.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] mlsd_common.sdc]

# Mission ports
set core_inputs [get_ports {smp_valid smp_sop smp_eop smp_data[*] est_valid est_last est_data[*] dec_ready}]
set core_outputs [get_ports {est_ready dec_valid dec_last dec_data[*]}]
set_input_delay {*}$core_edge 0 $core_inputs
set_output_delay {*}$core_edge 0 $core_outputs
# Drop the paths from the mission inputs, because scan_en is 1 while the
# chains shift and no flop selects its functional data input.
set_false_path -from $core_inputs
# Drop the paths to the mission outputs, because the tester does not read
# them while the chains shift.
set_false_path -to $core_outputs

# Scan enable on both clocks
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$core_edge -max 5000 [get_ports scan_en]
set_input_delay {*}$ring_edge -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_edge -max 5000 -add_delay [get_ports scan_en]

# Scan chains 0 to 6 on clk
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -min 0 $scan_core_inputs
set_input_delay {*}$core_edge -max 5000 $scan_core_inputs
set_output_delay {*}$core_edge -min 0 $scan_core_outputs
set_output_delay {*}$core_edge -max 5000 $scan_core_outputs

# Scan chain 7 on ring_clk
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -max 5000 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -max 5000 [get_ports {scan_out[7]}]
