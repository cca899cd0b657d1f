proc stage_path {name extension} {
  global layout_dir
  return [file join $layout_dir $name.$extension]
}

proc load_stage {name} {
  read_db [stage_path $name odb]
}

proc save_stage {name} {
  file mkdir [file dirname [stage_path $name odb]]
  write_db [stage_path $name odb]
  write_def [stage_path $name def]
}

proc read_mode_constraints {sdc_file} {
  global ocv_derate
  read_sdc $sdc_file
  set_timing_derate -early [expr {1.0 - $ocv_derate}]
  set_timing_derate -late [expr {1.0 + $ocv_derate}]
}

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc find_macro {pattern master_name} {
  set found {}
  foreach inst [block_macros] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  if {[[$inst getMaster] getName] ne $master_name} {
    error "[$inst getName] is a [[$inst getMaster] getName], not a $master_name"
  }
  return $inst
}
