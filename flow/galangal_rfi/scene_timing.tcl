set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname [file dirname $flow_dir]]
source [file join $flow_dir settings.tcl]
foreach library [glob [file join $root_dir flow lib *.tcl]] {
  source $library
}

set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
lassign [dict get $corners $corner] cell_suffix macro_suffix

# views of the one corner
read_lef [view_file {lef sg13g2_tech.lef} {sg13g2_stdcell lef sg13g2_tech.lef}]
read_lef [view_file {lef sg13g2_stdcell.lef} {sg13g2_stdcell lef sg13g2_stdcell.lef}]
foreach master $macro_masters {
  read_lef [view_file [list lef $master.lef] [list sg13g2_sram lef $master.lef]]
}
read_liberty [view_file [list lib sg13g2_stdcell_$cell_suffix.lib] [list sg13g2_stdcell lib sg13g2_stdcell_$cell_suffix.lib]]
foreach master $macro_masters {
  read_liberty [view_file [list lib ${master}_$macro_suffix.lib] [list sg13g2_sram lib ${master}_$macro_suffix.lib]]
}

# layout and wires
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)

# The wires are read before the mode, so that the port delays' reference register is the one nearest the
# mean clock arrival on these wires.
set ::clock_tree_built 1
read_sdc [file join $root_dir constraints $design.$mode.sdc]

puts [format "timing %s %s at %s: setup slack %.3f ns, TNS %.3f ns; hold slack %.3f ns, TNS %.3f ns" $stage $mode $corner \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e9 * [sta::worst_slack_cmd min]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}]]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3
