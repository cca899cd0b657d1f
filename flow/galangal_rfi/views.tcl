set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname [file dirname $flow_dir]]
source [file join $flow_dir settings.tcl]
foreach library [glob [file join $root_dir flow lib *.tcl]] {
  source $library
}

proc from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set layout_dir [from_env LAYOUT_DIR [file join $root_dir build pnr]]
set func_sdc [from_env LAYOUT_FUNC_SDC [file join $root_dir constraints $design.func.sdc]]
set view [from_env LAYOUT_VIEW lef]
set corner [from_env LAYOUT_CORNER slow]
set view_file [from_env LAYOUT_VIEW_FILE [file join $layout_dir views $design.$view]]
set view_corners [dict merge $corners {typ {typ_1p20V_25C typ_1p20V_25C}}]
if {![dict exists $view_corners $corner]} {
  error "views: unknown corner $corner, not one of [dict keys $view_corners]"
}
file mkdir [file dirname $view_file]

# one corner's cells and macros, so that every delay in the session is that corner's
proc read_corner_libraries {corner} {
  global view_corners macro_masters
  lassign [dict get $view_corners $corner] cell_suffix macro_suffix
  read_liberty [view_file [list lib sg13g2_stdcell_$cell_suffix.lib] [list sg13g2_stdcell lib sg13g2_stdcell_$cell_suffix.lib]]
  foreach master $macro_masters {
    read_liberty [view_file [list lib ${master}_$macro_suffix.lib] [list sg13g2_sram lib ${master}_$macro_suffix.lib]]
  }
}

# routed shapes of a net on one layer as {y0 y1}
proc layer_spans {net layer} {
  set spans {}
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        foreach piece [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
          if {[$piece getTechLayer] eq $layer} {
            lappend spans [list [$piece yMin] [$piece yMax]]
          }
        }
      }
    }
    return $spans
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $spans
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape getTechLayer] eq $layer} {
      lappend spans [list [$shape yMin] [$shape yMax]]
    }
  }
  return $spans
}

# abstract
if {$view eq "lef"} {
  read_db [stage_path 6_final odb]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set metal5 [[[ord::get_db] getTech] findLayer $reserved_layer]
  set step [ord::microns_to_dbu [expr {$reserved_period * $reserved_pitch}]]
  set open_half [ord::microns_to_dbu [expr {$reserved_width / 2.0 + $reserved_spacing}]]

  # The floorplan's blockages on the reserved tracks only keep this block's router off them. The parent
  # routes there, so they are taken out before the abstract is written.
  set blockages 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $metal5} {
      odb::dbObstruction_destroy $obstruction
      incr blockages
    }
  }

  # The reserved layer is obstructed between the open bands only, so every shape on it must keep out of them.
  foreach inst [block_macros] {
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[$obstruction getTechLayer] eq $metal5} {
        error "views: macro [$inst getName] has $reserved_layer shapes, which the abstract does not cover"
      }
    }
  }
  set shapes 0
  set nearest $step
  set intruders {}
  foreach net [$block getNets] {
    foreach span [layer_spans $net $metal5] {
      lassign $span y0 y1
      incr shapes
      set track [expr {round(($y0 + $y1) / 2.0 / $step)}]
      set centre [expr {$track * $step}]
      set clearance [expr {$y0 >= $centre ? $y0 - $centre : ($y1 <= $centre ? $centre - $y1 : -1)}]
      set nearest [expr {min($nearest, $clearance)}]
      if {$clearance < $open_half} {
        dict set intruders [$net getName] 1
      }
    }
  }
  puts [format "views: %d %s shapes, nearest %.3f um from a reserved track centre, open band %.3f um each side" \
    $shapes $reserved_layer [ord::dbu_to_microns $nearest] [ord::dbu_to_microns $open_half]]
  if {[dict size $intruders] > 0} {
    error "views: [dict size $intruders] nets reach into the open bands, such as [lindex [dict keys $intruders] 0]"
  }

  set abstract $view_file.full
  write_abstract_lef $abstract

  # The abstract's merged shapes cover the reserved layer whole. Its obstruction is replaced by strips
  # between the open bands.
  set strips {}
  for {set track 0} {$track * $step < [$die yMax]} {incr track} {
    set y0 [expr {max($track * $step + $open_half, [$die yMin])}]
    set y1 [expr {min(($track + 1) * $step - $open_half, [$die yMax])}]
    if {$y1 > $y0} {
      lappend strips [format "     RECT  %s %s %s %s ;" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns $y0] \
        [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $y1]]
    }
  }
  set input [open $abstract]
  set output [open $view_file w]
  set section ""
  set layer ""
  set written 0
  while {[gets $input line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set section OBS
    } elseif {$section eq "OBS" && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
      if {$layer eq $reserved_layer} {
        puts $output $line
        puts $output [join $strips \n]
        set written 1
        continue
      }
    } elseif {$section eq "OBS" && [lindex $words 0] eq "END"} {
      if {!$written} {
        puts $output "    LAYER $reserved_layer ;"
        puts $output [join $strips \n]
        set written 1
      }
      set section ""
      set layer ""
    }
    if {$section eq "OBS" && $layer eq $reserved_layer} {
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $abstract
  puts "views: $blockages reserved track blockages left out, [llength $strips] $reserved_layer obstruction strips, wrote $view_file"
  exit 0
}

# parasitics at the three RC corners
if {$view eq "spef"} {
  read_corner_libraries $corner
  read_db [stage_path 6_final odb]

  restore_via_resistances
  set nominal [file rootname $view_file].nominal.spef
  extract_parasitics -ext_model_file [file join $platform_dir $extraction_rules]
  write_spef $nominal

  # corner copies of the one extraction
  set outputs {}
  foreach wire_corner {slow typ fast} {
    lappend outputs $wire_corner [file rootname $view_file]_$wire_corner.spef
  }
  foreach line [write_corner_spefs $nominal $outputs] file_name [dict values $outputs] {
    puts "views: $line, wrote $file_name"
  }
  file delete $nominal
  exit 0
}

# timing model
if {$view eq "lib"} {
  read_corner_libraries $corner
  read_db [stage_path 6_final odb]

  # The driving cells are left out of the constraints, because the model would count the clock port's
  # driver into every arc. A copy of the constraints without them is read from a folder of its own.
  set copies [file join [file dirname $view_file] [file tail $view_file].sdc]
  file delete -force $copies
  file mkdir $copies
  foreach sdc [glob [file join [file dirname $func_sdc] *.sdc]] {
    set input [open $sdc]
    set output [open [file join $copies [file tail $sdc]] w]
    foreach line [split [read $input] \n] {
      if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $output $line
      }
    }
    close $input
    close $output
  }
  set ::clock_tree_built 1
  read_sdc [file join $copies [file tail $func_sdc]]
  file delete -force $copies
  # The parent derates the model's arcs itself, so the block's own derates would count twice.
  unset_timing_derate

  set spef [from_env LAYOUT_SPEF [file join $layout_dir views ${design}_$corner.spef]]
  read_spef $spef
  puts [format "views: %s with %s, setup slack %.3f ns, hold slack %.3f ns" $corner $spef \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]

  lassign [dict get $view_corners $corner] cell_suffix
  write_timing_model -library_name ${design}_$cell_suffix -cell_name $design $view_file
  puts "views: wrote $view_file"
  exit 0
}

error "views: unknown view $view, not lef, spef or lib"
