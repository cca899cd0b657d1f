source [file join [file dirname [info script]] setup.tcl]

load_stage 2_gplace
read_mode_constraints $func_sdc
load_wire_model
set_routing_layers -signal $signal_layers
pad_dense_cells $padding_sites $padding_min_signal_pins

# electrical repair, the scan enable tree included
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
estimate_parasitics -placement
repair_design
global_connect
report_buffer_tree $scan_enable
report_check_types -max_slew -max_capacitance -max_fanout

detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

release_read_nets
estimate_parasitics -placement
report_design_area
report_cell_figures placement
report_worst_slack -max -digits 3
report_ir_drop [list VDD $supply_voltage VSS 0.0] $feed_pitch $timing_corner
save_stage 3_place
write_verilog [stage_path 3_place v]
