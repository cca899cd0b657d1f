# clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# the tester shifts with every clock gate held open
set_case_analysis 1 [get_ports scan_en]
# scan reaches every flop's reset past the synchronisers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] galangal_rfi.common.sdc]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set port_delay [expr {0.2 * 50.0}]

# core ports and chains 0 to 6
# The tester drives rst_n like any other input here, and test_mode takes it straight to the flops.
set core_inputs [get_ports {snap_valid snap_data[*] snap_channel[*] snap_sync thru_in[*] rst_n scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {beam_valid beam_data[*] beam_channel[*] beam_sync thru_out[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $port_delay $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $port_delay $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# ring ports and chain 7
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_input_delay {*}$ring -max $port_delay $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max $port_delay $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs
