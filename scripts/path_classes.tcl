# Worst setup slack of every failing or near endpoint of the func mode at slow, one line an endpoint, for
# scripts/path_classes.py to sort by path class. LAYOUT_STAGE names the stage (3_place by default);
# PATHS_OUT the file; PATHS_COUNT the endpoints read; PATHS_PROPAGATED 1 after the clock tree.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow galangal_rfi setup.tcl]

set stage [setting_from_env LAYOUT_STAGE 3_place]
set out [setting_from_env PATHS_OUT [file join $layout_dir logs $stage.paths.txt]]
set count [setting_from_env PATHS_COUNT 20000]
if {[setting_from_env PATHS_PROPAGATED 0]} {
  set ::clock_tree_built 1
}
load_stage $stage
read_mode_constraints $func_sdc
load_wire_model
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set handle [open $out w]
puts $handle "# stage $stage, func at slow: endpoint startpoint slack arrival"
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max 0.5 -sort_by_slack] {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts $handle "$end $start [format %.3f [get_property $path slack]] [format %.3f [get_property $path arrival]]"
}
close $handle
puts "path classes: wrote $out"
