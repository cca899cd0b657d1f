source [file join [file dirname [info script]] setup.tcl]

set mode [setting_from_env LAYOUT_MODE func]
set stage [setting_from_env LAYOUT_STAGE 3_place]
load_stage $stage
read_mode_constraints [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]
load_wire_model
set_routing_layers -signal $signal_layers
estimate_parasitics -placement
report_mode_timing $mode
