set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname [file dirname $flow_dir]]

source [file join $flow_dir settings.tcl]
foreach library [glob [file join $root_dir flow lib *.tcl]] {
  source $library
}

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set netlist [setting_from_env LAYOUT_NETLIST [file join $root_dir build synth $design.v]]
set layout_dir [setting_from_env LAYOUT_DIR [file join $root_dir build pnr]]
set func_sdc [setting_from_env LAYOUT_FUNC_SDC [file join $root_dir constraints $design.func.sdc]]
set shift_sdc [setting_from_env LAYOUT_SHIFT_SDC [file join $root_dir constraints $design.shift.sdc]]

load_libraries
set_dont_use $dont_use_cells
