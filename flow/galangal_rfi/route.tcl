source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir closing.tcl]

proc repair_global_route_timing {} {
  global setup_margin hold_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}

proc repair_routed_design {} {
  extract_for_timing
}

proc balance_clock_tree {} {
}

source_hooks

load_stage 4_cts
load_wire_model
load_modes_after_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
pad_dense_cells $padding_sites $padding_min_signal_pins
assign_clock_layers

# global route
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file [stage_path 5_route congestion.rpt]
estimate_parasitics -global_routing
report_clock_arrivals
balance_clock_tree
estimate_parasitics -global_routing
report_clock_arrivals
report_scene_timing global_route

# timing and antennas on the global routes
global_route -start_incremental
tune_macro_leads -global_routing $macro_clock_lead_routed {*}$macro_clock_lead_band
# Later clocks for the reads that need them, only here: at the tree the registers lay within 0.13 ns of
# each other, and the routes of the longest gated branch set the latest register (trial T6).
estimate_parasitics -global_routing
delay_capture_clocks -global_routing $capture_read_target $capture_launch_margin $capture_skew_margin $capture_clock_delays
# A weak gate at the end of a long wire leaves a slow edge that costs its own delay and the register's
# setup twice over (1.15 ns and 0.61 ns into beam_data[15] in trial L9), so slews are held under a
# bound of their own here, well inside the library's.
set_max_transition $repair_max_slew [current_design]
repair_design
repair_global_route_timing
# the read nets open to the antenna repair
release_read_nets
repair_antennas $antenna_cell -ratio_margin $antenna_margin
pad_dense_cells $padding_sites $padding_min_signal_pins
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_arrivals
report_scene_timing repaired_global_route

# detailed route
assign_clock_layers
detailed_route -output_drc [stage_path 5_route drc.rpt] -verbose 1
repair_routed_design
load_modes_after_tree
report_cell_figures route
report_clock_arrivals
report_scene_timing route
report_worst_paths
save_stage 5_route
