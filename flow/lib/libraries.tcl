# the views that sign-off reads the layout with, the flow platform's before the kit's
proc view_file {platform_part kit_part} {
  global platform_dir kit_dir
  foreach path [list [file join $platform_dir {*}$platform_part] [file join $kit_dir {*}$kit_part]] {
    if {[file exists $path]} {
      return $path
    }
  }
  error "no view [file tail $path] in $platform_dir or $kit_dir"
}

proc load_libraries {} {
  global macro_masters corners

  read_lef [view_file {lef sg13g2_tech.lef} {sg13g2_stdcell lef sg13g2_tech.lef}]
  read_lef [view_file {lef sg13g2_stdcell.lef} {sg13g2_stdcell lef sg13g2_stdcell.lef}]
  foreach master $macro_masters {
    read_lef [view_file [list lef $master.lef] [list sg13g2_sram lef $master.lef]]
  }

  define_corners {*}[dict keys $corners]
  dict for {corner suffixes} $corners {
    lassign $suffixes cell_suffix macro_suffix
    read_liberty -corner $corner [view_file [list lib sg13g2_stdcell_$cell_suffix.lib] \
      [list sg13g2_stdcell lib sg13g2_stdcell_$cell_suffix.lib]]
    foreach master $macro_masters {
      read_liberty -corner $corner [view_file [list lib ${master}_$macro_suffix.lib] \
        [list sg13g2_sram lib ${master}_$macro_suffix.lib]]
    }
  }
}

proc load_wire_model {} {
  global platform_dir layer_adjustments
  source [file join $platform_dir setRC.tcl]
  restore_via_resistances
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
