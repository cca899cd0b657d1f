source [file join [file dirname [info script]] setup.tcl]

read_verilog $netlist
link_design $design
read_mode_constraints $func_sdc
load_wire_model

# scan flops first, so that the core is sized for them
source [file join $flow_dir scan_replace.tcl]

# core from the scan-inserted netlist
set figures [cell_figures]
set cell_area [dict get $figures cell_area]
set macro_area [dict get $figures macro_area]
set needed_area [expr {($cell_area + $macro_area) / $target_utilization}]
if {$core_width eq "" || $core_height eq ""} {
  set linear [expr {2.0 * ($aspect_ratio * $core_margin_y - $core_margin_x)}]
  set height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect_ratio * $needed_area)) / (2.0 * $aspect_ratio)}]
  # rows in steps that keep the outline's height on the reserved Metal5 tracks, so that the block may be mirrored
  set reserved_step [expr {$reserved_period * $reserved_pitch}]
  set step 1
  while {abs($step * $row_height / $reserved_step - round($step * $row_height / $reserved_step)) > 1e-6} {
    incr step
  }
  set core_height [expr {round($height / ($step * $row_height)) * $step * $row_height}]
  set width [expr {$aspect_ratio * ($core_height + 2.0 * $core_margin_y) - 2.0 * $core_margin_x}]
  set core_width [expr {round($width / $site_width) * $site_width}]
  puts "core from the netlist: cell area [format %.0f $cell_area] um2, macro area [format %.0f $macro_area] um2"
} else {
  puts "core frozen in the settings: cell area [format %.0f $cell_area] um2, macro area [format %.0f $macro_area] um2"
}
set die_width [expr {$core_width + 2.0 * $core_margin_x}]
set die_height [expr {$core_height + 2.0 * $core_margin_y}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_margin_x + $core_width}]
set core_y1 [expr {$core_margin_y + $core_height}]
puts [format "die %.2f x %.2f um (aspect %.3f), core %.2f x %.2f um, %.3f mm2, utilization %.2f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {$core_width * $core_height / 1e6}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks on the cells' grid
foreach layer $tracked_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# macro rows
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc place_row {row xs y top_aligned} {
  global site_width
  foreach {pattern master orient} $row x $xs {
    set inst [find_macro $pattern $master]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set y_inst [expr {$top_aligned ? $y - $height : $y}]
    place_macro -macro_name [$inst getName] -location [list [snap_down $x $site_width] $y_inst] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-28s %-32s %s at %.2f %.2f" [$inst getName] $master $orient [snap_down $x $site_width] $y_inst]
  }
}

set large_width [ord::dbu_to_microns [[[ord::get_db] findMaster $large_macro] getWidth]]
set large_height [ord::dbu_to_microns [[[ord::get_db] findMaster $large_macro] getHeight]]

set gaps [expr {($core_width - 3.0 * $large_width - $macro_channel) / 2.0}]
if {$gaps < $minimum_gap} {
  error [format "the middle row needs a core of %.0f um, the core is %.0f um wide" \
    [expr {3.0 * $large_width + $macro_channel + 2.0 * $minimum_gap}] $core_width]
}
set west_gap $gaps
set centre_gap_x0 [expr {$core_x0 + $west_gap + 2.0 * $large_width + $macro_channel}]
set centre_gap_x1 [expr {$core_x1 - $large_width}]

set band [expr {($core_height - 3.0 * $large_height) / 2.0}]
set middle_y [expr {$core_y0 + $large_height + round($band / $row_height) * $row_height}]

place_row $south_row [list $core_x0 [expr {$core_x0 + ($core_width - $large_width) / 2.0}] [expr {$core_x1 - $large_width}]] $core_y0 0
place_row $middle_row [list [expr {$core_x0 + $west_gap}] [expr {$core_x0 + $west_gap + $large_width + $macro_channel}] $centre_gap_x1] $middle_y 0
place_row $north_row [list $core_x0 [expr {$centre_gap_x0 - $large_width}] $centre_gap_x1] $core_y1 1
puts [format "bands: south %.1f um, north %.1f um; west gap %.1f um; pin gap and centre gap %.2f to %.2f um" \
  [expr {$middle_y - $core_y0 - $large_height}] [expr {$core_y1 - $large_height - $middle_y - $large_height}] \
  $west_gap $centre_gap_x0 $centre_gap_x1]

# snapshot registers in the west gap, through-bus stages across the south band
set south_low [expr {$core_y0 + $large_height + $macro_halo}]
set south_high [expr {$middle_y - $macro_halo}]
set core_centre [expr {($core_x0 + $core_x1) / 2.0}]
set places [dict create \
  west_gap [list $core_x0 [expr {$middle_y + $macro_halo}] [expr {$core_x0 + $west_gap - $macro_halo}] [expr {$middle_y + $large_height - $macro_halo}]] \
  south_west [list $core_x0 $south_low [expr {$core_x0 + $guide_width}] $south_high] \
  south_centre [list [expr {$core_centre - $guide_width / 2.0}] $south_low [expr {$core_centre + $guide_width / 2.0}] $south_high] \
  south_east [list [expr {$core_x1 - $guide_width}] $south_low $core_x1 $south_high]]
foreach {name patterns place} $guides {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value [dict get $places $place] {ord::microns_to_dbu $value}]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  puts [format "guide %s: %d cells in %s (%.1f %.1f %.1f %.1f)" $name $count $place {*}[dict get $places $place]]
}

# halos, as rows cut around every macro and none left in a channel narrower than a gap
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {$minimum_gap - 2.0 * $macro_halo}]

# pins
set pin_gap_centre [expr {($centre_gap_x0 + $centre_gap_x1) / 2.0}]
set clock_offset 0.0
foreach pin $clock_pins {
  place_pin -pin_name $pin -layer $clock_pin_layer -location [list [expr {$pin_gap_centre + $clock_offset}] $die_height] \
    -pin_size {0.3 2.0} -force_to_die_boundary
  set clock_offset [expr {$clock_offset + 4.8}]
}

proc ports_matching {patterns} {
  global clock_pins
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $clock_pins $name] >= 0 || [[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set middle_top [expr {$middle_y + $large_height}]
set north_bottom [expr {$core_y1 - $large_height}]
set south_top [expr {$core_y0 + $large_height}]
set_io_pin_constraint -pin_names [ports_matching $west_middle_pins] -region left:$middle_y-$middle_top
set_io_pin_constraint -pin_names [ports_matching $west_south_pins] -region left:$south_top-$middle_y
set_io_pin_constraint -pin_names [ports_matching $east_north_pins] -region right:$middle_top-$north_bottom
set_io_pin_constraint -pin_names [ports_matching $east_south_pins] -region right:$south_top-$middle_y
set_io_pin_constraint -pin_names [ports_matching $north_pins] -region top:$centre_gap_x0-$centre_gap_x1
place_pins -hor_layers $side_pin_layer -ver_layers $north_pin_layers -min_distance 2 -min_distance_in_tracks \
  -exclude bottom:*
if {$pin_reference ne ""} {
  place_pins_from_lef [file join $root_dir $pin_reference]
}

# power grid and the reserved tracks
source [file join $flow_dir pdn.tcl]

# Sites of the spare groups, reserved before placement so that the spare ECO moves no cell and no wire of
# the base. They come after the grid, which draws no Metal1 rail under an obstruction.
reserve_spare_sites

# Registers that a macro output feeds are fixed in the rows at its pins before any placement, so that
# each read path is the macro's own delay and a short wire (release 2.0 plan, G1).
place_capture_registers $capture_band $capture_room

report_cell_figures floorplan
save_stage 1_floorplan
