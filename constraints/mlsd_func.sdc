# mlsd constraints, functional mode

# Clocks
create_clock -name clk -period 1190 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Hold test_mode at 0, because it is a static input that is 0 in mission mode.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en at 0, because the chains never shift in mission mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] mlsd_common.sdc]

# Samples, west edge
set sample_inputs [get_ports {smp_valid smp_sop smp_eop smp_data[*]}]
set_input_delay {*}$core_edge -min 0 $sample_inputs
set_input_delay {*}$core_edge -max 535 $sample_inputs

# Channel estimate, west edge
set estimate_inputs [get_ports {est_valid est_last est_data[*]}]
set_input_delay {*}$core_edge -min 0 $estimate_inputs
set_input_delay {*}$core_edge -max 595 $estimate_inputs
set_output_delay {*}$core_edge -min 0 [get_ports est_ready]
set_output_delay {*}$core_edge -max 595 [get_ports est_ready]

# Decisions, east edge
set_input_delay {*}$core_edge -min 0 [get_ports dec_ready]
set_input_delay {*}$core_edge -max 475 [get_ports dec_ready]
set decision_outputs [get_ports {dec_valid dec_last dec_data[*]}]
set_output_delay {*}$core_edge -min 0 $decision_outputs
set_output_delay {*}$core_edge -max 475 $decision_outputs

# Scan ports
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge 0 $scan_core_inputs
set_output_delay {*}$core_edge 0 $scan_core_outputs
set_input_delay {*}$ring_edge 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge 0 [get_ports {scan_out[7]}]

# Check for stitched chains
# The scan exceptions are applied only once the chains are stitched, because
# before that the scan ports reach no flop and an exception that matches no
# path fails sign-off.
set scan_sinks [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]

if {[llength $scan_sinks] > 0} {
    # Drop the paths from the scan inputs, because scan_en is 0 in mission
    # mode and no flop selects its scan data input.
    set_false_path -from $scan_inputs
    # Drop the paths to the scan outputs, because the tester reads them only
    # in shift mode.
    set_false_path -to $scan_outputs
}
