# clocks
create_clock -name clk -period 7.143 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# clock gates follow their enables outside scan shift
set_case_analysis 0 [get_ports scan_en]
# every reset goes through its synchroniser outside test
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] galangal_rfi.common.sdc]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# snapshot and through-bus inputs
set west_inputs [get_ports {snap_valid snap_data[*] snap_channel[*] snap_sync thru_in[*]}]
set_input_delay {*}$core -max 2.83 $west_inputs
set_input_delay {*}$core -min 0.0 $west_inputs

# beam and through-bus outputs
set east_outputs [get_ports {beam_valid beam_data[*] beam_channel[*] beam_sync thru_out[*]}]
set_output_delay {*}$core -max 3.6 $east_outputs
set_output_delay {*}$core -min 0.0 $east_outputs

# ring
set_input_delay {*}$ring -max 16.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 16.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan and test, chain 7 on ring_clk
set core_test_delay [expr {0.2 * 7.143}]
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_test_delay $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set_output_delay {*}$core -max $core_test_delay $core_test_outputs
set_output_delay {*}$core -min 0.0 $core_test_outputs
set ring_test_delay [expr {0.2 * 40.0}]
set_input_delay {*}$ring -max $ring_test_delay [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max $ring_test_delay [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# resets
# rst_n and ring_rst_n are asserted asynchronously and released through reset_sync in their own domain, and
# reach the registers that reset_cross clears only through its catch flop. The bound keeps the release at
# every synchroniser within one clk period.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# an asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
